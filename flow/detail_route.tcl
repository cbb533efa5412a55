# Detailed route and timing on extracted wires

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$level.route.tcl

open_routing_stage 9_global_route.odb
source_tool_hook

# Route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $detail_route_iterations -verbose 1 \
  -output_drc $results/reports/10_route_drc.rpt

if {![design_is_routed -verbose]} {
  error "detailed routing left nets open"
}

save_stage 10_detail_route.odb

# Timing on extracted wires
# Extraction refuses a layout with shorts. The timing is then judged on the global
# routes, so that the stage still leaves its database and reports.
set spef $results/10_detail_route.spef
file delete -force $spef
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "extraction failed, timing on global routes: $message"
  estimate_parasitics -global_routing
} else {
  write_spef $spef
  read_spef $spef
}
report_stage 10_detail_route
set file [open $results/reports/10_detail_route.rpt a]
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
