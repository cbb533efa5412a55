# tr_reader interfaces, read by both modes once the clock and scan_en are set

# Clock margins
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The replay SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# Port budgets
# Each budget is the time from the partition's pin to its register (or back), so the delay
# outside is the functional period less the budget:
#   front end and scan_in     319.65 ps  ->  689.65 - 319.65 = 370 ps
#   links and scan_out        310 ps     ->  689.65 - 310 = 379.65 ps
#   parameters, status, reset 300 ps     ->  689.65 - 300 = 389.65 ps
# The front end's 370 ps are the SoC's 345 ps at the top's pins and 25 ps for the top's
# port buffer and wire across the south strip. The links leave the top 104.65 ps for the
# north strip beyond the SoC's 275 ps.
# The logic outside is the same in shift, so the delays stay as they are at 5 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Front end
set front_end [get_ports {fe_sample* fe_gate}]
set_input_delay {*}$outside -max 370 $front_end
set_input_delay {*}$outside -min 0 $front_end

# Detector link
set link_in [get_ports {dl_ready dl_replay}]
set_input_delay {*}$outside -max 379.65 $link_in
set_input_delay {*}$outside -min 0 $link_in
set link_out [get_ports {dl_data* dl_valid}]
set_output_delay {*}$outside -max 379.65 $link_out
set_output_delay {*}$outside -min 0 $link_out

# Parameters, status and reset
set control_in [get_ports {prm_valid prm_beat* prm_data* st_clear rst_n}]
set_input_delay {*}$outside -max 389.65 $control_in
set_input_delay {*}$outside -min 0 $control_in
set status_out [get_ports {st_overflow st_drops* st_refused st_replaying st_freq*}]
set_output_delay {*}$outside -max 389.65 $status_out
set_output_delay {*}$outside -min 0 $status_out

# Scan chains
# scan_in enters on the south edge beside the front end, scan_out leaves on the north edge beside the links.
set_input_delay {*}$outside -max 370 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 379.65 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
