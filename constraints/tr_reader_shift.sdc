# tr_reader, scan shift

# Clock
create_clock -name clk_core -period 5000 [get_ports clk_core]

# Mode
# The tester holds scan_en high in shift, so every flop takes its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tr_reader_common.sdc]
