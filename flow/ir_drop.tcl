# Static drop on the placed grid, at the typical corner with estimated power

source [file join [file dirname [info script]] setup.tcl]
open_stage 7_detail_place.odb typical
estimate_parasitics -placement
set block [ord::get_db_block]

# Power
# Cells take the default activity. Each SRAM takes the specification's figure on top of
# its Liberty power, as sign-off adds it, and at the top each reader takes the total of
# its own placed run.
set sram_watts [expr {$sram_power_mw * 1e-3}]
foreach inst [instances_of $sram_master] {
  set_pdnsim_inst_power -inst [$inst getName] -power $sram_watts
}
if {[info exists partition]} {
  set channel [open $::env(PARTITION_POWER)]
  set reader_watts [string trim [read $channel]]
  close $channel
  foreach inst [instances_of $partition] {
    set_pdnsim_inst_power -inst [$inst getName] -power $reader_watts
  }
}
report_power > $results/reports/power.rpt
set channel [open $results/reports/power.rpt]
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [read $channel] -> own_watts
close $channel
set srams [llength [instances_of $sram_master]]
set total [expr {$own_watts + $srams * $sram_watts}]
if {[info exists partition]} {
  set total [expr {$total + [llength [instances_of $partition]] * $reader_watts}]
}
if {$level eq $partition_name} {
  set channel [open $::env(PARTITION_POWER) w]
  puts $channel $total
  close $channel
}

# Sources
# The partition is fed over the whole of its M5 supply pins, the top at the feed point groups.
set report [open $results/reports/ir_drop.rpt w]
set typical_volts [dict get $corner_volts typical]
puts $report [format "power %.2f mW (own cells %.2f mW, %d SRAMs)" [expr {$total * 1e3}] \
  [expr {$own_watts * 1e3}] $srams]
foreach net_name {VDD VSS} {
  set options {}
  if {$level eq $partition_name} {
    lappend options -source_type FULL
  } else {
    set sources $results/reports/${net_name}_sources.txt
    set channel [open $sources w]
    set volts [expr {$net_name eq "VDD" ? $typical_volts : 0.0}]
    foreach point [feed_points $net_name] {
      puts $channel [format "%.3f, %.3f, %.3f, %.3f" {*}$point $feed_size $volts]
    }
    close $channel
    lappend options -vsrc $sources
  }
  analyze_power_grid -net $net_name -voltage_file $results/reports/ir_$net_name.csv {*}$options

  # Worst drop over the cells' pins
  set channel [open $results/reports/ir_$net_name.csv]
  set worst 0.0
  foreach line [lrange [split [read $channel] \n] 1 end] {
    set volts [lindex [split $line ,] end]
    if {[string is double -strict $volts]} {
      set drop [expr {$net_name eq "VDD" ? $typical_volts - $volts : $volts}]
      set worst [expr {max($worst, $drop)}]
    }
  }
  close $channel
  puts $report [format "%s worst drop %.2f mV, %.3f%% of %.2f V (limit %.1f%%)" $net_name \
    [expr {$worst * 1e3}] [expr {100 * $worst / $typical_volts}] $typical_volts $ir_limit_pct]
}
close $report
