# tr_reader, scan shift

# Clock
create_clock -name clk_core -period 5000 [get_ports clk_core]

# Mode
# The tester holds scan_en high in shift, so every flop takes its scan input, the registers'
# clock gates stay open and the SRAMs' gates stay closed.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tr_reader_common.sdc]
