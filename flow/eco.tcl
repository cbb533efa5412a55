# ECO on the routed database for the last setup and hold misses

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$level.route.tcl

open_routing_stage 10_detail_route.odb
source_tool_hook
set_dont_use $dont_use
set block [ord::get_db_block]

# Routed timing
# Parasitics come from the route's own extraction, since extracting here would drop
# the router's patches from the database that this stage saves.
if {[file exists $results/10_detail_route.spef]} {
  read_spef $results/10_detail_route.spef
} else {
  estimate_parasitics -global_routing
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "routed: setup %.1f, hold %.1f" $setup $hold]

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

if {$setup < 0 || $hold < 0} {

  # Repair
  set before [cell_places]
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin $hold_margin
  }

  # Hold ends that the repair leaves get a buffer before their pin.
  set mended 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count $eco_hold_ends] {
    set pin [get_full_name [get_property $path endpoint]]
    if {[string first / $pin] < 0} {
      continue
    }
    set name eco_hold_[incr mended]
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins [list $pin] -buffer_name $name -net_name ${name}_net
  }
  puts "ECO: $mended hold ends buffered by hand"
  detailed_placement
  check_placement

  # Wires of the nets whose cells were added, resized or moved
  set touched {}
  dict for {name place} [cell_places] {
    if {[dict exists $before $name] && [dict get $before $name] eq $place} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # Pin swaps and removed buffers leave nets without wires too.
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] $net
    }
  }
  puts "ECO: [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $results/reports/11_congestion.rpt
  set changed [dict size $touched]
} else {
  set changed 0
}

# Route again
if {$changed} {
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $detail_route_iterations -verbose 1 \
    -output_drc $results/reports/11_route_drc.rpt
  if {![design_is_routed -verbose]} {
    error "the ECO's route left nets open"
  }
}
save_stage 11_eco.odb
if {$changed} {
  if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    puts "extraction failed, timing on global routes: $message"
    estimate_parasitics -global_routing
  } else {
    write_spef $results/11_eco.spef
    read_spef $results/11_eco.spef
  }
}

report_stage 11_eco
set file [open $results/reports/11_eco.rpt a]
puts $file [format "before the ECO: setup %.1f, hold %.1f" $setup $hold]
foreach command {
  {report_worst_slack -min -digits 1}
  {report_tns -min -digits 1}
} {
  with_output_to_variable text $command
  puts $file $text
}
close $file
