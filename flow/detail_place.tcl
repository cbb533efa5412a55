# Placement with the chains stitched: repair, legal placement and placed timing

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/strips.tcl
open_stage 6_scan_stitch.odb
set_dont_use $dont_use

# Placement again around the chains and the enable tree
set options [list -incremental -density [placement_density]]
if {$timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options

# Strips and channels
if {[info exists partition]} {
  move_strip_cells
  remove_channel_blockages
}

# Spare cells
# Groups go on a grid over the level after global placement, and the legalizations below
# take them in with the rest. They are RVT, which most cells are once the layout's
# power recovery has run; here most are still LVT.
source $flow_dir/spares.tcl
set spare_flavour R
set spare_places [spare_points $spare_pitch $spare_margin]
set group 0
foreach point $spare_places {
  lassign $point x y
  set instances [insert_spare_group $group [list $x $y] $spare_flavour]
  # A group whose point lies in a region, such as a pass-through column, joins it whole.
  # A line of cells is wider than a column, and legalization would push the cells that
  # overhang the region, or all of them if none joined, out of it to the column's ends.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x * $dbu >= [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax]} {
        foreach inst $instances {
          $region addInst $inst
        }
      }
    }
  }
  incr group
}
global_connect

# Port buffers, slew, load and fanout
buffer_ports

# The buffers at the pass-through's pins join their column's region, or legalization
# pushes them out of the column and the bus crowds the strips.
if {[info exists column_cells]} {
  foreach side {west east} {
    set region [[ord::get_db_block] findRegion ${side}_column]
    foreach inst [pin_chain_cells [pin_order_edge $side]] {
      if {[$inst getRegion] eq "NULL"} {
        $region addInst $inst
      }
    }
  }
}

# Pass-through repeaters
# Each bit gets one repeater in every channel, at the height midway between its two
# stages, so that it crosses the readers on M6. Its nets are then kept from the
# resizer, which would otherwise rebuffer them through the strips.
if {[info exists bus_second_stage]} {
  set block [ord::get_db_block]
  set readers [lsort -integer -index 0 [lmap inst [instances_of $partition] {
    list [[$inst getBBox] xMin] $inst
  }]]
  set channels {}
  foreach left [lrange $readers 0 end-1] right [lrange $readers 1 end] {
    lappend channels [expr {([[[lindex $left 1] getBBox] xMax] + [lindex $right 0]) / 2}]
  }
  set repeaters 0
  foreach inst [$block getInsts] {
    if {![string match $bus_second_stage [$inst getName]]} {
      continue
    }

    # The inverters between the stages move to the first stage and join its column, even
    # those of the second stage's module.
    set between {}
    set source [driver_of [[$inst findITerm D] getNet]]
    while {$source ne "NULL" && [regexp $bus_between_cells [[$source getMaster] getName]]} {
      lappend between $source
      set source [driver_of [[$source findITerm A] getNet]]
    }
    lassign [$source getLocation] first_x first_y
    set column [$source getRegion]
    foreach cell $between {
      $cell setLocation $first_x $first_y
      if {[$cell getRegion] ne $column} {
        if {[$cell getRegion] ne "NULL"} {
          [$cell getRegion] removeInst $cell
        }
        $column addInst $cell
      }
    }
    set y [expr {([lindex [$inst getLocation] 1] + $first_y) / 2}]
    set load_name [$inst getName]/D
    foreach x [lreverse $channels] {
      set name bus_repeater_[incr repeaters]
      set buffer [insert_buffer -buffer_cell $bus_repeater -load_pins [list $load_name] \
        -buffer_name $name -net_name ${name}_net -location [list [microns $x] [microns $y]]]
      set repeater [$block findInst [get_full_name $buffer]]
      [[$repeater findITerm Y] getNet] setDoNotTouch 1
      set load_name [$repeater getName]/A
    }
    [[$repeater findITerm A] getNet] setDoNotTouch 1
  }
  puts "pass-through repeaters: $repeaters in [llength $channels] channels"
  detailed_placement
}

estimate_parasitics -placement
repair_design
detailed_placement

# Setup
# Clocks are still ideal here, so this only takes the logic within reach of the period.
if {$setup_repair} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
}
optimize_mirroring
check_placement

# Spare groups are fixed (FIRM) where this legalization left them, so that the clock tree's and
# the repairs' legalizations do not push them away from their points in crowded areas.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Spare groups and how far legalization spread each one
set lines [list "groups: [llength $spare_places], pitch $spare_pitch um, flavour $spare_flavour"]
set block [ord::get_db_block]
set spread {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    lassign [lindex $spare_places [scan $group %d]] x y
    set box [$inst getBBox]
    set distance [expr {abs([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $x) \
      + abs([microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $y)}]
    dict set spread $group [expr {max($distance, [dict exists $spread $group] ? [dict get $spread $group] : 0.0)}]
  }
}
lappend lines [format "cells within %.2f um of their group's point" [tcl::mathfunc::max 0.0 {*}[dict values $spread]]]
set total 0
dict for {master entry} [spare_cells] {
  lassign $entry count area
  lappend lines [format "%-24s %4d %8.2f um2" $master $count $area]
  incr total $count
}
lappend lines "spare cells: $total"
set channel [open $results/reports/7_spares.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

estimate_parasitics -placement
report_stage 7_detail_place
save_stage 7_detail_place.odb

# Congestion estimate
# A trial global route after the database is saved, for the record of the run only.
if {$congestion_estimate} {
  global_route -allow_congestion -verbose -congestion_report_file $results/reports/7_congestion.rpt
}
