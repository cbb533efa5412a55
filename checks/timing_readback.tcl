# Read-back of one stand-alone SDC in a fresh timer session, with the hand-off netlist and SPEF

set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
set sdc $::env(READBACK_SDC)
set netlist $::env(READBACK_NETLIST)
set spef $::env(READBACK_SPEF)
set block_libs [expr {[info exists ::env(READBACK_BLOCK_LIBS)] ? $::env(READBACK_BLOCK_LIBS) : ""}]
set report_file $::env(READBACK_REPORT)

proc problem {text} {
  puts "timing_readback problem: $text"
}

# Every message of a step is a problem, unless it matches allowed.
proc quiet {step script {allowed {}}} {
  if {[catch {uplevel 1 [list with_output_to_variable ::step_text $script]} message]} {
    problem "$step: $message"
    return 0
  }
  set clean 1
  foreach line [split $::step_text \n] {
    set line [string trim $line]
    if {$line ne "" && ($allowed eq "" || ![regexp $allowed $line])} {
      problem "$step: $line"
      set clean 0
    }
  }
  return $clean
}

# Inputs
set missing {}
foreach file [concat [list $sdc $netlist $spef] $block_libs] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  problem "missing input: [join $missing {, }]"
  exit 1
}

# Libraries of the corner: the kit's three Vt, the SRAM and, at the top, the partition's view
# The kit's own Liberty warnings are no concern of this check, so they are left on the log.
source [file join [file dirname [file normalize [info script]]] .. flow platform.tcl]
foreach lib [concat [corner_libs $corner] $block_libs] {
  if {[catch {read_liberty $lib} message]} {
    problem "$lib: $message"
    exit 1
  }
}

# Netlist
# Tap cells have no timing view and no pins in the netlist, so they link as empty boxes.
# Any other box would cut paths out of the timing.
if {![quiet "netlist" [list read_verilog $netlist]]} {
  exit 1
}
if {![quiet "link" [list link_design $level] {module \S+ not found\. Creating black box}]} {
  exit 1
}
set masters {}
foreach inst [get_cells *] {
  dict incr masters [get_property $inst ref_name]
}
foreach master [dict keys $masters] {
  if {[get_lib_cells -quiet */$master] ne ""} {
    continue
  }
  foreach inst [get_cells -filter "ref_name == $master" *] {
    if {[llength [get_pins -quiet -of_objects $inst]]} {
      problem "[get_full_name $inst] ($master) has no Liberty view"
    }
  }
}

# Constraints, then parasitics
# The SPEF follows the SDC, since a load set after it is timed wrongly until it is read again.
quiet "constraints" [list read_sdc $sdc]
quiet "parasitics" [list read_spef $spef]

# Reference pins
# Each must be a register clock pin of the netlist.
set channel [open $sdc]
set text [read $channel]
close $channel
set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
foreach reference $references {
  regexp {\{([^\}]*)\}} $reference -> name
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    problem "reference pin $name is not in the netlist"
  } elseif {![get_property $pin is_register_clock]} {
    problem "reference pin $name is no register clock pin"
  }
}

# Annotation
# Drivers without parasitics count only where they drive a load; unused outputs of
# macros and adders have no net in the SPEF.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
if {$unannotated} {
  problem "$unannotated loaded drivers without parasitics"
}

# Unconstrained ports and endpoints
# The timer's setup check also lists the asynchronous reset ports and their first stages,
# which only set_max_delay bounds. An item counts as constrained when a path from or to
# it is timed.
# An input port without a delay also counts when every pin that it drives through buffers
# and inverters is constant. A test enable is held so on its pins, rather than on its port,
# where holding the port would stop the clock gates in a stock OpenSTA session.
proc held_ends {port} {
  set ends {}
  set nets [get_nets -quiet [get_full_name $port]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
          lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
          lappend ends $pin
        } else {
          return 0
        }
      }
    }
    set nets $next
  }
  return [llength $ends]
}

# A spare flop (a cell named spare_*) has its clock pin tied, so it has no clock. It
# counts when that pin is constant; any other unclocked register pin is a problem.
proc tied_spare {kind object} {
  if {![string match "unclocked register*" $kind] || $object eq ""
      || [get_pins -quiet [get_full_name $object]] eq ""} {
    return 0
  }
  set inst [get_cells -of_objects $object]
  return [expr {[string match spare_* [get_full_name $inst]]
                && [sta::pin_sim_logic_value $object] in {0 1}}]
}

with_output_to_variable text {check_setup -verbose}
set kind ""
set open {}
set spares 0
foreach line [split $text \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ ([^.]*)} $line -> kind]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set object [get_ports -quiet $name]
  if {$object eq ""} {
    set object [get_pins -quiet $name]
  }
  if {[tied_spare $kind $object]} {
    incr spares
    continue
  }
  set paths {}
  if {$object ne ""} {
    set side [expr {[string match *endpoint* $kind] ? "-to" : "-from"}]
    set paths [find_timing_paths $side $object -path_delay max]
  }
  if {![llength $paths] && $object ne "" && [string match "input port*missing set_input_delay" $kind]} {
    set ends [held_ends $object]
    if {$ends} {
      puts "timing_readback: $name needs no input delay, all $ends pins that it drives are constant"
      continue
    }
  }
  if {![llength $paths]} {
    dict lappend open $kind $name
  }
}
if {$spares} {
  puts "timing_readback: $spares spare flops with a tied clock pin, untimed"
}
dict for {kind names} $open {
  problem "[llength $names] $kind without a timed path, such as [join [lrange $names 0 4] {, }]"
}

# Slack
set channel [open $report_file w]
puts $channel "sdc $sdc\nnetlist $netlist\nspef $spef\ncorner $corner\n[join $references \n]"
close $channel
foreach {check side} {setup max hold min} {
  with_output_to_variable text [list report_worst_slack -$side -digits 4]
  if {[regexp {worst slack \S+ (\S+)} $text -> slack] && [string is double -strict $slack]} {
    puts "timing_readback $check $slack"
  } else {
    problem "no $check slack: [string trim $text]"
  }
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 4 >> $report_file
}
puts "timing_readback done"
