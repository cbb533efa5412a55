# Stand-alone constraints of one mode and corner for chip integration

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set output $::env(HANDOFF_OUT)
set spef $results/final.spef
if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
  set spef $::env(HANDOFF_SPEF)
}

# Design
# One corner a session, as sign-off times them, so that each reference pin is the one
# nearest that corner's own mean clock arrival. With several corners loaded, the pin fits
# none of them exactly and set_driving_cell is written with the first corner's library.
foreach lib [library_files $corner] {
  read_liberty $lib
}
read_db $results/final.odb

# Parasitics before the constraints, so that the mean arrival counts the clock wires
read_spef $spef

# Constraints
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Clock gates held open
# Stock OpenSTA turns off the clock arc of a gate whose SE is held at 1, which leaves its
# registers untimed in a reader's session. A port whose case analysis does so is held on
# the pins beyond its buffers instead, with the gates' SE pins at 0, where a gate keeps
# its arc and the same enable check tables. No other pin may change value.

# Logic value of every pin
proc pin_values {} {
  set values {}
  foreach pin [get_pins */*] {
    dict set values $pin [sta::pin_sim_logic_value $pin]
  }
  return $values
}

# Pins of a port's buffers and inverters, and the pins that they drive
proc buffer_tree {port} {
  set tree {}
  set ends {}
  set nets [get_nets -quiet [get_full_name $port]]
  if {$nets eq ""} {
    error "handoff_sdc: no net named as port [get_full_name $port]"
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        error "handoff_sdc: [get_full_name $port] reaches an output port through [get_full_name $net]"
      }
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
          foreach inst_pin [get_pins -of_objects $inst] {
            dict set tree $inst_pin 1
          }
          lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        } else {
          lappend ends $pin
        }
      }
    }
    set nets $next
  }
  return [list $tree $ends]
}

# Test enables held at 1
set held_tests {}
foreach gate [get_cells -quiet -filter "is_clock_gate == 1" *] {
  set name [get_full_name $gate]
  set enable [get_pins -quiet $name/ENA]
  set test [get_pins -quiet $name/SE]
  if {$enable eq "" || $test eq ""} {
    error "handoff_sdc: clock gate $name ([get_property $gate ref_name]) has no ENA or SE pin"
  }
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    error "handoff_sdc: the enable of clock gate $name is held at 1 in $mode, where OpenSTA turns off its clock arc"
  }
  if {[sta::pin_sim_logic_value $test] eq "1"} {
    if {[sta::pin_case_logic_value $test] ne "X"} {
      error "handoff_sdc: the SE of clock gate $name is held at 1 in $mode by case analysis on the pin itself"
    }
    dict set held_tests $test $name
  }
}

# Constants moved to the pins
set released {}
if {[dict size $held_tests]} {
  set before [pin_values]
  set moved {}
  set ports {}
  foreach port [get_ports -filter "direction == input" *] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value ni {0 1}} {
      continue
    }
    lassign [buffer_tree $port] tree ends
    set gate_ends 0
    foreach pin $ends {
      incr gate_ends [dict exists $held_tests $pin]
    }
    if {!$gate_ends} {
      continue
    }
    unset_case_analysis $port
    foreach pin $ends {
      set end_value [expr {[dict exists $held_tests $pin] ? 0 : [dict get $before $pin]}]
      if {$end_value ni {0 1}} {
        error "handoff_sdc: [get_full_name $pin] has no constant value from [get_full_name $port]"
      }
      set_case_analysis $end_value $pin
      dict set released [get_full_name $pin] [dict exists $held_tests $pin]
    }
    set moved [dict merge $moved $tree]
    dict set ports [get_full_name $port] [list $value [llength $ends] $gate_ends]
  }

  # Checks
  dict for {test name} $held_tests {
    if {![dict exists $released [get_full_name $test]]} {
      error "handoff_sdc: the SE of clock gate $name is held at 1 in $mode, but not through a port's buffers"
    }
  }
  set changed {}
  dict for {pin value} [pin_values] {
    set expected [expr {[dict exists $held_tests $pin] ? 0 : [dict get $before $pin]}]
    if {![dict exists $moved $pin] && $value ne $expected} {
      lappend changed "[get_full_name $pin] $expected->$value"
    }
  }
  if {[llength $changed]} {
    error "handoff_sdc: [llength $changed] pins changed value when the case analysis moved, such as [join [lrange $changed 0 4] {, }]"
  }
  dict for {port counts} $ports {
    lassign $counts value ends gate_ends
    puts "handoff_sdc: $port held at $value on $ends pins, of which $gate_ends clock gate SE pins at 0"
  }
}

# Write
file mkdir [file dirname $output]
write_sdc -digits 6 $output.body
set channel [open $output.body]
set text [read $channel]
close $channel
file delete $output.body

# Derates
# The derates of the source name cell and net delays, and write_sdc folds them into
# one line without either flag. They are written apart again, so that no reader
# takes the short form for one that also derates the setup and hold checks.
set lines {}
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {^set_timing_derate (-early|-late) (\S+)$} $line -> side factor]} {
    lappend lines "set_timing_derate $side -cell_delay $factor" "set_timing_derate $side -net_delay $factor"
  } else {
    lappend lines $line
  }
}

# Propagated clocks
# The views are after the tree, so a clock that write_sdc leaves ideal is set propagated.
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[lsearch -exact $lines "set_propagated_clock \[get_clocks {$name}\]"] < 0} {
    lappend lines "set_propagated_clock \[get_clocks {$name}\]"
  }
}

# Case analysis moved off the ports
# The gates' lines come first, under a comment that says why they differ from the source.
if {[dict size $released]} {
  set kept {}
  set gate_lines {}
  set end_lines {}
  set at -1
  foreach line $lines {
    if {[regexp {^set_case_analysis [01] \[get_pins \{([^\}]*)\}\]$} $line -> pin] && [dict exists $released $pin]} {
      if {$at < 0} {
        set at [llength $kept]
      }
      if {[dict get $released $pin]} {
        lappend gate_lines $line
      } else {
        lappend end_lines $line
      }
    } else {
      lappend kept $line
    }
  }
  if {[llength $gate_lines] + [llength $end_lines] != [dict size $released]} {
    error "handoff_sdc: write_sdc gave [expr {[llength $gate_lines] + [llength $end_lines]}] of [dict size $released] moved case analysis lines"
  }
  set notes {"# Clock gates held open"}
  dict for {port counts} $ports {
    lassign $counts value ends gate_ends
    lappend notes "# $port is held at $value on the [expr {$ends - $gate_ends}] pins that it drives through buffers, not on the port," \
      "# and the SE pins of the $gate_ends clock gates that it reaches are held at 0."
  }
  lappend notes \
    "# A stock OpenSTA passes no rising edge through a gate whose SE is held at 1, which would" \
    "# leave the registers behind it untimed. With SE at 0 the gate keeps its clock arc, its" \
    "# enable checks have the same tables and its SE checks stay off, so the rising edges are" \
    "# timed as with SE at 1. Every other pin keeps its value, and the held ports need no input" \
    "# delay because nothing that they reach is timed."
  set lines [concat [lrange $kept 0 [expr {$at - 1}]] $notes $gate_lines $end_lines [lrange $kept $at end]]
}

# Reference pins
# Every port budget counts from a register's clock pin. Without one, a port delay counts
# from the clock's edge at its source, and the tree's latency shifts the budget unseen.
set commands [regsub -all {\\\n\s*} [join $lines \n] { }]
set bare [regexp -all -line {^set_(input|output)_delay (?!.*-reference_pin )} $commands]
if {$bare} {
  error "handoff_sdc: $bare port delays in $output have no reference pin; is the clock tree built?"
}
set references {}
foreach {match clock pin} [regexp -all -inline -line -- {-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]*)\}\]} $commands] {
  dict set references $clock $pin 1
}
dict for {clock pins} $references {
  puts "handoff_sdc: $clock counts from [join [dict keys $pins] {, }]"
}

# Units
# The numbers are in the libraries' units, which write_sdc does not state.
set prefixes {1e-15 f 1e-12 p 1e-9 n 1e-6 u 1e-3 m 1.0 {}}
set units {}
foreach {quantity symbol} {time s capacitance F} {
  set scale [sta::unit_scale $quantity]
  set unit ""
  foreach {value prefix} $prefixes {
    if {abs($scale / $value - 1.0) < 1e-6} {
      set unit $prefix$symbol
    }
  }
  if {$unit eq ""} {
    error "handoff_sdc: no SDC unit for a $quantity scale of $scale"
  }
  lappend units -$quantity $unit
}

# Header and units
set channel [open $output.tmp w]
puts $channel "# Generated by flow/handoff_sdc.tcl from $sdc, mode $mode, at the $corner corner with $spef; do not edit."
puts $channel "set_units $units"
puts $channel [join $lines \n]
close $channel
file rename -force $output.tmp $output
puts "handoff_sdc: wrote $output"
