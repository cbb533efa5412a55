# Flat timing of the top with its partitions and their parasitics, one corner and mode a session

set corner $::env(FLAT_CORNER)
set sdc $::env(FLAT_SDC)
set report_file $::env(FLAT_REPORT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set top tr_top
set partition tr_reader
set label "flat_timing [file rootname [file tail $sdc]] $corner"

# Inputs
# A missing view fails the check. Timing without it would pass on estimates.
set missing {}
foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef $sdc] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "$label: FAIL, missing input: [join $missing {, }]"
  exit 1
}

# Design
source [file join [file dirname [file normalize [info script]]] .. flow platform.tcl]
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design $top

# Parasitics
set copies [lsort [lmap cell [get_cells -filter "ref_name == $partition"] { get_full_name $cell }]]
if {![llength $copies]} {
  puts "$label: FAIL, the top netlist has no partition instance"
  exit 1
}
proc read_parasitics {spef args} {
  if {[catch {read_spef {*}$args $spef} message]} {
    puts "$::label: FAIL, $spef $args does not fit the netlist: $message"
    exit 1
  }
}
foreach copy $copies {
  read_parasitics $partition_spef -path $copy
}
read_parasitics $top_spef

# Constraints
# The port budgets in the SDC count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set report [open $report_file w]
puts $report "corner $corner"
puts $report "sdc $sdc"
puts $report "partitions [join $copies { }]"

# Annotation
# Drivers without parasitics are held against the loads they drive, because unused
# macro and adder outputs have no net in any SPEF.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $text "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Found *" $pin]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    if {[incr unannotated] <= 20} {
      puts $report "unannotated $pin"
    }
  }
}
puts $report "unannotated_loaded $unannotated"

# Slack
array set slack {setup none hold none}
array set tns {setup none hold none}
foreach {kind check} {setup max hold min} {
  with_output_to_variable text [list report_worst_slack -$check -digits 2]
  regexp {worst slack \S+ (\S+)} $text -> slack($kind)
  with_output_to_variable text [list report_tns -$check -digits 2]
  regexp {tns \S+ (\S+)} $text -> tns($kind)
  puts $report "${kind}_slack $slack($kind)"
  puts $report "${kind}_tns $tns($kind)"
}

# Port registers
# Clock arrival at every register that a functional port reaches, early and late.
set registers {}
foreach port [get_ports -filter "direction == input"] {
  if {[regexp {^(clk_|rst_|scan_)} [get_full_name $port]]} {
    continue
  }
  foreach pin [get_fanout -from $port -flat -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]] && [get_name $pin] eq "D"} {
      dict set registers [get_full_name $cell] 1
    }
  }
}
foreach port [get_ports -filter "direction == output"] {
  if {[regexp {^scan_} [get_full_name $port]]} {
    continue
  }
  foreach pin [get_fanin -to $port -flat -startpoints_only] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      dict set registers [get_full_name $cell] 1
    }
  }
}
foreach register [lsort [dict keys $registers]] {
  set clock_pin [get_pins -quiet $register/CLK]
  if {$clock_pin eq ""} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 2 $clock_pin]
  if {[regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
    puts $report "clock_arrival $clock $register $early $late"
  }
}
puts $report "port_registers [dict size $registers]"
close $report
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 2 >> $report_file
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 2 >> $report_file

# Verdict
set failures {}
if {$unannotated} {
  lappend failures "$unannotated loaded drivers without parasitics"
}
foreach kind {setup hold} {
  if {![info exists slack($kind)] || ![string is double -strict $slack($kind)]} {
    lappend failures "no $kind slack"
  } elseif {$slack($kind) < 0} {
    lappend failures "$kind slack $slack($kind) ps"
  }
}
puts "$label: [llength $copies] partitions, setup $slack(setup) ps (TNS $tns(setup)), hold $slack(hold) ps (TNS $tns(hold))"
if {[llength $failures]} {
  puts "$label: FAIL, [join $failures {; }]"
  exit 1
}
puts "$label: PASS"
