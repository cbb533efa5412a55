# Scan chains stitched by location, and the scan enable's buffer tree

source [file join [file dirname [info script]] setup.tcl]
open_stage 5_global_place.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc port_location {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock of a flop
# Walks back from the clock pin through buffers, inverters and clock gates to a port.
set clock_of_net {}
proc clock_source {net} {
  set start $net
  set seen 0
  while {![dict exists $::clock_of_net [$net getName]]} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set ::clock_of_net [$start getName] [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [incr seen] > 64} {
      error "clock net [$start getName] reaches no clock port"
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      error "clock net [$start getName] passes [$inst getName], not a buffer or clock gate"
    }
    set net [$input getNet]
  }
  set clock [dict get $::clock_of_net [$net getName]]
  dict set ::clock_of_net [$start getName] $clock
  return $clock
}

# Scan flops by clock
set flops_of {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    dict lappend flops_of [clock_source [[$inst findITerm CLK] getNet]] $inst
  }
}
dict for {clock flops} $flops_of {
  puts "$clock: [llength $flops] scan flops"
}

# First stages of the reset synchronizers
# A chain must not end on one: the crossing check reads its output as unsynchronized.
set first_stages {}
foreach port $async_reset_ports {
  foreach iterm [[port_net $port] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
      lappend first_stages [[$iterm getInst] getName]
    }
  }
}

# Chains of each clock
# Each clock's flops are cut into as many stripes from west to east as it has chains.
# A chain then runs greedily to the nearest open flop, from the one nearest its scan input.
proc nearest_order {flops start} {
  set open {}
  foreach inst $flops {
    lassign [location $inst] x y
    lappend open [list $inst $x $y]
  }
  lassign $start x0 y0
  set order {}
  while {[llength $open]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $open {
      set distance [expr {abs([lindex $item 1] - $x0) + abs([lindex $item 2] - $y0)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $open $best] inst x0 y0
    lappend order $inst
    set open [lreplace $open $best $best]
  }
  return $order
}

set chains {}
dict for {clock flops} $flops_of {
  set indexes [lmap {index chain_clock} $scan_chains {
    if {$chain_clock ne $clock} continue
    set index
  }]
  if {![llength $indexes]} {
    error "no chain is set for the [llength $flops] flops on $clock"
  }
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [location $inst] 0] }]]
  set count [llength $indexes]
  set total [llength $by_x]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $total / $count}]
    set last [expr {($stripe + 1) * $total / $count - 1}]
    set members [lmap pair [lrange $by_x $first $last] { lindex $pair 0 }]
    set index [lindex $indexes $stripe]
    set order [nearest_order $members [port_location "scan_in\[$index\]"]]
    if {[[lindex $order end] getName] in $first_stages && [llength $order] > 1} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    dict set chains $index [list $clock $order]
  }
}

# Stitch
# SDFH has QN only, so each flop inverts the shifted bit once.
proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_qn]
    $qn connect $net
  }
  return $net
}

dict for {index chain} $chains {
  lassign $chain clock order
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # Scan output: the port buffer is kept, and takes the last flop in place of the tie.
  set out_net [port_net "scan_out\[$index\]"]
  set driver [net_driver $out_net]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $previous
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] scan_out_buffer_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [port_location "scan_out\[$index\]"] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# Ties left without a load
foreach inst [$block getInsts] {
  if {[regexp {^TIE} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm [expr {[$inst findITerm L] ne "NULL" ? "L" : "H"}]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Scan enable tree
# Sinks are cut in two along the longer side until a group fits one buffer, and each
# level of buffers stands at the middle of its sinks. The enable switches once per test
# and is not timed in the main mode, so only its slew counts. Buffers and nets take
# different names, since a SPEF node NAME:N would otherwise read as a pin of NAME.
set enable_net [port_net $scan_enable]
set sinks {}
foreach iterm [$enable_net getITerms] {
  lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
  $iterm disconnect
}
dict for {index chain} $chains {
  foreach inst [lindex $chain 1] {
    lappend sinks [list [$inst findITerm SE] {*}[location $inst]]
  }
}

proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $limit] \
                 [split_sinks [lrange $sorted $half end] $limit]]
}

set buffer_master [$db findMaster $scan_enable_buffer]
set depth 0
set buffers 0
while {[llength $sinks] > $scan_enable_fanout} {
  set next {}
  foreach group [split_sinks $sinks $scan_enable_fanout] {
    incr buffers
    set net [odb::dbNet_create $block ${scan_enable}_tree_${depth}_$buffers]
    set buffer [odb::dbInst_create $block $buffer_master ${scan_enable}_buffer_${depth}_$buffers]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach sink $group {
      [lindex $sink 0] connect $net
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
  }
  set sinks $next
  incr depth
}
foreach sink $sinks {
  [lindex $sink 0] connect $enable_net
}
puts "$scan_enable tree: $buffers buffers in $depth levels"

# Record
set file [open $results/scan_chains.json w]
puts $file "\{"
puts $file "  \"level\": \"$level\","
puts $file "  \"inverting\": true,"
puts $file "  \"chains\": \["
set entries {}
dict for {index chain} [lsort -integer -stride 2 $chains] {
  lassign $chain clock order
  set names [lmap inst $order { format "\"%s\"" [string map {\\ \\\\} [$inst getName]] }]
  lappend entries [format "    {\"index\": %d, \"clock\": \"%s\", \"length\": %d, \"flops\": \[%s\]}" \
    $index $clock [llength $order] [join $names ", "]]
}
puts $file [join $entries ",\n"]
puts $file "  \]"
puts $file "\}"
close $file

set report [open $results/reports/6_scan_stitch.rpt w]
dict for {index chain} [lsort -integer -stride 2 $chains] {
  lassign $chain clock order
  puts $report [format "scan_in\[%d\] -> scan_out\[%d\]  %-10s %6d flops" $index $index $clock [llength $order]]
}
puts $report "$scan_enable tree: $buffers buffers in $depth levels"
close $report

global_connect
save_stage 6_scan_stitch.odb
