# Spare cells: groups of gates and a scan flop on a grid over the level, inputs tied low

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
# partitions and hard blockages.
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
# side by side in the point's row, every input on the group's TIELOx1. Returns the new
# instances, which detailed placement then legalizes.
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
    # A flop under dont_touch stops the clock tree builder, so only the gates take it.
    if {![string match *_sdfh_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  return $instances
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
