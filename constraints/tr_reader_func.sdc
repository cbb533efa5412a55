# tr_reader, functional mode

# Clock
create_clock -name clk_core -period 689.65 [get_ports clk_core]

# Mode
# Functional mode holds scan_en low, so every flop takes its data input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tr_reader_common.sdc]
