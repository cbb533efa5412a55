# Macro and partition placement, sourced by floorplan.tcl

proc fix_macro {inst x y orient} {
  $inst setOrient $orient
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-4s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# SRAMs by bank and half
proc sram_slots {pattern} {
  set slots {}
  foreach inst [instances_of $::sram_master] {
    if {![regexp $pattern [$inst getName] -> index half]} {
      error "SRAM [$inst getName] does not match $pattern"
    }
    dict set slots $index $half $inst
  }
  return $slots
}

set sram [$db findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]

if {$level eq $partition_name} {

  # Replay banks
  # Pins are on the macro's west edge: the west column is mirrored so that both
  # columns face the logic between them.
  set slots [sram_slots $sram_name_pattern]
  if {[dict size $slots] != 4} {
    error "expected 4 replay banks, found [dict size $slots]"
  }
  dict for {bank halves} $slots {
    dict for {half inst} $halves {
      set y [expr {$sram_base_y + $bank * ($sram_height + $sram_gap_y)}]
      if {[dict get $sram_columns $half] eq "west"} {
        fix_macro $inst 0.0 $y MY
      } else {
        fix_macro $inst [expr {$die_width - $sram_width}] $y R0
      }
    }
  }

} else {

  # Partitions
  # One row from the south strip to the north strip, stream n at place n from the
  # west. Origins stay on the partition grid so that its tracks meet the top's.
  set readers [instances_of $partition]
  set reader_master [$db findMaster $partition]
  set reader_width [microns [$reader_master getWidth]]
  set reader_height [microns [$reader_master getHeight]]
  set reader_x {}
  foreach inst $readers {
    regexp {(\d+)$} [$inst getName] -> stream
    set x [expr {$column_width + $stream * ($reader_width + $channel_width)}]
    dict set reader_x $stream $x
    fix_macro $inst $x $south_strip R0
  }
  set north_strip [expr {$die_height - $south_strip - $reader_height}]
  puts [format "north strip %.3f um, east column %.3f um" $north_strip \
    [expr {$die_width - [dict get $reader_x 3] - $reader_width}]]

  # Parameter table
  # Head h's pair stands over the channel between its two readers, low half mirrored
  # to the west so that the pair faces the controller between them. The pairs stand
  # against the north edge, moved down onto the M4 track pitch of their pins.
  set slots [sram_slots $table_name_pattern]
  set y [expr {floor(($die_height - $sram_height) / $m4_pitch) * $m4_pitch}]
  dict for {head halves} $slots {
    set center [expr {[dict get $reader_x [expr {2 * $head}]] + $reader_width + $channel_width / 2.0}]
    dict for {half inst} $halves {
      if {$half eq "lo"} {
        set pin_edge [expr {$center - $table_pair_gap / 2.0}]
        fix_macro $inst [expr {$pin_edge - $sram_width}] $y MY
        set keepout [list $pin_edge [expr {$pin_edge + $table_pin_keepout}]]
      } else {
        set pin_edge [expr {$center + $table_pair_gap / 2.0}]
        fix_macro $inst $pin_edge $y R0
        set keepout [list [expr {$pin_edge - $table_pin_keepout}] $pin_edge]
      }
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      odb::dbBlockage_create [ord::get_db_block] {*}[lmap value [list [lindex $keepout 0] $y \
        [lindex $keepout 1] [expr {$y + $sram_height}]] { expr {round($value * $dbu)} }]
    }
  }
}
