# Spare cells and placement steps of an ECO on a routed level
# Sourced after flow/setup.tcl, in a session that has the level's routed database loaded.

# Cells of a group: master without its Vt suffix, short name, count
# The TIELOx1 holds every input of the group, and the TIEHIx1 is a spare of its own.
set spare_group {
  SDFHx1 sdfh 1
  NAND2x1 nand2 2
  NOR2x1 nor2 2
  AOI22x1 aoi22 1
  OAI22x1 oai22 1
  INVx2 inv 2
  BUFx4f buf 1
  AO22x1 ao22 1
  TIEHIx1 tiehi 1
}
set spare_tie TIELOx1

# Grid pitch, and room kept at the ends of a free stretch for a group's line of cells
set spare_pitch 20.0
set spare_margin 2.5

# Removes the instances of the given filler masters, taps left; returns how many.
proc remove_fill {masters} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "fill removed: $removed"
  return $removed
}

# Puts back the row edge blockages of the floorplan that are missing; returns how many.
proc restore_edge_row_blockages {} {
  set block [ord::get_db_block]
  set present {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft]} {
      dict set present [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
  }
  set added 0
  foreach box [edge_row_boxes] {
    if {![dict exists $present $box]} {
      odb::dbBlockage_create $block {*}$box
      incr added
    }
  }
  puts "row edge blockages put back: $added"
  return $added
}

# Master, origin, orientation and status of every instance, by name.
proc placement_snapshot {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# Names of the snapshot's instances now moved, resized or removed, and of those added.
proc placement_changes {start} {
  set changes {moved {} resized {} removed {} added {}}
  set now [placement_snapshot]
  dict for {name place} $start {
    if {![dict exists $now $name]} {
      dict lappend changes removed $name
      continue
    }
    set current [dict get $now $name]
    if {[lindex $current 0] ne [lindex $place 0]} {
      dict lappend changes resized $name
    }
    if {[lrange $current 1 3] ne [lrange $place 1 3]} {
      dict lappend changes moved $name
    }
  }
  dict for {name place} $now {
    if {![dict exists $start $name]} {
      dict lappend changes added $name
    }
  }
  return $changes
}

# Legalizes with every instance of the start snapshot locked but those resized since,
# and puts each back to its own status; start is a placement_snapshot, and any further
# arguments go to detailed_placement.
proc legalize_new_cells {start args} {
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
      dict set statuses $name [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  set failed [catch {detailed_placement {*}$args} message options]
  foreach entry [dict values $statuses] {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  if {$failed} {
    return -options $options $message
  }
  check_placement
}

# Vt suffix (L or R) that most of the level's cells have; SLVT is never chosen.
proc spare_flavour {} {
  set counts {L 0 R 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(L|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return [expr {[dict get $counts R] >= [dict get $counts L] ? "R" : "L"}]
}

# Boxes in microns that the spare grid covers: the die, or at a level with partitions
# the strips above and below them and the gaps beside and between them.
proc spare_regions {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { microns $value }] x0 y0 x1 y1
  if {![info exists ::partition]} {
    return [list [list $x0 $y0 $x1 $y1]]
  }
  set spans {}
  set bottom $y1
  set top $y0
  foreach inst [instances_of $::partition] {
    set box [$inst getBBox]
    lappend spans [list [microns [$box xMin]] [microns [$box xMax]]]
    set bottom [expr {min($bottom, [microns [$box yMin]])}]
    set top [expr {max($top, [microns [$box yMax]])}]
  }
  set regions {}
  if {$bottom > $y0} {
    lappend regions [list $x0 $y0 $x1 $bottom]
  }
  set left $x0
  foreach span [lsort -real -index 0 $spans] {
    if {[lindex $span 0] > $left} {
      lappend regions [list $left $bottom [lindex $span 0] $top]
    }
    set left [lindex $span 1]
  }
  if {$x1 > $left} {
    lappend regions [list $left $bottom $x1 $top]
  }
  if {$y1 > $top} {
    lappend regions [list $x0 $top $x1 $y1]
  }
  return $regions
}

# Centres of equal cells of about pitch microns over each box; a box narrower than the
# pitch gets one line of points along its middle.
proc spare_grid {boxes pitch} {
  set points {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
    set rows [expr {max(1, round(($y1 - $y0) / $pitch))}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
          [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
      }
    }
  }
  return $points
}

# Stretches of row that a cell may take, {y x0 x1} in database units: rows less macros,
# partitions and hard blockages, the row edge blockages included once they are back.
proc free_row_spans {} {
  set block [ord::get_db_block]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
      lassign $obstacle ox0 oy0 ox1 oy1
      if {$oy0 >= [$box yMax] || $oy1 <= [$box yMin]} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece px0 px1
        if {$ox1 <= $px0 || $ox0 >= $px1} {
          lappend cut $piece
          continue
        }
        if {$ox0 > $px0} {
          lappend cut [list $px0 $ox0]
        }
        if {$ox1 < $px1} {
          lappend cut [list $ox1 $px1]
        }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lappend spans [list [$box yMin] {*}$piece]
    }
  }
  return $spans
}

# Nearest place, along x plus y, to a point {x y} in microns on a free stretch of row,
# kept margin microns inside the stretch's ends; spans from free_row_spans.
proc nearest_free_point {point spans margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [lmap value $point { expr {round($value * $dbu)} }] x y
  set inset [expr {round($margin * $dbu)}]
  set best ""
  foreach span $spans {
    lassign $span row_y x0 x1
    if {$x1 - $x0 >= 2 * $inset} {
      set place_x [expr {min(max($x, $x0 + $inset), $x1 - $inset)}]
    } else {
      set place_x [expr {($x0 + $x1) / 2}]
    }
    set distance [expr {abs($place_x - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $place_x $row_y]
    }
  }
  if {$best eq ""} {
    error "no free row for a spare group"
  }
  return [list [microns [lindex $best 1]] [microns [lindex $best 2]]]
}

# Group points of the level: the grid of about pitch microns over spare_regions, each
# moved onto the nearest free row with margin microns to spare at the stretch's ends.
# Returns {x y moved} for each, moved being its distance from the grid point.
proc spare_points {pitch margin} {
  set spans [free_row_spans]
  set points {}
  foreach point [spare_grid [spare_regions] $pitch] {
    set place [nearest_free_point $point $spans $margin]
    set moved [expr {abs([lindex $place 0] - [lindex $point 0]) + abs([lindex $place 1] - [lindex $point 1])}]
    lappend points [list {*}$place $moved]
  }
  return $points
}

# Inserts group number group at point {x y} (microns) in Vt flavour L or R: its cells
# side by side in the point's row, every input on the group's TIELOx1, dont_touch set.
# Returns the new instances; they still need legalize_new_cells and global_connect.
proc insert_spare_group {group point flavour} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set prefix [format spare_%02d $group]

  set cells {}
  foreach {base kind count} [concat $::spare_group [list $::spare_tie tielo 1]] {
    set master [$db findMaster ${base}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "no master ${base}_ASAP7_75t_$flavour"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${prefix}_${kind}_$index $master]
    }
  }

  # Row and start of the line of cells
  lassign [lmap value $point { expr {round($value * $dbu)} }] x y
  set row_found ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x} {
      set row_found $row
      break
    }
  }
  if {$row_found eq ""} {
    error "$prefix: no row at ($point)"
  }
  set site [[$row_found getSite] getWidth]
  set row_x [[$row_found getBBox] xMin]
  set width 0
  foreach cell $cells {
    incr width [[lindex $cell 1] getWidth]
  }
  set next [expr {$row_x + round(($x - $width / 2 - $row_x) / double($site)) * $site}]

  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  set instances {}
  foreach cell $cells {
    lassign $cell name master
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row_found getOrient]
    $inst setLocation $next $y
    $inst setPlacementStatus PLACED
    incr next [$master getWidth]
    lappend instances $inst
  }

  # Ties
  # The flop's clock, scan input and scan enable are tied too, so the spare never
  # toggles and has no place in a chain or a clock tree.
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      } elseif {[$iterm isOutputSignal] && [string match *_tielo_* [$inst getName]]} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  return $instances
}

# Destroys the wires of the given nets for the incremental route; returns how many had one.
proc destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Signal nets on the pins of the named instances.
proc nets_of_instances {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Signal nets with pins on two or more objects and no wire, new nets among them.
proc unwired_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# Length and entry count of every signal net's wire, by net name.
proc wire_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set signatures [$net getName] [expr {$wire eq "NULL" ? "" : "[$wire getLength] [$wire length]"}]
    }
  }
  return $signatures
}

# Names of the nets whose wire differs from a wire_signatures of before, new nets too.
proc rewired_nets {before} {
  set changed {}
  dict for {name signature} [wire_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
      lappend changed $name
    }
  }
  return $changed
}

# Spare cells of the block by master, with their area in um2: {master {count area} ...}.
proc spare_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
      set entry [expr {[dict exists $cells [$master getName]] ? [dict get $cells [$master getName]] : {0 0.0}}]
      dict set cells [$master getName] [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + $area}]]
    }
  }
  return $cells
}
