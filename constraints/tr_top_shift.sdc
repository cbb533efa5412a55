# Top, scan shift

# Clocks
# The tester drives all three clock pins at 200 MHz.
set core_period 5000
set cfg_period 5000
set buf_period 5000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_buf -period $buf_period [get_ports clk_buf]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]

# Mode
# The tester holds scan_en high in shift, so every flop takes its scan input, the registers'
# clock gates stay open and the SRAMs' gates stay closed.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tr_top_common.sdc]
