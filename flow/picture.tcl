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
  default {
    error "picture: unknown view $view"
  }
}
# The longer side is 1200 pixels.
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] >= [$die dy] ? 1200 : round(1200.0 * [$die dx] / [$die dy])}]
save_image -width $width {*}$options $::env(PICTURE_FILE)
