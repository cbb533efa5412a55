# Static drop of the top with each partition as its own layout, at sign-off's powers and feed points

source [file join [file dirname [info script]] setup.tcl]

# Run
# IR_MODEL is flat, or abstract for the partitions as sign-off reads them, which checks
# the settings below against sign-off's own figure.
set model $::env(IR_MODEL)
set signoff_dir $::env(SIGNOFF_DIR)
set layout_dir $::env(LAYOUT_DIR)
set partition_dir $layout_dir/$partition_name
set report_base $results/reports/ir_$model

# Views
# Currents are set for every instance below, so no cell's Liberty is read. The analysis
# adds a Liberty cell's own computed power to the power set for it, which would count
# an SRAM twice. A library without cells gives set_layer_rc its units.
set units_lib $report_base.units.lib
set channel [open $units_lib w]
puts $channel "library (units) {
  time_unit : \"1ps\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  pulling_resistance_unit : \"1kohm\";
  leakage_power_unit : \"1pW\";
  capacitive_load_unit (1,ff);
}"
close $channel
read_liberty $units_lib

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_lef $partition_dir/abstract/$partition_name.lef
read_def $layout_dir/$level/final.def
set block [ord::get_db_block]

# Resistances as sign-off takes them
# The kit's figures for M1 to M7 and the cuts. It has none for M8 and M9, and sign-off
# gives both 0.01 kohm/um, 0.4 ohm a square at their minimum width, in place of the
# extraction rules' values that the flow's own estimate uses.
source $rc_file
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Powers from sign-off's runs
proc read_instance_powers {path} {
  set powers [dict create]
  set channel [open $path]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name cell - - - watts
    dict set powers $name [list $cell $watts]
  }
  close $channel
  return $powers
}

proc set_power {inst watts} {
  global total_watts
  if {$watts > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total_watts [expr {$total_watts + $watts}]
  }
}

set total_watts 0.0
set sram_watts [expr {$sram_power_mw * 1e-3}]
set channel [open $signoff_dir/$partition_name/report.json]
if {![regexp {"power_mw":\s*([-\d.eE+]+)} [read $channel] -> partition_mw]} {
  error "no power_mw in the partition's sign-off report"
}
close $channel
set partition_watts [expr {$partition_mw * 1e-3}]
set top_powers [read_instance_powers $signoff_dir/tr_top/power/instances.tsv]
set partition_powers [read_instance_powers $signoff_dir/$partition_name/power/instances.tsv]

# Each copy of the partition draws exactly the figure that sign-off's top takes for it.
# Its own run's cell powers are scaled to that, less the SRAMs' fixed share.
set partition_cell_watts 0.0
set partition_srams 0
dict for {name entry} $partition_powers {
  lassign $entry cell watts
  set partition_cell_watts [expr {$partition_cell_watts + $watts}]
  if {$cell eq $sram_master} {
    incr partition_srams
  }
}
set partition_scale [expr {($partition_watts - $partition_srams * $sram_watts) / $partition_cell_watts}]

# Partition layout
# Each copy takes the partition's cells and its supply wires and vias, moved to the
# instance's place, and the instance itself is removed. The partitions stand unmirrored,
# and another orientation stops the script rather than be copied wrong.
proc copy_partition {source target vias} {
  global partition_powers partition_scale sram_master sram_watts
  set block [ord::get_db_block]
  set prefix [$target getName]
  if {[$target getOrient] ne "R0"} {
    error "$prefix stands [$target getOrient]; only unmirrored partitions can be copied"
  }
  lassign [$target getLocation] dx dy
  set die [$source getDieArea]
  set dx [expr {$dx - [$die xMin]}]
  set dy [expr {$dy - [$die yMin]}]

  foreach inst [$source getInsts] {
    set copy [odb::dbInst_create $block [$inst getMaster] $prefix/[$inst getName]]
    $copy setOrient [$inst getOrient]
    lassign [$inst getLocation] x y
    $copy setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $copy setPlacementStatus [$inst getPlacementStatus]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net isSpecial]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$block findNet [$net getName]]
      }
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $partition_powers $name]} {
      error "$name of the partition has no power in sign-off's power run"
    }
    lassign [dict get $partition_powers $name] cell watts
    set watts [expr {$watts * $partition_scale}]
    if {$cell eq $sram_master} {
      set watts [expr {$watts + $sram_watts}]
    }
    set_power $copy $watts
  }

  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [[$source findNet $net_name] getSWires] {
      set wire [odb::dbSWire_create $net ROUTED]
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [dict get $vias [[$box getBlockVia] getName]]
          }
          odb::dbSBox_create $wire $via [expr {$x + $dx}] [expr {$y + $dy}] [$box getWireShapeType]
        } else {
          odb::dbSBox_create $wire [$box getTechLayer] [expr {[$box xMin] + $dx}] \
            [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] \
            [$box getWireShapeType]
        }
      }
    }
  }
  odb::dbInst_destroy $target
}

set partitions [instances_of $partition_name]
set partition_names [lmap inst $partitions { $inst getName }]
if {$model eq "flat"} {
  set db [ord::get_db]
  set chip [odb::dbChip_create $db [$db getTech] $partition_name]
  read_def -chip $partition_name $partition_dir/final.def
  set source [$chip getBlock]

  # The partition's via definitions are copied once under its own name, since the top
  # has vias of the same names.
  set vias [dict create]
  foreach via [$source getVias] {
    set copy [odb::dbVia_create $block ${partition_name}_[$via getName]]
    if {[$via hasParams]} {
      $copy setViaGenerateRule [$via getViaGenerateRule]
      $copy setViaParams [$via getViaParams]
    } else {
      foreach box [$via getBoxes] {
        odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    dict set vias [$via getName] $copy
  }

  foreach inst $partitions {
    puts "copying [$inst getName]"
    copy_partition $source $inst $vias
  }
} else {
  foreach inst $partitions {
    set_power $inst $partition_watts
  }
}

# Top's own cells and SRAMs
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $top_powers $name]} {
    lassign [dict get $top_powers $name] cell watts
    if {$cell eq $partition_name} {
      continue
    }
    if {$cell eq $sram_master} {
      set watts [expr {$watts + $sram_watts}]
    }
    set_power $inst $watts
    incr matched
  }
}
set expected [expr {[dict size $top_powers] - [llength $partitions]}]
if {$matched != $expected} {
  error "$matched of the top's $expected instances in sign-off's power run were found"
}

# Sources
# The feed point groups that sign-off reads, each point as a square of feed_size on M9.
set typical_volts [dict get $corner_volts typical]
set_pdnsim_net_voltage -net VDD -voltage $typical_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set channel [open signoff/tr_top.power.toml]
set feed_text [read $channel]
close $channel

set report [open $report_base.rpt w]
puts $report [format "model %s: %.2f mW (%d partitions at %.2f mW, their cells scaled by %.4f)" \
  $model [expr {$total_watts * 1e3}] [llength $partitions] $partition_mw $partition_scale]
foreach net_name {VDD VSS} {
  set volts [expr {$net_name eq "VDD" ? $typical_volts : 0.0}]
  regexp -line "^sources\\.$net_name\\s*=\\s*(.*)$" $feed_text -> points
  set sources $report_base.$net_name.vsrc
  set channel [open $sources w]
  set count 0
  foreach {- x y} [regexp -all -inline {\["M9",\s*([-\d.]+),\s*([-\d.]+)\]} $points] {
    puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $feed_size $volts]
    incr count
  }
  close $channel
  if {$count == 0} {
    error "no feed points of $net_name on M9 in signoff/tr_top.power.toml"
  }
  puts $report "$net_name fed at $count points of $feed_size um"

  set voltages $report_base.$net_name.csv
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages

  # Worst drop over the instances' pins, overall, in the top's own cells and in the partitions
  set inside "^([join $partition_names |])(/|\$)"
  set worst {all {0.0 - - -} top {0.0 - - -} partitions {0.0 - - -}}
  set channel [open $voltages]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst - - x y pin_volts
    set drop [expr {$net_name eq "VDD" ? $typical_volts - $pin_volts : $pin_volts}]
    foreach group [list all [expr {[regexp $inside $inst] ? "partitions" : "top"}]] {
      if {$drop > [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $drop $inst $x $y]
      }
    }
  }
  close $channel
  dict for {group entry} {all "worst drop" top "  in the top's own cells" partitions "  in the partitions"} {
    lassign [dict get $worst $group] drop inst x y
    puts $report [format "%s %s %.3f mV (%.3f%% of %.2f V) at %s (%s, %s)" $net_name $entry \
      [expr {$drop * 1e3}] [expr {100 * $drop / $typical_volts}] $typical_volts $inst $x $y]
  }
}
close $report
set channel [open $report_base.rpt]
puts -nonewline [read $channel]
close $channel
