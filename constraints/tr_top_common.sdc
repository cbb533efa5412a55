# Top interfaces, read by both modes once the clocks and scan_en are set

# Clock margins
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_cfg]
set_clock_uncertainty -setup 30 [get_clocks clk_buf]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg clk_buf}]

# clk_buf is asynchronous to the other two clocks, but no path joins its two pass-through
# stages, its synchronizer or its scan chain to them. It therefore needs no clock group,
# which would only hide a path that should not exist.

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The table SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# Port delays, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]
set buf [at_mean_arrival clk_buf]

# Front end
set front_end [get_ports {fe_s*_sample* fe_s*_gate}]
set_input_delay {*}$core -max 345 $front_end
set_input_delay {*}$core -min 0 $front_end

# Detector links
# The requirements give the links an output delay only; ready and replay are held to the same 275 ps.
set link_in [get_ports {dl_s*_ready dl_s*_replay}]
set_input_delay {*}$core -max 275 $link_in
set_input_delay {*}$core -min 0 $link_in
set link_out [get_ports {dl_s*_data* dl_s*_valid}]
set_output_delay {*}$core -max 275 $link_out
set_output_delay {*}$core -min 0 $link_out

# AXI4-Lite
set axi_in [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$cfg -max 620 $axi_in
set_input_delay {*}$cfg -min 0 $axi_in
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$cfg -max 620 $axi_out
set_output_delay {*}$cfg -min 0 $axi_out

# Pass-through
set_input_delay {*}$buf -max 400 [get_ports bm_in_*]
set_input_delay {*}$buf -min 0 [get_ports bm_in_*]
set_output_delay {*}$buf -max 400 [get_ports bm_out_*]
set_output_delay {*}$buf -min 0 [get_ports bm_out_*]

# Scan chains
# Bits 0 to 33 are clk_core chains (32 in the partitions, two of the top's own), bit 34 runs
# on clk_cfg and bit 35 on clk_buf. scan_in enters on the south edge, scan_out leaves on the north.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 34} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 345 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 275 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg -max 345 [get_ports {scan_in[34]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$cfg -max 275 [get_ports {scan_out[34]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[34]}]
set_input_delay {*}$buf -max 345 [get_ports {scan_in[35]}]
set_input_delay {*}$buf -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$buf -max 275 [get_ports {scan_out[35]}]
set_output_delay {*}$buf -min 0 [get_ports {scan_out[35]}]

# Asynchronous resets
# Each reset pin feeds only the first stage of its two-flop synchronizer, so it has no
# input delay. It is bounded to one period of its clock, with clock latency left out.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports rst_cfg_n]
set_max_delay $buf_period -ignore_clock_latency -from [get_ports rst_buf_n]

# A reset pin can change at any time against the clock, so hold at the first stage means
# nothing there; the second stage resolves it.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rst_buf_n}]
