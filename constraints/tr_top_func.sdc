# Top, functional mode

# Clocks
set core_period 689.65
set cfg_period 1379.3
set buf_period 1000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_buf -period $buf_period [get_ports clk_buf]

# clk_cfg is clk_core divided by two in the SoC's clock controller and arrives on its own
# pin, rising with every other clk_core edge. Nothing inside the block leads from clk_core
# to that pin, so a generated clock would have no path to its master. We declare it on its
# port with the aligned waveform instead, and the crossing check lists the pair as related.
create_clock -name clk_cfg -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports clk_cfg]

# Mode
# Functional mode holds scan_en low, so every flop takes its data input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tr_top_common.sdc]
