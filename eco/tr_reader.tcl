# Release 1.2 ECO of the partition: spare cells on release 1.1's routed database

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow setup.tcl]
source $flow_dir/$level.route.tcl
source $eco_dir/spares.tcl

# Start
read_corner_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_timing_setup $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source_tool_hook
set start_wires [wire_signatures]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# Fill out, row edges closed again
set fill_removed [remove_fill $fill_cells]
restore_edge_row_blockages
set start [placement_snapshot]

# Spares
set flavour [spare_flavour]
set points [spare_points $spare_pitch $spare_margin]
set group 0
foreach point $points {
  insert_spare_group $group [lrange $point 0 1] $flavour
  incr group
}
global_connect
legalize_new_cells $start

# No cell of the start may move, here or in the route.
proc start_unchanged {start} {
  set changes [placement_changes $start]
  set counts [lmap kind {moved resized removed} { llength [dict get $changes $kind] }]
  if {[tcl::mathop::+ {*}$counts]} {
    error "cells of the start changed: [join [lmap kind {moved resized removed} count $counts { list $count $kind }] {, }]\
      ([lrange [concat {*}[dict values [dict remove $changes added]]] 0 9])"
  }
  return $changes
}
set changes [start_unchanged $start]
save_stage e2_spares.odb

# Wires of the touched nets
set touched [nets_of_instances [concat [dict get $changes moved] [dict get $changes resized]]]
set destroyed [destroy_wires $touched]
set unwired [unwired_nets]
puts "ECO: $destroyed wires destroyed, [llength $unwired] nets without wires"
global_route -end_incremental

# Route
lassign [split $signal_layers -] bottom_layer top_layer
file delete -force $results/reports/11_eco_route_drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $detail_route_iterations -verbose 1 \
  -output_drc $results/reports/11_eco_route_drc.rpt
if {![design_is_routed -verbose]} {
  error "the ECO's route left nets open"
}
set channel [open $results/reports/11_eco_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set rewired [rewired_nets $start_wires]
set changes [start_unchanged $start]
set router_cells [llength [lsearch -all -inline -not [dict get $changes added] spare_*]]
save_stage 11_eco.odb

# The chains are those of the start.
file copy -force $::env(ECO_START_CHAINS) $results/scan_chains.json

# Report
set lines [list "start: $::env(ECO_START)" "fill removed: $fill_removed" "flavour: $flavour" \
  "groups: [llength $points], pitch $spare_pitch um"]
set block [ord::get_db_block]
for {set group 0} {$group < [llength $points]} {incr group} {
  lassign [lindex $points $group] x y moved
  set spread 0.0
  foreach inst [$block getInsts] {
    if {[string match [format spare_%02d_* $group] [$inst getName]]} {
      set box [$inst getBBox]
      set centre_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set centre_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set spread [expr {max($spread, abs($centre_x - $x) + abs($centre_y - $y))}]
    }
  }
  lappend lines [format "group %02d at %.3f %.3f, moved %.2f um onto a free row, cells within %.2f um" \
    $group $x $y $moved $spread]
}
set total_cells 0
set total_area 0.0
dict for {master entry} [spare_cells] {
  lassign $entry count area
  lappend lines [format "%-24s %4d %8.2f um2" $master $count $area]
  incr total_cells $count
  set total_area [expr {$total_area + $area}]
}
lappend lines [format "spare cells: %d, %.2f um2" $total_cells $total_area]
lappend lines "cells of the start moved: [llength [dict get $changes moved]],\
  resized: [llength [dict get $changes resized]], removed: [llength [dict get $changes removed]]"
lappend lines "cells added by the router: $router_cells"
lappend lines "nets without wires before the route: [llength $unwired], wires destroyed: $destroyed"
lappend lines "nets rerouted: [llength $rewired]"
lappend lines "router's violations: $markers"
set channel [open $results/reports/eco_spares.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
