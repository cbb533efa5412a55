# Fill, final checks and the databases for sign-off

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$level.route.tcl

open_routing_stage 11_eco.odb
source_tool_hook

# Fill
# Every row is filled, so that each n-well reaches a tap. The row edges kept for fill
# are opened first, once it is known that no cell stands in them.
set edge_cells [edge_row_cells]
remove_edge_row_blockages
filler_placement $fill_cells
global_connect
check_placement

# Checks
set failures {}
if {![design_is_routed -verbose]} {
  lappend failures "nets left open"
}
drt::check_drc -output_file $results/reports/12_drc.rpt
set channel [open $results/reports/12_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "router's check: $markers violations"
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $results/reports/12_grid_$net_name.rpt} message]} {
    lappend failures "$net_name grid: $message"
  }
}

# SRAM clocks
# Each SRAM clock pin must hang on a clock gate, through at most its own buffer, and the
# gate's enable must come from logic, not from a tie.
set sram_pins 0
set sram_ungated {}
foreach inst [instances_of $sram_master] {
  incr sram_pins
  set driver [driver_of [[$inst findITerm $sram_clock_pin] getNet]]
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  set gated 0
  if {$driver ne "NULL" && [string match $sram_gate_pattern [[$driver getMaster] getName]]} {
    set enable [driver_of [[$driver findITerm ENA] getNet]]
    set gated [expr {$enable ne "NULL" && ![string match TIE* [[$enable getMaster] getName]]}]
  }
  if {!$gated} {
    lappend sram_ungated [$inst getName]
  }
}
puts "SRAM clock pins not behind a gate: [llength $sram_ungated] of $sram_pins $sram_ungated"

if {[llength $failures]} {
  error "final checks: [join $failures {; }]"
}

# Databases
# Both are written before extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v

# Extracted timing
# A layout with shorts gets no extraction. Its reports then rest on the global routes.
# This extraction serves the stage's own report; the SPEF that later steps read is
# extracted from the DEF (extract.tcl).
file delete -force $results/12_finish.spef
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "extraction failed, timing on global routes: $message"
  estimate_parasitics -global_routing
} else {
  write_spef $results/12_finish.spef
  read_spef $results/12_finish.spef
}
report_stage 12_finish
set file [open $results/reports/12_finish.rpt a]
puts $file "router's check: $markers violations"
puts $file "row edge cells: $edge_cells"
puts $file "SRAM clock pins not behind a gate: [llength $sram_ungated] of $sram_pins"
foreach command {
  {report_clock_skew -digits 1}
  {report_clock_latency -digits 1}
  {report_worst_slack -min -digits 1}
  {report_tns -min -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
} {
  with_output_to_variable text $command
  puts $file $text
}
close $file
