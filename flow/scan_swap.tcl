# Scan flops in place of the plain ones

source [file join [file dirname [info script]] setup.tcl]
open_stage 3_pins.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc connect_pin {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

# Swap
# Scan inputs stay open until the chains are stitched by location. SDFH and SDFL
# have QN only. A Q flop gets an inverter behind it, so its chain still
# inverts once per flop like every other.
set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFFASR|ASYNC_)} $master]} {
    error "[$inst getName] ($master) has an asynchronous set or reset, which no scan flop has"
  }
  if {![regexp {^DFF([HL])Q(N?)(x\d)_ASAP7_75t_(\w+)$} $master -> edge inverted drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master"
  }

  set name [$inst getName]
  set clock [pin_net $inst CLK]
  set data [pin_net $inst D]
  set output [pin_net $inst [expr {$inverted eq "N" ? "QN" : "Q"}]]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst

  # The scan flop takes the place of the plain one in its region (a column fence).
  set flop [odb::dbInst_create $block $scan_master $name]
  if {$region ne "NULL"} {
    $region addInst $flop
  }
  connect_pin $flop CLK $clock
  connect_pin $flop D $data
  if {$inverted eq "N"} {
    connect_pin $flop QN $output
  } else {
    set inverse [odb::dbNet_create $block ${name}_qn]
    connect_pin $flop QN $inverse
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
    connect_pin $inverter A $inverse
    connect_pin $inverter Y $output
  }
  dict incr swapped "$master -> [$scan_master getName]"
}

set report [open $results/reports/4_scan_swap.rpt w]
dict for {pair count} $swapped {
  puts $report [format "%-48s %6d" $pair $count]
}
close $report
puts "scan flops: [tcl::mathop::+ 0 {*}[dict values $swapped]]"

global_connect
report_design_area
save_stage 4_scan_swap.odb
