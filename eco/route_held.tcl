# Routing of the changed nets alone, every other wire held
# Runs in a scratch session on the patched DEF. Each net that keeps its wire becomes a
# special net with its shapes as special wires, so that the router neither routes it
# nor moves it, and sees its shapes as obstacles. Only the nets without a wire, which
# the patch left, are routed, on the layers given. The wiring of those nets is then
# taken from this session's DEF into the patched one.

set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/platform.tcl
source $flow_dir/$level.cfg.tcl
set_thread_count $threads
source $flow_dir/$level.route.tcl

set lefs [concat [list $tech_lef] $cell_lefs [list $sram_lef]]
if {[info exists partition]} {
  lappend lefs $::env(PARTITION_VIEWS)/$partition.lef
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]

# Nets to route
set channel [open $::env(ROUTE_NETS)]
set routed {}
foreach name [split [string trim [read $channel]] \n] {
  if {$name ne ""} {
    dict set routed $name 1
  }
}
close $channel

# Held nets
set held 0
set held_shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held: $held nets, $held_shapes shapes"

set open {}
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_held: no net $name in the patched DEF"
  }
  if {[$net getWire] ne "NULL" || [$net isSpecial]} {
    error "route_held: net $name to be routed has a wire already"
  }
  lappend open $net
}
puts "to route: [llength $open] nets"

# Route
lassign [split $::env(ROUTE_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(ROUTE_LAYERS)
foreach {layer share} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $results/reports/m2_congestion.rpt
file delete -force $results/reports/m2_route_drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $detail_route_iterations -verbose 1 -output_drc $results/reports/m2_route_drc.rpt

set unrouted {}
foreach net $open {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "route_held: nets left without a wire: $unrouted"
}
set markers 0
if {[file exists $results/reports/m2_route_drc.rpt]} {
  set channel [open $results/reports/m2_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "router's violations: $markers"
write_def $results/m2_routed.def
