# Database of the metal-only change from the spliced DEF, with its routed timing and
# the lengths of the new wires

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow setup.tcl]
source $flow_dir/$level.route.tcl
source $eco_dir/spares.tcl
source $eco_dir/patch_gates.tcl
set started [clock seconds]

foreach lef [physical_files] {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# The finish opens the row edges kept for fill before it fills; the base's fill is
# already in them, so it adds none.
restore_edge_row_blockages
save_stage 11_eco.odb
set block [ord::get_db_block]

if {![design_is_routed -verbose]} {
  error "metal: nets left open"
}
drt::check_drc -output_file $results/reports/m4_drc.rpt
set channel [open $results/reports/m4_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# Routed timing
read_corner_libraries
set ::clock_tree_built 1
read_timing_setup $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source_tool_hook
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/11_eco.spef
foreach corner $repair_corners {
  read_spef -corner $corner $results/11_eco.spef
}

proc slack_at {pin side} {
  set path [lindex [find_timing_paths -to $pin -path_delay [expr {$side eq "setup" ? "max" : "min"}]] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format %.1f [expr {[$path slack] * 1e12}]]
}

set lines [list "routed DEF: $::env(ECO_DEF)" "router's check: $markers violations" \
  [format "setup %.1f ps, hold %.1f ps (worst of the block)" [sta::worst_slack -max] [sta::worst_slack -min]]]

# Changed paths
lappend lines "" [format "%-20s %10s %10s" register setup_ps hold_ps]
dict for {register gate} $patch_ends {
  set inst ""
  foreach candidate [$block getInsts] {
    set bare [string map {\\ {}} [$candidate getName]]
    if {[string first "$register\$" $bare] == 0} {
      set inst $candidate
    }
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
  lappend lines [format "%-20s %10s %10s" $register [slack_at $pin setup] [slack_at $pin hold]]
}

# New nets
lappend lines "" [format "%-24s %8s %6s" net length_um pins]
set total 0
foreach {gate kind inputs} $patch_gates {
  set net [$block findNet eco13_$gate]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [microns [$wire getLength]]}]
  set total [expr {$total + $length}]
  lappend lines [format "%-24s %8.1f %6d" [$net getName] $length [llength [$net getITerms]]]
}
lappend lines [format "new nets: %d, %.1f um of wire" [expr {[llength $patch_gates] / 3}] $total]
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
lappend lines "" "electrical violators:" [string trim $electrical]
lappend lines "run time: [format %.1f [expr {([clock seconds] - $started) / 60.0}]] min"

set channel [open $results/reports/m4_routed.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 1 > $results/reports/m4_setup.rpt
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 1 > $results/reports/m4_hold.rpt
