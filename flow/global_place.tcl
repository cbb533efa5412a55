# First global placement, with the scan inputs still open

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/strips.tcl
open_stage 4_scan_swap.odb
set_dont_use $dont_use

set density [placement_density]
set options [list -density $density]
if {$timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options

# Strip cells
if {[info exists partition]} {
  move_strip_cells
}

report_stage 5_global_place
save_stage 5_global_place.odb
