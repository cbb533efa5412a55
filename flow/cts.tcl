# Clock tree and repair against it

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$level.route.tcl

read_corner_libraries
read_db $results/7_detail_place.odb
read_timing_setup $::env(SDC_FILE)
set_dont_use $dont_use
set block [ord::get_db_block]
set cts_tool_options {}

source_tool_hook

set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# Placement regions
# A region keeps out every cell that is not its member, so the tree's and the repairs'
# buffers would stand tens of microns from the flops of a narrow column. The members
# are placed by now, and the regions are dropped.
foreach region [$block getRegions] {
  puts "region [$region getName] dropped, [llength [$region getRegionInsts]] cells placed in it"
  odb::dbRegion_destroy $region
}

# SRAM clock gates off the tree
# Each SRAM takes its clock through a gate that opens only in its access cycles. The tree
# builder would put the gates and macros on a tree of their own, clocked well ahead of
# the registers, so each gate's clock pin comes off now and joins the register tree
# afterwards. The gate moves beside its macros' clock pins first, in a size that drives
# the buffers at their pins with a slew close to the tree's.
set sram_gates {}
foreach inst [instances_of $sram_master] {
  set gate [driver_of [[$inst findITerm $sram_clock_pin] getNet]]
  if {$gate eq "NULL" || ![string match $sram_gate_pattern [[$gate getMaster] getName]]} {
    error "[$inst getName]/$sram_clock_pin is not driven by a clock gate"
  }
  dict lappend sram_gates $gate $inst
}
set sram_gate_roots {}
dict for {gate macros} $sram_gates {
  $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]
  set clock_iterm [$gate findITerm $sram_gate_clock_pin]
  lappend sram_gate_roots [list $gate [[$clock_iterm getNet] getName]]
  $clock_iterm disconnect
  set xs {}
  set ys {}
  foreach macro $macros {
    lassign [[$macro findITerm $sram_clock_pin] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  $gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $gate setPlacementStatus PLACED
}
puts "SRAM clock gates taken off the tree: [dict size $sram_gates]"

if {[info exists clock_leaf_buffers]} {
  lappend cts_tool_options -sink_clustering_buffer $clock_leaf_buffers
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_sink_cluster {*}$cts_tool_options

# Walks of the clock network
proc buffer_master {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Nets below a clock net, through buffers alone, that drive registers or blocks
proc tree_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[buffer_master [$inst getMaster]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$out getNet]]
        }
      }
    } else {
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
  return $leaves
}

# Clocks without a tree
# The tree builder can leave a clock of a few registers on its port's net, which sign-off
# does not take as a tree. Such a net gets one buffer.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL"} {
      continue
    }
    set net [$port getNet]
    set direct 0
    foreach iterm [loads_of $net] {
      if {![buffer_master [[$iterm getInst] getMaster]]} {
        incr direct
      }
    }
    if {$direct > 1} {
      set name [get_full_name $source]_root
      insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -buffer_name $name -net_name ${name}_net
      puts "[get_full_name $source]: $direct sinks without a tree, buffered"
    }
  }
}

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own at its clock pin, since its 25 fF pin is too much for
# the gate. The gate's clock pin first joins the net that drives the register leaf buffer
# nearest to it, and is moved once the clocks are propagated.
foreach inst [instances_of $sram_master] {
  lassign [[$inst findITerm $sram_clock_pin] getAvgXY] found x y
  set name [regsub -all {\W+} [$inst getName]_clk _]
  insert_buffer -buffer_cell $clock_root_buffer -load_pins [list [$inst getName]/$sram_clock_pin] \
    -buffer_name $name -net_name ${name}_net -location [list [microns $x] [microns $y]]
}

proc nearest_leaf_driver {root inst} {
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance inf
  foreach leaf [tree_leaves $root] {
    set driver [driver_of $leaf]
    if {$driver eq "NULL" || $leaf eq $root} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  return $best
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

foreach pair $sram_gate_roots {
  lassign $pair gate root_name
  set leaf [nearest_leaf_driver [$block findNet $root_name] $gate]
  [$gate findITerm $sram_gate_clock_pin] connect [input_net $leaf]
  puts [format "%s/%s beside %s" [$gate getName] $sram_gate_clock_pin [$leaf getName]]
}
detailed_placement

# Port budgets from the built tree
# The SDC's port delays count from the registers' mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM gates against the read registers
# Each gate's clock pin moves along the tree, from the net below its nearest leaf buffer
# up to the root, to the tap at which its macros' mean clock arrival comes nearest to the
# mean arrival at the registers that their read data reaches. A gate and a buffer stand
# between a tap and the macro pins, and a leaf buffer between a tap and its registers.
proc mean_pin_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_pin_arrival $pin slow]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc read_register_clock_pins {macros} {
  set registers {}
  foreach macro $macros {
    foreach pin [get_fanout -from [get_pins [$macro getName]/$::sram_read_pins] -flat -endpoints_only] {
      set clock [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
      if {$clock ne ""} {
        dict set registers [get_full_name $clock] 1
      }
    }
  }
  return [get_pins [dict keys $registers]]
}

foreach pair $sram_gate_roots {
  lassign $pair gate root_name
  set macros [dict get $sram_gates $gate]
  set macro_pins [get_pins [lmap macro $macros { string cat [$macro getName]/$sram_clock_pin }]]
  set target [mean_pin_arrival [read_register_clock_pins $macros]]
  set clock_iterm [$gate findITerm $sram_gate_clock_pin]
  set leaf [nearest_leaf_driver [$block findNet $root_name] $gate]
  set taps {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend taps [$iterm getNet]
    }
  }
  set net [input_net $leaf]
  while {$net ne "NULL"} {
    lappend taps $net
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![buffer_master [$driver getMaster]]} {
      break
    }
    set net [input_net $driver]
  }
  set best ""
  set best_gap inf
  foreach tap $taps {
    $clock_iterm disconnect
    $clock_iterm connect $tap
    estimate_parasitics -placement
    set gap [expr {[mean_pin_arrival $macro_pins] - $target}]
    if {abs($gap) < abs($best_gap)} {
      set best $tap
      set best_gap $gap
    }
  }
  $clock_iterm disconnect
  $clock_iterm connect $best
  estimate_parasitics -placement
  puts [format "%s: tap %s, macros at %.1f against read registers at %.1f" [$gate getName] \
    [$best getName] [mean_pin_arrival $macro_pins] $target]
}

# Partitions' port registers
# The tree reaches the partitions' clock pins early, since it sees only their pins. Each
# pin gets delay buffers until the latency to the partition's port registers, its own
# view's figure on top of the arrival at the pin's driver, is within half a buffer of
# the mean latency of the top's own registers on the same clock. The timer's arrival at
# the pin itself already takes off the view's insertion delay, so the driver is read.
proc partition_pin_arrival {inst} {
  set driver [driver_of [[$inst findITerm $::partition_clock_pin] getNet]]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      return [clock_pin_arrival [get_pins [$driver getName]/[[$iterm getMTerm] getName]] slow]
    }
  }
}

if {[info exists partition_clock_pin]} {
  set file [open $::env(PARTITION_VIEWS)/${partition}_slow.latency]
  set inside [lindex [read $file] 1]
  close $file
  set target [mean_clock_arrival $partition_clock slow]
  foreach inst [instances_of $partition] {
    set pin_name [$inst getName]/$partition_clock_pin
    set added 0
    set step 0.0
    while {$added < $clock_delay_limit} {
      set gap [expr {$target - $inside - [partition_pin_arrival $inst]}]
      if {$gap < $step / 2} {
        break
      }
      lassign [[driver_of [[$inst findITerm $partition_clock_pin] getNet]] getLocation] x y
      set name [regsub -all {\W+} $pin_name _]_delay_[incr added]
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list $pin_name] \
        -buffer_name $name -net_name ${name}_net -location [list [microns $x] [microns $y]]
      estimate_parasitics -placement
      set step [expr {$gap - ($target - $inside - [partition_pin_arrival $inst])}]
    }
    puts [format "%s: %d buffers, port registers at %.1f against %.1f" $pin_name $added \
      [expr {$inside + [partition_pin_arrival $inst]}] $target]
  }
  detailed_placement
  estimate_parasitics -placement
}

# Related clocks
# A clock whose registers the tree reaches early gets buffers at its root until its mean
# latency at the slow corner is within half a buffer of its reference's.
foreach {clock reference} $clock_balance {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set root [[$block findBTerm [get_full_name $port]] getNet]
  set target [mean_clock_arrival $reference slow]
  set added 0
  set step 0.0
  while {$added < $clock_delay_limit} {
    set gap [expr {$target - [mean_clock_arrival $clock slow]}]
    if {$gap < $step / 2} {
      break
    }
    set name ${clock}_delay_[incr added]
    insert_buffer -net [$root getName] -buffer_cell $clock_delay_buffer -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement
    set step [expr {$gap - ($target - [mean_clock_arrival $clock slow])}]
  }
  puts [format "%s: %d buffers at the root, mean latency %.1f against %.1f of %s" $clock $added \
    [mean_clock_arrival $clock slow] $target $reference]
}
report_clock_skew -digits 1
report_clock_latency -digits 1

# Repair
# The placement is annealed once more before the repair, to give room where global
# routing runs short of tracks.
repair_design
improve_placement
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 8_cts
set file [open $results/reports/8_cts.rpt a]
foreach command {
  {report_clock_skew -digits 1}
  {report_clock_latency -digits 1}
  {report_worst_slack -min -digits 1}
  {report_tns -min -digits 1}
} {
  with_output_to_variable text $command
  puts $file $text
}
close $file
save_stage 8_cts.odb
