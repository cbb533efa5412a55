# Clock tree, routing and finishing settings of the top tr_top

# Corners
set repair_corners {slow fast}

# Clock tree
# The trunks cross the readers on M6 and M7, over the readers' own M1 to M5.
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_layers M4-M7
set clock_max_skew 20
set clock_max_slew 60
set clock_sink_cluster 24
set sram_clock_pin clk
set sram_read_pins rd_out*
set sram_gate_pattern ICG*
set sram_gate_master ICGx3_ASAP7_75t_L
set sram_gate_clock_pin CLK

# The partitions' port registers are brought to the mean latency of the top's clk_core
# registers by delay buffers at their clock pins.
set partition_clock clk_core
set partition_clock_pin clk_core

# clk_cfg is divided from clk_core outside the block with aligned edges, so its registers
# are brought to the mean latency of clk_core's, in steps of one root buffer.
set clock_balance {clk_cfg clk_core}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_limit 24

# Repair after the tree
set cts_setup_margin 5
set hold_margin 5

# Global route
set route_layer_adjustment {M2 0.10 M3 0.05 M4 0.05 M5 0.05 M6 0.05 M7 0.05}
set route_setup_margin 0
set route_congestion_iterations 100

# Detailed route
set detail_route_iterations 64

# ECO
set eco_setup_margin 2
set eco_hold_buffer BUFx2_ASAP7_75t_L
set eco_hold_ends 100

# Finish
set fill_cells [lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]
set fill_cells [concat {*}$fill_cells]
