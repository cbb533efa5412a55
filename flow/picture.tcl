# Picture of a level, drawn from its DEF

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
if {[info exists ::env(PARTITION_LEF)]} {
  read_lef $::env(PARTITION_LEF)
}
read_def $::env(PICTURE_DEF)

set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "cells"}]
set options {}
switch $view {
  cells {
    # Cells and macros in front of the grid
    foreach layer {M2 M3 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
      lappend options -display_option [list Layers/$layer false]
    }
  }
  grid {
    # Cells, macros and the supply straps, without signal wires, rails or fill
    foreach layer {M1 M2 M4 V1 V2 V3 V4} {
      lappend options -display_option [list Layers/$layer false]
    }
    lappend options -display_option [list Nets/Signal false] -display_option [list Nets/Clock false] \
      -display_option [list "Instances/Physical/Fill cell" false]
  }
  density {
    # Placement density of the standard cells, without wires
    foreach net {Signal Clock Power Ground} {
      lappend options -display_option [list Nets/$net false]
    }
    lappend options -display_option [list "Heat Maps/Placement Density" true]
  }
  changes {
    # An engineering change: macros, partitions and the cells that the change added
    # (named eco_* or spare_*), with every other standard cell taken out of this session
    set others 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[[$inst getMaster] isCore] && ![string match eco_* $name] && ![string match spare_* $name]} {
        odb::dbInst_destroy $inst
        incr others
      }
    }
    puts "picture: $others other standard cells left out"
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
      lappend options -display_option [list Layers/$layer false]
    }
  }
  metal {
    # A metal-only change: the nets that it made (eco13_*) and the cells that they join,
    # over the macros and partitions, every other wire and standard cell left out
    set block [ord::get_db_block]
    set kept {}
    foreach net [$block getNets] {
      if {[string match eco13_* [$net getName]]} {
        foreach iterm [$net getITerms] {
          dict set kept [[$iterm getInst] getName] 1
        }
      } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isCore] && ![dict exists $kept [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    puts "picture: [dict size $kept] cells on the change's nets"
    lappend options -display_option [list Nets/Power false] -display_option [list Nets/Ground false]

    # Only the part of the die that the change reaches, with 5 um around it
    set units [$block getDbUnitsPerMicron]
    set area {}
    dict for {name unused} $kept {
      set box [[$block findInst $name] getBBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![llength $area]} {
        set area $corners
      } else {
        set area [list [expr {min([lindex $area 0], [lindex $corners 0])}] [expr {min([lindex $area 1], [lindex $corners 1])}] \
          [expr {max([lindex $area 2], [lindex $corners 2])}] [expr {max([lindex $area 3], [lindex $corners 3])}]]
      }
    }
    set area [lmap value $area sign {-1 -1 1 1} { expr {double($value) / $units + 5 * $sign} }]
    lappend options -area $area
  }
  default {
    error "picture: unknown view $view"
  }
}
# The longer side is 1200 pixels.
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] >= [$die dy] ? 1200 : round(1200.0 * [$die dx] / [$die dy])}]
if {$view eq "metal"} {
  set width 1200
}
save_image -width $width {*}$options $::env(PICTURE_FILE)
