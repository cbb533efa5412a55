# Functional patch, scan restitch and clock pin trim on a routed database
# Sourced after flow/setup.tcl in a router session that holds the database.

set patch_nets {}
set patch_cells {}
set patch_removed {}

proc patch_touch {net} {
  if {$net ne "NULL"} {
    dict set ::patch_nets [$net getName] 1
  }
}

proc patch_connect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    patch_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  patch_touch $net
}

proc patch_inst {master name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "patch: cell $name is in the database already"
  }
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    error "patch: no cell $master"
  }
  set inst [odb::dbInst_create $block $found $name]
  lappend ::patch_cells $inst
  return $inst
}

proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc output_iterm_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [patch_net $name]
    $iterm connect $net
    patch_touch $net
  }
  return $net
}

# Cones file
# Lines of register, endpoint, gate and leaf records, as eco/cones.py writes them.
proc read_cones {path} {
  set channel [open $path]
  set cones [dict create registers {} endpoints {} gates {} leaves {}]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[catch {llength $line}]} {
      error "patch: $path:$number is not a Tcl list"
    }
    switch -- [lindex $line 0] {
      register { dict lappend cones registers [lrange $line 1 end] }
      endpoint { dict lappend cones endpoints [lrange $line 1 end] }
      gate { dict lappend cones gates [lrange $line 1 end] }
      leaf { dict set cones leaves [lindex $line 1] [lrange $line 2 end] }
      default { error "patch: $path:$number is no record: $line" }
    }
  }
  close $channel
  return $cones
}

# Scan twins
# As at the scan swap: SDFH or SDFL of the same drive and threshold. A Q flop takes an
# inverter behind the scan flop's QN, named after the flop, so that its output keeps
# its polarity and its chain still inverts once per flop.
proc scan_twin {master} {
  if {![regexp {^DFF([HL])Q(N?)(x\d)_ASAP7_75t_(\w+)$} $master -> edge inverted drive vt]} {
    error "patch: $master has no scan twin"
  }
  return [list SDF${edge}${drive}_ASAP7_75t_$vt [expr {$inverted eq "N"}] $vt]
}

# Net of a register's output as the new netlist names its pin
proc register_output {name pin leaf} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "patch: register $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm ne "NULL"} {
    return [output_iterm_net $iterm $leaf]
  }
  set other [$inst findITerm [expr {$pin eq "Q" ? "QN" : "Q"}]]
  if {$other eq "NULL"} {
    error "patch: register $name has neither Q nor QN"
  }
  set source [output_iterm_net $other ${leaf}_n]

  # The scan swap's inverter, if there is one
  foreach load [$source getITerms] {
    set cell [$load getInst]
    if {[$cell getName] eq "${name}_q" && [string match INV* [[$cell getMaster] getName]]} {
      return [[$cell findITerm Y] getNet]
    }
  }
  set vt [regsub {.*_ASAP7_75t_} [[$inst getMaster] getName] {}]
  set inverter [patch_inst INVx2_ASAP7_75t_$vt eco_[regsub -all {\W+} $name _]_$pin]
  patch_connect [$inverter findITerm A] $source
  set net [patch_net $leaf]
  patch_connect [$inverter findITerm Y] $net
  return $net
}

proc leaf_net {id kind name pin} {
  set block [ord::get_db_block]
  switch -- $kind {
    register {
      return [register_output $name $pin $id]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "patch: no pin $name/$pin in the database"
      }
      return [output_iterm_net [$inst findITerm $pin] $id]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "patch: no port $name in the database"
      }
      return [$bterm getNet]
    }
    constant {
      set tie [patch_inst [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}] ${id}_tie]
      set net [patch_net $id]
      patch_connect [$tie findITerm [expr {$name ? "H" : "L"}]] $net
      return $net
    }
  }
  error "patch: leaf $id of unknown kind $kind"
}

# Copy of the cones
# New registers become scan flops first, since other cones may read them. Every other
# net of a cone is new, and a leaf joins the database's net of the same register,
# block pin, macro pin or port. Each endpoint then leaves its old net for its new cone.
proc copy_cones {cones} {
  set block [ord::get_db_block]
  set ::new_flops {}
  foreach record [dict get $cones registers] {
    lassign $record name master status clock
    if {$status ne "new"} {
      if {[$block findInst $name] eq "NULL"} {
        error "patch: changed register $name is not in the database"
      }
      continue
    }
    lassign [scan_twin $master] scan_master inverted vt
    set flop [patch_inst $scan_master $name]
    if {!$inverted} {
      set inverse [patch_net ${name}_qn]
      patch_connect [$flop findITerm QN] $inverse
      set inverter [patch_inst INVx2_ASAP7_75t_$vt ${name}_q]
      patch_connect [$inverter findITerm A] $inverse
    }
    dict set ::new_flops $name $clock
  }

  set nets {}
  dict for {id leaf} [dict get $cones leaves] {
    dict set nets $id [leaf_net $id {*}$leaf]
  }
  set gates 0
  foreach record [dict get $cones gates] {
    lassign $record name master pins
    set inst [patch_inst $master $name]
    foreach pin $pins {
      lassign $pin pin_name direction id
      if {![dict exists $nets $id]} {
        dict set nets $id [patch_net $id]
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "patch: $master has no pin $pin_name"
      }
      patch_connect $iterm [dict get $nets $id]
    }
    incr gates
  }

  set cut {}
  set endpoints 0
  foreach record [dict get $cones endpoints] {
    lassign $record kind name pin id
    if {![dict exists $nets $id]} {
      error "patch: endpoint $name $pin takes net $id, which no gate or leaf gives"
    }
    set net [dict get $nets $id]
    if {$kind eq "inst"} {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "patch: no endpoint $name/$pin in the database"
      }
      set iterm [$inst findITerm $pin]
    } else {
      # An output port keeps its port buffers: the first of them takes the new cone.
      set iterm NULL
      set port_net [[$block findBTerm $name] getNet]
      set driver [driver_of $port_net]
      while {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set iterm [$driver findITerm A]
        set driver [driver_of [$iterm getNet]]
      }
      if {$iterm eq "NULL"} {
        error "patch: output $name has no port buffer to take its new cone"
      }
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend cut [$iterm getNet]
    }
    patch_connect $iterm $net
    incr endpoints
  }
  puts [format "patch: %d new flops, %d gates, %d leaves, %d endpoints moved to new cones" \
    [dict size $::new_flops] $gates [dict size [dict get $cones leaves]] $endpoints]
  return $cut
}

# Sweep
# Gates left driving nothing go, and then those that only they loaded, until none is
# left. Flops, clock gates, macros, blocks, clock tree cells, port drivers and cells on
# a dont_touch net always stay.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]
      || [regexp {^(SDF|DFF|ICG|DLL|DHL|TAP|FILL)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]]} {
        return 0
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          return 0
        }
      }
    }
  }
  return 1
}

proc sweep {nets} {
  set block [ord::get_db_block]
  set candidates {}
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      lappend candidates $driver
    }
  }
  set removed 0
  while {[llength $candidates]} {
    set inst [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    if {[lsearch -exact $::patch_removed [$inst getName]] >= 0 || ![sweepable $inst]} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      patch_touch $net
      if {[$iterm isOutputSignal]} {
        lappend outputs $net
      } else {
        lappend inputs $net
      }
    }
    lappend ::patch_removed [$inst getName]
    set index [lsearch -exact $::patch_cells $inst]
    if {$index >= 0} {
      set ::patch_cells [lreplace $::patch_cells $index $index]
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach net $outputs {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    foreach net $inputs {
      set driver [driver_of $net]
      if {$driver ne "NULL"} {
        lappend candidates $driver
      }
    }
  }
  puts "patch: $removed gates swept"
  return $removed
}

# First places of the new cells
# Each new cell starts at the mean place of the pins it connects to, and new cells that
# connect to new cells settle over a few rounds. Of a net with many pins only the
# driver counts, so that a reset or a clear does not pull its loads to the die's middle.
# A start cell counts at its middle, a macro or a block at the pin itself.
proc new_cell_neighbours {inst new} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set members {}
    foreach member [$net getITerms] {
      if {[llength [$net getITerms]] <= 16 || [$member isOutputSignal]} {
        lappend members $member
      }
    }
    foreach member $members {
      set other [$member getInst]
      if {$other eq $inst} {
        continue
      } elseif {[dict exists $new $other]} {
        lappend found [list cell $other]
      } elseif {[[$other getMaster] isBlock]} {
        lappend found [list point {*}[lrange [$member getAvgXY] 1 2]]
      } elseif {[$other isPlaced]} {
        lappend found [list point {*}[centre $other]]
      }
    }
  }
  return $found
}

proc place_new_cells {cells} {
  set places {}
  foreach inst $cells {
    dict set places $inst {}
  }
  set neighbours {}
  set anchors {}
  foreach inst $cells {
    dict set neighbours $inst [new_cell_neighbours $inst $places]
    foreach item [dict get $neighbours $inst] {
      if {[lindex $item 0] eq "point"} {
        lappend anchors [lrange $item 1 2]
      }
    }
  }
  if {![llength $anchors]} {
    error "patch: the new cells connect to no placed cell"
  }
  set start [list [expr {[tcl::mathop::+ {*}[lmap xy $anchors { lindex $xy 0 }]] / [llength $anchors]}] \
                  [expr {[tcl::mathop::+ {*}[lmap xy $anchors { lindex $xy 1 }]] / [llength $anchors]}]]
  foreach inst $cells {
    dict set places $inst $start
  }
  for {set round 0} {$round < 30} {incr round} {
    set next {}
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach item [dict get $neighbours $inst] {
        lassign [expr {[lindex $item 0] eq "cell" ? [dict get $places [lindex $item 1]] : [lrange $item 1 2]}] x y
        lappend xs $x
        lappend ys $y
      }
      dict set next $inst [expr {[llength $xs] ? [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] : [dict get $places $inst]}]
    }
    set places $next
  }
  dict for {inst place} $places {
    set master [$inst getMaster]
    $inst setLocation [expr {round([lindex $place 0] - [$master getWidth] / 2.0)}] \
      [expr {round([lindex $place 1] - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Clock and scan enable of the new flops
# The leaves of the start's trees are full (20 to 24 flops of 24), so the new flops of
# each clock get leaf buffers of their own, in groups of at most a cluster, each beside
# its flops and driven from the net that drives the nearest leaf buffer of the clock's
# ungated tree, so that it stands at a leaf's depth. The scan enable comes from the
# nearest flop's enable net, which is a leaf of the enable's buffer tree.
proc clock_leaf_buffers {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} {
          continue
        }
        lappend nets $out
        foreach load [$out getITerms] {
          if {[regexp {^SDF} [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
            lappend found $inst
            break
          }
        }
      }
    }
  }
  return $found
}

proc split_by_place {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 $half-1] $limit] [split_by_place [lrange $sorted $half end] $limit]]
}

proc nearest_inst {place insts} {
  set best NULL
  set best_distance inf
  foreach inst $insts {
    set d [distance $place [centre $inst]]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

proc connect_new_flops {cluster {enable_limit 4}} {
  set block [ord::get_db_block]
  set by_clock {}
  dict for {name clock} $::new_flops {
    lassign $clock pin kind source
    if {$kind ne "port"} {
      error "patch: new flop $name is clocked from $kind $source, and only a clock port's own tree serves"
    }
    set flop [$block findInst $name]
    dict lappend by_clock $source [list $flop {*}[centre $flop]]
  }

  dict for {source flops} $by_clock {
    set leaves [clock_leaf_buffers [[$block findBTerm $source] getNet]]
    if {![llength $leaves]} {
      error "patch: $source has no leaf buffer"
    }
    set group 0
    foreach members [split_by_place $flops $cluster] {
      set xs [lmap member $members { lindex $member 1 }]
      set ys [lmap member $members { lindex $member 2 }]
      set place [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      set sibling [nearest_inst $place $leaves]
      set name eco_${source}_leaf_[incr group]
      set buffer [patch_inst [[$sibling getMaster] getName] $name]
      patch_connect [$buffer findITerm A] [[$sibling findITerm A] getNet]
      set net [patch_net ${name}_net]
      $net setSigType CLOCK
      patch_connect [$buffer findITerm Y] $net
      foreach member $members {
        patch_connect [[lindex $member 0] findITerm CLK] $net
      }
      set master [$buffer getMaster]
      $buffer setLocation [expr {round([lindex $place 0] - [$master getWidth] / 2.0)}] \
        [expr {round([lindex $place 1] - [$master getHeight] / 2.0)}]
      $buffer setPlacementStatus PLACED
      puts [format "patch: %s drives %d new flops, beside %s" $name [llength $members] [$sibling getName]]
    }
  }

  set enable_nets {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]] && ![dict exists $::new_flops [$inst getName]]} {
      set net [[$inst findITerm SE] getNet]
      if {$net ne "NULL" && [string match ${::scan_enable}* [$net getName]]} {
        lappend enable_nets $net
      }
    }
  }
  set enable_nets [lsort -unique $enable_nets]
  set added {}
  dict for {name clock} $::new_flops {
    set flop [$block findInst $name]
    set place [centre $flop]
    set best NULL
    set best_distance inf
    foreach net $enable_nets {
      if {[dict exists $added $net] && [dict get $added $net] >= $enable_limit} {
        continue
      }
      set driver [driver_of $net]
      set d [distance $place [centre $driver]]
      if {$d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
    if {$best eq "NULL"} {
      error "patch: no scan enable net is left for $name"
    }
    patch_connect [$flop findITerm SE] $best
    dict incr added $best
  }
}

# Restitch
# Each new flop goes into its clock's chain in front of the nearest flop of that chain,
# so a chain keeps its last flop, which is never a synchronizer's first stage. Every
# SDFH inverts the shifted bit once, so the chain's inversion follows its new length.
proc read_chains {path} {
  set channel [open $path]
  set chains {}
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*\{"index": (\d+), "clock": "([^"]+)", "length": (\d+), "flops": \[(.*)\]\},?\s*$} $line \
        -> index clock length body]} {
      continue
    }
    set flops [lmap {all name} [regexp -all -inline {"((?:[^"\\]|\\.)*)"} $body] {
      string map {\\\\ \\} $name
    }]
    if {[llength $flops] != $length} {
      error "patch: chain $index of $path lists [llength $flops] flops, not $length"
    }
    dict set chains $index [list $clock $flops]
  }
  close $channel
  if {![dict size $chains]} {
    error "patch: no chain in $path"
  }
  return $chains
}

proc restitch {chains} {
  set block [ord::get_db_block]
  dict for {name clock} $::new_flops {
    set flop [$block findInst $name]
    set source [lindex $clock 2]
    set place [centre $flop]
    set best ""
    set best_distance inf
    dict for {index chain} $chains {
      lassign $chain chain_clock flops
      if {$chain_clock ne $source} {
        continue
      }
      foreach member $flops {
        set d [distance $place [centre [$block findInst $member]]]
        if {$d < $best_distance} {
          set best [list $index $member]
          set best_distance $d
        }
      }
    }
    if {$best eq ""} {
      error "patch: no chain on $source for $name"
    }
    lassign $best index member
    set next [[$block findInst $member] findITerm SI]
    set previous [$next getNet]
    patch_connect [$flop findITerm SI] $previous
    patch_connect $next [output_iterm_net [$flop findITerm QN] [$flop getName]_qn]
    lassign [dict get $chains $index] chain_clock flops
    set at [lsearch -exact $flops $member]
    dict set chains $index [list $chain_clock [linsert $flops $at $name]]
    puts [format "patch: %s in chain %d in front of %s, %.1f um away" $name $index $member [microns $best_distance]]
  }
  return $chains
}

proc write_chains {chains path} {
  set file [open $path w]
  puts $file "\{"
  puts $file "  \"level\": \"$::level\","
  puts $file "  \"inverting\": true,"
  puts $file "  \"chains\": \["
  set entries {}
  dict for {index chain} [lsort -integer -stride 2 $chains] {
    lassign $chain clock order
    set names [lmap name $order { format "\"%s\"" [string map {\\ \\\\} $name] }]
    lappend entries [format "    {\"index\": %d, \"clock\": \"%s\", \"length\": %d, \"flops\": \[%s\]}" \
      $index $clock [llength $order] [join $names ", "]]
  }
  puts $file [join $entries ",\n"]
  puts $file "  \]"
  puts $file "\}"
  close $file
}

# Clock pin trim
# The partition's port registers sit the view's latency behind its clock pin. The last
# delay buffer at each pin takes the size that brings them nearest the mean latency of
# the top's own registers on the same clock, at the slow corner, and one more buffer of
# the size that suits is kept only if it comes nearer still. The timer's arrival at the
# pin leaves out the view's insertion delay, so the buffer's output is read.
proc partition_latency {inst inside} {
  set driver [driver_of [[$inst findITerm $::partition_clock_pin] getNet]]
  return [expr {$inside + [clock_pin_arrival [get_pins [$driver getName]/Y] slow]}]
}

# Room from a cell's origin to the next cell, blockage or row end on its right. A buffer
# of the start is resized only within it, so that it keeps its place. New cells do not
# count, since they are placed later.
proc room_right {inst skip} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set limit inf
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] <= [$box yMin] && [$row_box yMax] >= [$box yMax]
        && [$row_box xMin] <= [$box xMin] && [$row_box xMax] > [$box xMin]} {
      set limit [expr {min($limit, [$row_box xMax])}]
    }
  }
  set obstacles [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? "NULL" : [$blockage getBBox]} }]
  foreach other [$block getInsts] {
    if {$other ne $inst && ![dict exists $skip $other] && ![string match FILLER* [[$other getMaster] getName]]} {
      lappend obstacles [$other getBBox]
    }
  }
  foreach other $obstacles {
    if {$other ne "NULL" && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] && [$other xMax] > [$box xMin]} {
      set limit [expr {min($limit, max([$other xMin], [$box xMin]))}]
    }
  }
  return [expr {$limit - [$box xMin]}]
}

# Of the sizes whose width is at most room, the one that brings the port registers
# nearest the target; also the size that would come nearer still but is too wide.
proc best_size {buffer inst inside target masters room} {
  set best [[$buffer getMaster] getName]
  set best_gap [expr {abs([partition_latency $inst $inside] - $target)}]
  set wider ""
  foreach master $masters {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    set gap [expr {abs([partition_latency $inst $inside] - $target)}]
    if {[[$buffer getMaster] getWidth] > $room} {
      if {$wider eq "" || $gap < [lindex $wider 1]} {
        set wider [list $master $gap]
      }
    } elseif {$gap < $best_gap - 1e-6} {
      set best $master
      set best_gap $gap
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  if {$wider ne "" && [lindex $wider 1] >= $best_gap} {
    set wider ""
  }
  return [list $best $wider]
}

proc trim_partition_clocks {latency_file masters} {
  set channel [open $latency_file]
  set inside [lindex [read $channel] 1]
  close $channel
  set target [mean_clock_arrival $::partition_clock slow]
  set skip {}
  foreach inst $::patch_cells {
    dict set skip $inst 1
  }
  set trims {}
  foreach inst [instances_of $::partition] {
    set pin_name [$inst getName]/$::partition_clock_pin
    set pin_iterm [$inst findITerm $::partition_clock_pin]
    set before [partition_latency $inst $inside]
    set last [driver_of [$pin_iterm getNet]]
    set sizes {}
    set resized ""
    set note ""
    if {[string match [regsub -all {\W+} $pin_name _]_delay_* [$last getName]]} {
      set old_master [[$last getMaster] getName]
      set room [room_right $last $skip]
      lassign [best_size $last $inst $inside $target $masters $room] size wider
      lappend sizes $size
      if {$size ne $old_master} {
        set resized [$last getName]
      }
      if {$wider ne ""} {
        set note [format ", %s would come to %.1f ps of it but is wider than the %.3f um free beside" \
          [lindex $wider 0] [lindex $wider 1] [microns $room]]
      }
    }

    # One more buffer, beside the last, placed later with the new cells
    set gap [expr {abs([partition_latency $inst $inside] - $target)}]
    set name eco_[regsub -all {\W+} $pin_name _]_delay
    lassign [$last getLocation] x y
    insert_buffer -buffer_cell [lindex $masters 0] -load_pins [list $pin_name] \
      -buffer_name $name -net_name ${name}_net -location [list [microns $x] [microns $y]]
    set added [driver_of [$pin_iterm getNet]]
    set size [lindex [best_size $added $inst $inside $target $masters inf] 0]
    if {abs([partition_latency $inst $inside] - $target) < $gap - 1e-6} {
      lappend sizes $size
      lappend ::patch_cells $added
      patch_touch [$pin_iterm getNet]
      patch_touch [[$added findITerm A] getNet]
    } else {
      set net [$pin_iterm getNet]
      set input [[$added findITerm A] getNet]
      $pin_iterm disconnect
      $pin_iterm connect $input
      odb::dbInst_destroy $added
      odb::dbNet_destroy $net
      patch_touch $input
      set added ""
    }
    if {$resized ne ""} {
      foreach iterm [$last getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          patch_touch [$iterm getNet]
        }
      }
    }
    set after [partition_latency $inst $inside]
    puts [format "trim %s: %s, port registers at %.1f ps before and %.1f ps after, against %.1f ps%s" \
      $pin_name [expr {[llength $sizes] ? [join $sizes " + "] : "no delay buffer"}] $before $after $target $note]
    lappend trims [list $pin_name $before $after $target $resized [expr {$added eq "" ? "" : [$added getName]}]]
  }
  return $trims
}
