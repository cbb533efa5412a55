# Placed views: the DEF of either level, and the partition's abstract and timing views

source [file join [file dirname [info script]] setup.tcl]

if {![info exists ::env(VIEW_CORNER)]} {

  # Placed DEF, netlist and abstract
  # The netlist carries the scan flops and chains, for the equivalence check.
  open_stage 7_detail_place.odb
  write_def $results/placed.def
  write_verilog $results/placed.v
  if {$level eq $partition_name} {
    file mkdir $::env(PARTITION_VIEWS)
    write_level_abstract $::env(PARTITION_VIEWS)/$level.lef
  }

} else {

  # Timing view of one corner
  # One corner a session: with several loaded, every view takes the slow clock-to-output.
  # The constraints carry no driving cell, which would add its delay to every arc.
  set corner $::env(VIEW_CORNER)
  open_stage 7_detail_place.odb $corner $::env(VIEW_SDC)
  estimate_parasitics -placement
  write_timing_model -library_name ${level}_$corner -cell_name $level \
    $::env(PARTITION_VIEWS)/${level}_$corner.lib
}
