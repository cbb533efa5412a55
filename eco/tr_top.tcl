# Release 1.2 ECO of the top: functional patch, new flops in the chains, clock pin trim
# and spare cells on release 1.1's routed database

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow setup.tcl]
source $flow_dir/$level.route.tcl
source $eco_dir/spares.tcl
source $eco_dir/patch.tcl
set started [clock seconds]

proc elapsed {} {
  return [format "%.1f min" [expr {([clock seconds] - $::started) / 60.0}]]
}

proc worst {side} {
  return [format "%.1f" [sta::worst_slack [expr {$side eq "setup" ? "-max" : "-min"}]]]
}

# Cones
# The changed registers and their cones come from the new synthesis against the start's.
if {[info exists ::env(ECO_CONES)]} {
  set cones_file $::env(ECO_CONES)
} else {
  set cones_file $results/cones.tcl
  set options [concat {*}[lmap lib [library_files slow] { list --liberty $lib }]]
  set records [lmap netlist [list $::env(ECO_START_NETLIST) $::env(ECO_NETLIST)] {
    file join [file dirname $netlist] synth_registers.tsv
  }]
  if {[file exists [lindex $records 0]] && [file exists [lindex $records 1]]} {
    lappend options --old-record [lindex $records 0] --new-record [lindex $records 1]
  }
  exec [auto_execok python3] $eco_dir/cones.py --old $::env(ECO_START_NETLIST) --new $::env(ECO_NETLIST) \
    {*}$options --expect $eco_dir/changed_registers.txt \
    --out $cones_file --list $results/reports/e1_changed_registers.txt >@ stdout 2>@ stderr
}

# Start
read_corner_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_timing_setup $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source_tool_hook
set_dont_use $dont_use
set block [ord::get_db_block]
foreach corner $repair_corners {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set slack_before [list [worst setup] [worst hold]]
puts "start: setup [lindex $slack_before 0], hold [lindex $slack_before 1]"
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

# Patch
set cut [copy_cones [read_cones $cones_file]]
sweep $cut
set channel [open $results/reports/e1_swept.txt w]
puts $channel [join $patch_removed \n]
close $channel
place_new_cells $patch_cells
connect_new_flops $clock_sink_cluster
set chains [restitch [read_chains $::env(ECO_START_CHAINS)]]
write_chains $chains $results/scan_chains.json
global_connect
save_stage e1_patch.odb

# Parasitics
# The start's extracted parasitics serve every net that the change leaves as it was.
# Nets with new or fewer pins and new nets take estimates from the placement instead,
# since the start's wires no longer fit them. SPEF escapes more characters than the
# database does, so names are compared without their backslashes.
proc kept_parasitics {source target touched} {
  set skip {}
  foreach name $touched {
    dict set skip [string map {\\ {}} $name] 1
  }
  set input [open $source]
  set output [open $target w]
  set ids {}
  set keep 1
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> id name] && [dict exists $skip [string map {\\ {}} $name]]} {
      dict set ids $id 1
    } elseif {[regexp {^\*D_NET \*(\d+) } $line -> id]} {
      set keep [expr {![dict exists $ids $id]}]
      incr dropped [expr {!$keep}]
    }
    if {$keep} {
      puts $output $line
    } elseif {[string match {\*END*} $line]} {
      set keep 1
    }
  }
  close $input
  close $output
  return $dropped
}

proc eco_parasitics {} {
  estimate_parasitics -placement
  set dropped [kept_parasitics $::env(ECO_START_SPEF) $::results/e1_kept.spef [dict keys $::patch_nets]]
  foreach corner $::repair_corners {
    read_spef -corner $corner $::results/e1_kept.spef
  }
  puts "parasitics: [dict size $::patch_nets] nets on estimates, $dropped of them left out of the start's"
}

eco_parasitics
puts "patched: setup [worst setup], hold [worst hold]"

# Clock pin trim
# Sizes of the tree's own flavour
set trims [trim_partition_clocks $::env(PARTITION_VIEWS)/${partition}_slow.latency \
  [lmap size {2 3 4 5 6f 8 10 12} { string cat BUFx$size _ASAP7_75t_L }]]

# Spares
# They go in after the sweep, so that no spare is taken for a swept gate's place.
set flavour [spare_flavour]
set points [spare_points $spare_pitch $spare_margin]
set group 0
foreach point $points {
  insert_spare_group $group [lrange $point 0 1] $flavour
  incr group
}
global_connect

# Placement of the new cells around the locked start
legalize_new_cells $start
eco_parasitics
set patched [list [worst setup] [worst hold]]
puts "placed: setup [lindex $patched 0], hold [lindex $patched 1] ([elapsed])"
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 1 > $results/reports/e1_placed.rpt

# Repair
# The whole design is repaired, since the trim moves the partitions' port paths too, but
# only ends that miss the flow's margins: release 1.1's paths that meet them stay as
# signed off. Cells are not moved and registers are not copied or rebuilt, so the
# start's cells keep their places and every register its name. The repair's new cells
# take the eco_ prefix.
set repair_options {-skip_cell_moves -skip_remap -copy_registers off}
set before_repair [placement_snapshot]
repair_design
if {[sta::worst_slack -max] < $eco_setup_margin} {
  report_checks -path_delay max -group_path_count 3 -format end -digits 1
  repair_timing -setup -setup_margin $eco_setup_margin {*}$repair_options
}
if {[sta::worst_slack -min] < $hold_margin} {
  report_checks -path_delay min -group_path_count 3 -format end -digits 1
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only {*}$repair_options
}
dict for {name place} [placement_snapshot] {
  if {![dict exists $before_repair $name] && ![string match eco_* $name]} {
    [$block findInst $name] rename eco_$name
  }
}
legalize_new_cells $start
set changes [placement_changes $start]

# Wires to route again
# Nets whose pins changed, and every net of a cell that was added, resized or moved.
set touched [dict keys $patch_nets]
foreach net [nets_of_instances [concat {*}[lmap kind {added resized moved} { dict get $changes $kind }]]] {
  lappend touched [$net getName]
}
set touched [lsort -unique $touched]
set nets {}
foreach name $touched {
  if {[$block findNet $name] ne "NULL"} {
    lappend nets [$block findNet $name]
  }
}
set destroyed [destroy_wires $nets]
set unwired [unwired_nets]
puts "ECO: $destroyed wires destroyed, [llength $unwired] nets without wires"

# Route
global_route -end_incremental -congestion_report_file $results/reports/e1_congestion.rpt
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
set changes [placement_changes $start]
save_stage 11_eco.odb

# Routed timing
# The router's own extraction serves this report; the finish writes the DEF from which
# the sign-off parasitics are extracted.
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "extraction failed, timing on global routes: $message"
  estimate_parasitics -global_routing
} else {
  write_spef $results/11_eco.spef
  foreach corner $repair_corners {
    read_spef -corner $corner $results/11_eco.spef
  }
}
set slack_after [list [worst setup] [worst hold]]

# Report
set channel [open $::env(PARTITION_VIEWS)/${partition}_slow.latency]
set inside [lindex [read $channel] 1]
close $channel
set target [mean_clock_arrival $partition_clock slow]
set lines [list "start: $::env(ECO_START)" "cones: $cones_file" "fill removed: $fill_removed"]
foreach kind {added removed resized moved} {
  set names [dict get $changes $kind]
  set shown [expr {$kind in {added removed} ? "" : " [lrange $names 0 19]"}]
  lappend lines "cells $kind: [llength $names]$shown"
}
lappend lines "new flops: [dict size $new_flops], other new cells of the patch, trim and repair:\
  [llength [lsearch -all -glob [dict get $changes added] eco_*]], spare cells:\
  [llength [lsearch -all -glob [dict get $changes added] spare_*]] in [llength $points] groups"
lappend lines "swept gates: [llength $patch_removed] (reports/e1_swept.txt)"
lappend lines "nets without wires before the route: [llength $unwired], wires destroyed: $destroyed"
lappend lines "nets rerouted: [llength $rewired]"
lappend lines "router's violations: $markers"
foreach trim $trims {
  lassign $trim pin before after
  set inst [$block findInst [lindex [split $pin /] 0]]
  lappend lines [format "trim %s: port registers at %.1f ps at the start, %.1f ps at the trim,\
    %.1f ps routed, against %.1f ps routed" $pin $before $after [partition_latency $inst $inside] $target]
}
lappend lines "setup: [lindex $slack_before 0] at the start, [lindex $patched 0] placed, [lindex $slack_after 0] routed"
lappend lines "hold: [lindex $slack_before 1] at the start, [lindex $patched 1] placed, [lindex $slack_after 1] routed"
lappend lines "run time: [elapsed]"
report_stage 11_eco
set channel [open $results/reports/11_eco.rpt a]
puts $channel [join $lines \n]
foreach command {
  {report_clock_skew -digits 1}
  {report_worst_slack -min -digits 1}
  {report_tns -min -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
} {
  with_output_to_variable text $command
  puts $channel $text
}
close $channel
set channel [open $results/reports/eco_patch.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
