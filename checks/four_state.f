+incdir+rtl
+incdir+tb
rtl/tr_pkg.sv
rtl/sram_128x64.sv
rtl/clock_gate.sv
rtl/tr_window.sv
rtl/interp_rom.sv
rtl/filter_sum.sv
rtl/interp_lane.sv
rtl/equalizer_history.sv
rtl/equalizer_lane.sv
rtl/detector.sv
rtl/timing_error.sv
rtl/loop_filter.sv
rtl/nco.sv
rtl/param_regs.sv
rtl/replay_writer.sv
rtl/replay_ctrl.sv
rtl/replay_reader.sv
rtl/replay_buffer.sv
rtl/link_fifo.sv
rtl/link_packer.sv
rtl/tr_reader.sv
rtl/reset_sync.sv
rtl/axi_slave.sv
rtl/cfg_core_link.sv
rtl/table_ctrl.sv
rtl/status_regs.sv
rtl/bm_stage.sv
rtl/passthrough.sv
rtl/tr_top.sv
tb/models/fakeram7_128x64.sv
tb/models/ICGx1_ASAP7_75t_L.sv
checks/four_state.sv
