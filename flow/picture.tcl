# Picture of a placed level, drawn from its DEF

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
# Cells and macros in front of the grid
set hidden {}
foreach layer {M2 M3 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1200 {*}$hidden $::env(PICTURE_FILE)
