# Replay read path of the routed partition at the slow corner
# Two stages carry a replayed sample from the macros to the interpolators: the macro
# read into the read register, and the unpacker and live/replay select into the window.
# The second starts at every register of the replay unit, its control among them.

source [file join [file dirname [info script]] setup.tcl]
open_stage final.odb slow
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef $results/final.spef

set block [ord::get_db_block]
set macros [get_cells -hierarchical -filter "ref_name == $sram_master"]
set read_registers [get_cells -hierarchical u_replay.u_reader.*_q*]
set replay_cells [get_cells -hierarchical u_replay.*]
set window_registers [get_cells -hierarchical u_window.win_q*]

# Routed length of the nets along a path, in um
proc path_wire {path} {
  set length 0
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name [get_nets -of_objects $pin]]
    if {$name in $names} {
      continue
    }
    lappend names $name
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      set length [expr {$length + [microns [$wire getLength]]}]
    }
  }
  return $length
}

# Distance between a path's start and end instances, in um
proc path_span {path} {
  set ends {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    lappend ends [$inst getLocation]
  }
  lassign $ends start end
  return [microns [expr {abs([lindex $start 0] - [lindex $end 0]) + abs([lindex $start 1] - [lindex $end 1])}]]
}

set file [open $results/reports/replay_path.rpt w]
puts $file "# Replay read path of $level at the slow corner, from final.odb and final.spef"
puts $file [format "%-26s %9s %9s %9s  %s" stage "slack ps" "wire um" "span um" "start -> end"]
foreach {stage from to} [list \
  "macro to read register" [get_pins -of_objects $macros -filter "name == clk"] [get_pins -of_objects $read_registers -filter "name == D"] \
  "replay unit to window" [get_pins -of_objects $replay_cells -filter "name == CLK"] [get_pins -of_objects $window_registers -filter "name == D"]] {
  set path [lindex [find_timing_paths -from $from -to $to -path_delay max] 0]
  if {$path eq ""} {
    error "no path for $stage"
  }
  puts $file [format "%-26s %9.1f %9.1f %9.1f  %s -> %s" $stage [get_property $path slack] [path_wire $path] \
    [path_span $path] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $file ""
close $file

report_checks -from [get_pins -of_objects $macros -filter "name == clk"] -path_delay max \
  -format full_clock_expanded -fields {cap slew fanout} -digits 1 >> $results/reports/replay_path.rpt
puts [exec cat $results/reports/replay_path.rpt]
