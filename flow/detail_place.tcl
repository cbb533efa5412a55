# Placement with the chains stitched: repair, legal placement and placed timing

source [file join [file dirname [info script]] setup.tcl]
open_stage 6_scan_stitch.odb
set_dont_use $dont_use

# Placement again around the chains and the enable tree
set options [list -incremental -density [placement_density]]
if {$timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options

# Port buffers, slew, load and fanout
buffer_ports

# The buffers at the pass-through's pins join their column's region, or legalization
# pushes them out of the column and the bus crowds the strips.
if {[info exists column_cells]} {
  foreach side {west east} {
    set region [[ord::get_db_block] findRegion ${side}_column]
    foreach inst [pin_chain_cells [set ${side}_pins]] {
      if {[$inst getRegion] eq "NULL"} {
        $region addInst $inst
      }
    }
  }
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

estimate_parasitics -placement
report_stage 7_detail_place
save_stage 7_detail_place.odb

# Congestion estimate
# A trial global route after the database is saved, for the record of the run only.
if {$congestion_estimate} {
  global_route -allow_congestion -verbose -congestion_report_file $results/reports/7_congestion.rpt
}
