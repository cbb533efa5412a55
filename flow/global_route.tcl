# Global route and repair on its wires

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$level.route.tcl

open_routing_stage 8_cts.odb
source_tool_hook
set_dont_use $dont_use
set_wire_rc -clock -layer $clock_wire_layer

# Layers and capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

# Route
# Without -allow_congestion an overflow that the router cannot clear ends the stage here,
# before any repair.
global_route -congestion_iterations $route_congestion_iterations -verbose \
  -congestion_report_file $results/reports/9_congestion.rpt

estimate_parasitics -global_routing
report_stage 9_global_route_before_repair

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/reports/9_congestion_incremental.rpt

estimate_parasitics -global_routing
report_stage 9_global_route
set file [open $results/reports/9_global_route.rpt a]
foreach command {
  {report_clock_skew -digits 1}
  {report_worst_slack -min -digits 1}
  {report_tns -min -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
} {
  with_output_to_variable text $command
  puts $file $text
}
close $file
save_stage 9_global_route.odb
