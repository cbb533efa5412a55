# Pins, placed after the grid so that they keep off the supply straps

source [file join [file dirname [info script]] setup.tcl]
open_stage 2_pdn.odb

proc pins_at {edge from to patterns} {
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $from $to] -pin_names $patterns
}

set die [[ord::get_db_block] getDieArea]
set die_width [microns [$die xMax]]

if {$level eq $partition_name} {

  # Samples enter between the replay columns, where the input stage sits.
  set inner 0.0
  foreach inst [instances_of $sram_master] {
    set box [$inst getBBox]
    if {[$box xMin] == 0} {
      set inner [expr {max($inner, [microns [$box xMax]])}]
    }
  }
  set inner [expr {$inner + 1.0}]
  pins_at bottom $inner [expr {$die_width - $inner}] $south_pins
  pins_at top 0 $die_width $north_pins

} else {

  # Each stream's ports stand over its own reader, the shared ones over the middle.
  foreach inst [instances_of $partition] {
    regexp {(\d+)$} [$inst getName] -> stream
    set box [$inst getBBox]
    set bits [lmap {chain clock} $reader_scan_chains { expr {8 * $stream + $chain} }]
    set scan_in [lmap bit $bits { set pin "scan_in\[$bit\]" }]
    set scan_out [lmap bit $bits { set pin "scan_out\[$bit\]" }]
    pins_at bottom [microns [$box xMin]] [microns [$box xMax]] [concat fe_s${stream}_* $scan_in]
    pins_at top [microns [$box xMin]] [microns [$box xMax]] [concat dl_s${stream}_* $scan_out]
  }
  set from [expr {($die_width - $shared_span) / 2}]
  set to [expr {($die_width + $shared_span) / 2}]
  set own_in [lmap {chain clock} $scan_chains { set pin "scan_in\[$chain\]" }]
  set own_out [lmap {chain clock} $scan_chains { set pin "scan_out\[$chain\]" }]
  pins_at bottom $from $to [concat $south_pins $own_in]
  pins_at top $from $to [concat $north_pins $own_out]

  # The pass-through enters and leaves alongside the readers only, so that it crosses
  # them on M6 and its repeaters stand in the channels rather than in the strips.
  set south [microns [[[lindex [instances_of $partition] 0] getBBox] yMin]]
  set north [microns [[[lindex [instances_of $partition] 0] getBBox] yMax]]
  pins_at left [expr {$south + $bus_edge_margin}] [expr {$north - $bus_edge_margin}] $west_pins
  pins_at right [expr {$south + $bus_edge_margin}] [expr {$north - $bus_edge_margin}] $east_pins
}

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers

save_stage 3_pins.odb
