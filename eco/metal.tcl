# Release 1.3's metal-only change of the top: the patch gates on spare cells already
# placed, by rewiring alone, on release 1.2's routed database

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow setup.tcl]
source $flow_dir/$level.route.tcl
source $eco_dir/spares.tcl
source $eco_dir/patch.tcl
source $eco_dir/patch_gates.tcl
set started [clock seconds]

# Changed registers
# The new synthesis against the start's; the patch must end on exactly these.
set options [concat {*}[lmap lib [library_files slow] { list --liberty $lib }]]
set records [lmap netlist [list $::env(ECO_START_NETLIST) $::env(ECO_NETLIST)] {
  file join [file dirname $netlist] synth_registers.tsv
}]
if {[file exists [lindex $records 0]] && [file exists [lindex $records 1]]} {
  lappend options --old-record [lindex $records 0] --new-record [lindex $records 1]
}
exec [auto_execok python3] $eco_dir/cones.py --old $::env(ECO_START_NETLIST) --new $::env(ECO_NETLIST) \
  {*}$options --expect $eco_dir/changed_registers.txt \
  --out $results/m1_cones.tcl --list $results/reports/m1_changed_registers.txt >@ stdout 2>@ stderr
set channel [open $results/reports/m1_changed_registers.txt]
set changed {}
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+?)(\$_[A-Z0-9_]+_)?\s+(changed|new)\s} $line -> name]} {
    lappend changed $name
  }
}
set changed [lsort $changed]
close $channel
set ended [lsort [dict keys $patch_ends]]
if {$changed ne $ended} {
  error "metal: the patch ends on {$ended}, synthesis changed {$changed}"
}

# Start
read_corner_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_timing_setup $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source_tool_hook
foreach corner $repair_corners {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set block [ord::get_db_block]
set start [placement_snapshot]

# Leaves
set eco_top_level [[[ord::get_db_tech] findLayer [lindex [split $::env(ROUTE_LAYERS) -] 1]] getRoutingLevel]
proc register_inst {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set bare [string map {\\ {}} [$inst getName]]
    if {$bare eq $name || [string first "$name\$" $bare] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal: [llength $found] cells for register $name"
  }
  return [lindex $found 0]
}

proc leaf_net {leaf} {
  lassign [split $leaf :] kind name
  set pin [dict get {qn QN q QN d D} $kind]
  set net [[[register_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal: $leaf has no net"
  }
  return $net
}

# A leaf is tapped where its wire can be routed again below M5: on the register's own
# net, or on a net that buffers of it drive, the one fewest cells from the register
# first and then the nearest, so that the tap does not come late off a repair string.
proc wire_top_level {net} {
  set wire [$net getWire]
  set top 0
  if {$wire eq "NULL"} {
    return $top
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
    } else {
      set layer [$shape getTechLayer]
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}

# Nets that the cells of the given pattern drive from a net, with their depth: {net depth ...}
proc driven_nets {net pattern depth} {
  set nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp $pattern [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet] $depth
        }
      }
    }
  }
  return $nets
}

proc buffered_nets {net {depth 0}} {
  set nets [list $net $depth]
  if {$depth < 8} {
    foreach {output level} [driven_nets $net {^(BUF|HB)} [expr {$depth + 1}]] {
      lappend nets {*}[buffered_nets $output $level]
    }
  }
  return $nets
}

# A register's true value: an inverter's output on its QN net or on a buffer of it
proc inverted_nets {net} {
  set nets {}
  foreach {source depth} [buffered_nets $net] {
    foreach {output level} [driven_nets $source {^INV} [expr {$depth + 1}]] {
      lappend nets {*}[buffered_nets $output $level]
    }
  }
  return $nets
}

proc tap_candidates {leaf} {
  set net [leaf_net $leaf]
  switch -glob -- $leaf {
    qn:* { return [buffered_nets $net] }
    q:* { return [inverted_nets $net] }
    default { return [list $net 0] }
  }
}

proc tap_net {leaf place} {
  set best ""
  foreach {candidate depth} [tap_candidates $leaf] {
    if {[wire_top_level $candidate] > $::eco_top_level} {
      continue
    }
    lassign [driver_place $candidate] x y
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$best eq "" || $depth < $best_depth || ($depth == $best_depth && $distance < $best_distance)} {
      set best $candidate
      set best_depth $depth
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal: every net of $leaf has wires above routing level $::eco_top_level"
  }
  return $best
}

proc place_of {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [place_of $iterm]
    }
  }
  error "metal: net [$net getName] has no driver"
}

# Free spares
# A spare is free while every input is on its group's tie net.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind]} {
    continue
  }
  if {$kind in {tiehi tielo}} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne "spare_${group}_tie"} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $kind $inst
  }
}
puts "free spares: [join [lmap {kind insts} $free { string cat $kind " " [llength $insts] }] {, }]"

# Places to aim at
# A gate aims at the mean place of what it connects to: leaf drivers, the D pins it
# drives, and the gates next to it, which settle over a few rounds.
set aim {}
set fixed {}
foreach {gate kind inputs} $patch_gates {
  set points {}
  foreach input $inputs {
    if {[string match *:* $input]} {
      lappend points [driver_place [leaf_net $input]]
    }
  }
  dict for {register end} $patch_ends {
    if {$end eq $gate} {
      lappend points [place_of [[register_inst $register] findITerm D]]
    }
  }
  dict set fixed $gate $points
}
proc mean_place {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set all_points [concat {*}[dict values $fixed]]
foreach {gate kind inputs} $patch_gates {
  set points [dict get $fixed $gate]
  dict set aim $gate [mean_place [expr {[llength $points] ? $points : $all_points}]]
}
dict for {gate target} $patch_pinned {
  if {[string match *:* $target]} {
    dict set aim $gate [driver_place [leaf_net $target]]
  } else {
    dict set aim $gate [place_of [[register_inst $target] findITerm D]]
  }
}
for {set round 0} {$round < 8} {incr round} {
  set next {}
  foreach {gate kind inputs} $patch_gates {
    if {[dict exists $patch_pinned $gate]} {
      dict set next $gate [dict get $aim $gate]
      continue
    }
    set points [dict get $fixed $gate]
    foreach input $inputs {
      if {![string match *:* $input]} {
        lappend points [dict get $aim $input]
      }
    }
    foreach {other other_kind other_inputs} $patch_gates {
      if {$gate in $other_inputs} {
        lappend points [dict get $aim $other]
      }
    }
    dict set next $gate [mean_place $points]
  }
  set aim $next
}

proc spare_distance {inst place} {
  lassign [$inst getLocation] ix iy
  lassign $place x y
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

proc slack_at {pin side} {
  set path [lindex [find_timing_paths -to $pin -path_delay [expr {$side eq "setup" ? "max" : "min"}]] 0]
  if {$path eq ""} {
    error "metal: no timed path to [get_full_name $pin]"
  }
  return [expr {[$path slack] * 1e12}]
}

proc d_pin {register} {
  get_pins -of_objects [get_cells [[register_inst $register] getName]] -filter "name == D"
}

# Start slack of the changed registers
set start_slack {}
dict for {register gate} $patch_ends {
  dict set start_slack $register [list [slack_at [d_pin $register] setup] [slack_at [d_pin $register] hold]]
}

# Spares that can serve each kind of gate, with the gate's input on each spare pin. A
# 2-input NAND or NOR can be an AOI22 or OAI22 with its inputs doubled, and an inverter
# a NAND or NOR with both pins on its input. Such a stand-in counts 20 um farther, so
# that a spare of the gate's own kind nearby comes first, and pinned gates take none.
set spare_pins {nand2 {A B} nor2 {A B} inv {A} buf {A} ao22 {A1 A2 B1 B2} aoi22 {A1 A2 B1 B2} oai22 {A1 A2 B1 B2}}
set stand_ins {
  nand2 {nand2 {0 1} aoi22 {0 1 0 1} oai22 {0 0 1 1}}
  nor2 {nor2 {0 1} aoi22 {0 0 1 1} oai22 {0 1 0 1}}
  inv {inv {0} nand2 {0 0} nor2 {0 0}}
  buf {buf {0}}
  ao22 {ao22 {0 1 2 3}}
  aoi22 {aoi22 {0 1 2 3}}
  oai22 {oai22 {0 1 2 3}}
}
set stand_in_penalty [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]

proc take_spare {gate kind} {
  set best ""
  foreach {spare_kind order} [dict get $::stand_ins $kind] {
    if {![dict exists $::free $spare_kind] || ($spare_kind ne $kind && [dict exists $::patch_pinned $gate])} {
      continue
    }
    foreach inst [dict get $::free $spare_kind] {
      set cost [expr {[spare_distance $inst [dict get $::aim $gate]] + ($spare_kind eq $kind ? 0 : $::stand_in_penalty)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $inst $spare_kind $order]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "metal: no free spare for $gate ($kind)"
  }
  lassign $best inst spare_kind
  dict set ::free $spare_kind [lsearch -all -inline -not -exact [dict get $::free $spare_kind] $inst]
  dict set ::mapped $gate $best
}

# Spare of each gate
# Pinned gates choose first, those of the register with the least setup slack at the
# start first; then the others, gates of the scarcest kinds first. Each takes the free
# spare nearest its aim.
set mapped {}
# A gate pinned to a register that feeds another such gate takes a spare nearest the one
# that it feeds, which therefore chooses first.
proc gate_kind {gate} {
  return [lindex $::patch_gates [expr {[lsearch -exact $::patch_gates $gate] + 1}]]
}
proc feeds {gate} {
  set loads {}
  foreach {other kind inputs} $::patch_gates {
    if {$gate in $inputs} {
      lappend loads $other
    }
  }
  return $loads
}
set pinned_order [lsort -real -index 1 [lmap {gate target} $patch_pinned {
  set slack [expr {[dict exists $start_slack $target] ? [lindex [dict get $start_slack $target] 0] : 1e6}]
  list $gate [expr {$slack + ([llength [feeds $gate]] && [lindex [feeds $gate] 0] in [dict keys $patch_pinned] ? 0.5 : 0)}]
}]]
foreach item $pinned_order {
  set gate [lindex $item 0]
  foreach load [feeds $gate] {
    if {[dict exists $mapped $load] && ![string match *:* [dict get $patch_pinned $gate]]} {
      dict set aim $gate [[lindex [dict get $mapped $load] 0] getLocation]
    }
  }
  take_spare $gate [gate_kind $gate]
}
set order [lsort -command {apply {{a b} {
  expr {[llength [dict get $::free [lindex $a 1]]] - [llength [dict get $::free [lindex $b 1]]]}
}}} [lmap {gate kind inputs} $patch_gates { list $gate $kind }]]
foreach item $order {
  lassign $item gate kind
  if {![dict exists $mapped $gate]} {
    take_spare $gate $kind
  }
}

# Rewiring
# A spare and its tie net stay dont_touch until the spare is used. Each gate's output
# gets a net of its own; inputs leave the tie net for their signals; each changed
# register's D pin leaves its old net for its gate's output.
set gate_nets {}
foreach {gate kind inputs} $patch_gates {
  set inst [lindex [dict get $mapped $gate] 0]
  $inst setDoNotTouch 0
  [[ord::get_db_block] findNet [regsub {^(spare_\d+)_.*} [$inst getName] {\1_tie}]] setDoNotTouch 0
  set net [patch_net eco13_$gate]
  patch_connect [$inst findITerm Y] $net
  dict set gate_nets $gate $net
}
foreach {gate kind inputs} $patch_gates {
  lassign [dict get $mapped $gate] inst spare_kind order
  if {[llength $inputs] != [llength [lsort -unique $order]]} {
    error "metal: $gate ($kind) has [llength $inputs] inputs"
  }
  foreach pin [dict get $spare_pins $spare_kind] index $order {
    set input [lindex $inputs $index]
    set net [expr {[string match *:* $input] ? [tap_net $input [$inst getLocation]] : [dict get $gate_nets $input]}]
    patch_connect [$inst findITerm $pin] $net
  }
}
dict for {register gate} $patch_ends {
  patch_connect [[register_inst $register] findITerm D] [dict get $gate_nets $gate]
}

# Every pin of a used spare is off its tie net
dict for {gate choice} $mapped {
  set inst [lindex $choice 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [string match spare_*_tie [$net getName]])} {
      error "metal: [$inst getName]/[[$iterm getMTerm] getName] is still tied"
    }
  }
}

# Nothing placed changed
set changes [placement_changes $start]
foreach kind {added removed resized moved} {
  if {[llength [dict get $changes $kind]]} {
    error "metal: cells $kind: [dict get $changes $kind]"
  }
}

# Wires of the touched nets go; the routing session gives them new ones. A touched net
# with wire above the routing layers would change those masks.
set touched [lsort [dict keys $patch_nets]]
foreach name $touched {
  if {[wire_top_level [$block findNet $name]] > $eco_top_level} {
    error "metal: touched net $name has wire above routing level $eco_top_level"
  }
}
set destroyed [destroy_wires [lmap name $touched { $block findNet $name }]]
write_def $results/m1_patched.def
set channel [open $results/m1_nets.txt w]
puts $channel [join $touched \n]
close $channel

# Record of the spares used
set lines [list "start: $::env(ECO_START)" "changed registers: [llength $changed], their slack at the start:" \
  "gates: [expr {[llength $patch_gates] / 3}], nets touched: [llength $touched], wires destroyed: $destroyed"]
lappend lines [format "%-20s %10s %10s" register setup_ps hold_ps]
dict for {register slack} $start_slack {
  lappend lines [format "%-20s %10.1f %10.1f" $register {*}$slack]
}
lappend lines "" [format "%-14s %-6s %-22s %-6s %10s %10s %8s" gate kind spare group x_um y_um aim_um]
foreach {gate kind inputs} $patch_gates {
  set inst [lindex [dict get $mapped $gate] 0]
  regexp {^spare_(\d+)_} [$inst getName] -> group
  lassign [$inst getLocation] ix iy
  lassign [dict get $aim $gate] x y
  lappend lines [format "%-14s %-6s %-22s %-6s %10.3f %10.3f %8.1f" $gate $kind [$inst getName] $group \
    [microns $ix] [microns $iy] [microns [expr {abs($ix - $x) + abs($iy - $y)}]]]
}
set channel [open $results/reports/m1_spares.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "patch: [format %.1f [expr {([clock seconds] - $started) / 60.0}]] min"
