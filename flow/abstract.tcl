# Hand-off views of the routed partition: its LEF abstract, or the timing view of one corner

source [file join [file dirname [info script]] setup.tcl]
set views $::env(ABSTRACT_DIR)
file mkdir $views

if {![info exists ::env(ABSTRACT_CORNER)]} {

  # Abstract
  # The obstructions are cut back to the die, since the outer rails' vias reach past it.
  read_db $results/final.odb
  write_level_abstract $views/$level.lef

} else {

  # Timing view of one corner
  # Each corner has a session of its own: with several loaded, every view takes the slow
  # corner's clock-to-output and hides hold misses at the top. The constraints are a copy
  # without set_driving_cell, whose delay would otherwise enter every arc.
  set corner $::env(ABSTRACT_CORNER)
  foreach lib [library_files $corner] {
    read_liberty $lib
  }
  read_db $results/final.odb
  set ::clock_tree_built 1
  read_timing_setup $::env(ABSTRACT_SDC)
  set_propagated_clock [all_clocks]
  read_spef $results/final.spef
  write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

  # Port register latency
  # The mean clock arrival at the registers behind the functional ports, for the top's
  # tree to balance its own port registers against.
  set arrivals [lmap pin [port_register_clock_pins] { clock_pin_arrival $pin }]
  set file [open $views/${level}_$corner.latency w]
  puts $file [format "port_register_latency_ps %.2f %d" \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
  close $file
}
