# Hand-off views of one level read in a fresh session, for handoff_check.py
# Steps views and channels run in the router, netlist and constraints in the timer.

source [file join [file dirname [file normalize [info script]]] .. flow platform.tcl]

set step $::env(HANDOFF_STEP)
set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_FOLDER)
set block_views [expr {[info exists ::env(HANDOFF_BLOCK_VIEWS)] ? $::env(HANDOFF_BLOCK_VIEWS) : {}}]
set report [open $::env(HANDOFF_REPORT) w]

# A failed step goes into the report and the session carries on, so that every view
# is tried. The tools' messages on the delivered files go with it; the kit's own
# warnings are left out.
proc run_step {label command {keep_messages 1}} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set output [sta::redirect_string_end]
  if {$keep_messages} {
    foreach line [split $output \n] {
      if {[regexp -nocase {error|warning} $line]} {
        puts $::report "message $label [string trim $line]"
      }
    }
  }
  if {$failed} {
    puts $::report "read FAIL $label [string map {\n { }} $message]"
    return 0
  }
  puts $::report "read ok $label"
  return 1
}

proc read_view {command path} {
  if {![file readable $path]} {
    puts $::report "read FAIL $path missing"
    return 0
  }
  set own [expr {![string match $::platform_dir/* [file normalize $path]]}]
  run_step $path [list {*}$command $path] $own
}

proc microns {value} {
  format %.4f [expr {$value / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc box_microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

if {$step in {views channels}} {

  # Kit and partition LEFs
  foreach lef [concat [list $tech_lef] $cell_lefs [list $sram_lef] [lsearch -all -inline $block_views *.lef]] {
    read_view read_lef $lef
  }
}

if {$step eq "views"} {

  # Abstract
  set master NULL
  if {[read_view read_lef $folder/$level.lef]} {
    set master [[ord::get_db] findMaster $level]
  }
  if {$master eq "NULL"} {
    puts $report "macro $level missing"
  } else {
    puts $report "macro $level [microns [$master getWidth]] [microns [$master getHeight]] [$master getType]"
    foreach term [$master getMTerms] {
      set name [$term getName]
      set layers {}
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          set layer [[$box getTechLayer] getName]
          puts $report "shape $name $layer [box_microns $box]"
          if {$layer ni $layers} {
            lappend layers $layer
          }
        }
      }
      puts $report "pin $name [$term getIoType] [$term getSigType] [box_microns [$term getBBox]] [join $layers ,]"
    }
    foreach box [$master getObstructions] {
      puts $report "obstruction [[$box getTechLayer] getName] [box_microns $box]"
    }
  }

  # Timing views
  # Each view is a timing model with its own units and templates, so it reads without
  # the kit's Liberty.
  foreach corner {slow typical fast} {
    set path [file normalize $folder/${level}_$corner.lib]
    if {![read_view read_liberty $path]} {
      continue
    }
    set cell ""
    foreach library [get_libs *] {
      if {[get_property $library filename] eq $path} {
        set cell [get_lib_cells -quiet [get_name $library]/$level]
      }
    }
    if {$cell eq ""} {
      puts $report "libcell $corner missing"
      continue
    }
    puts $report "libcell $corner [get_full_name $cell]"
    foreach pin [get_lib_pins -of_objects $cell] {
      if {![$pin is_bus]} {
        puts $report "libpin $corner [get_name $pin] [get_property $pin direction]"
      }
    }
  }

} elseif {$step eq "channels"} {

  # The logic at the far end of a partition pin, through any buffers and inverters: the
  # driver of an input, or every load of an output. Buffers are wires here, since
  # repair places them wherever the route runs and the net may also serve other loads.
  proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
  }
  proc logic_ends {iterm} {
    set ends {}
    if {[$iterm getIoType] eq "INPUT"} {
      set net [$iterm getNet]
      set passed {}
      while {1} {
        # A net met twice means a loop of buffers and inverters, with no logic behind it.
        if {[dict exists $passed $net]} {
          error "buffer loop behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at net [$net getName]"
        }
        dict set passed $net 1
        set driver ""
        foreach other [$net getITerms] {
          if {[$other getIoType] eq "OUTPUT"} {
            set driver $other
          }
        }
        if {$driver eq ""} {
          foreach bterm [$net getBTerms] {
            lappend ends port $bterm
          }
          return $ends
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
          return [list cell $driver]
        }
        foreach other [$inst getITerms] {
          if {[$other getIoType] eq "INPUT" && [$other getNet] ne "NULL"} {
            set net [$other getNet]
          }
        }
      }
    }
    set nets [list [$iterm getNet]]
    set seen {}
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        if {[dict exists $seen $net]} {
          continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
          lappend ends port $bterm
        }
        foreach other [$net getITerms] {
          if {$other eq $iterm || [$other getIoType] ne "INPUT"} {
            continue
          }
          set inst [$other getInst]
          if {![is_buffer $inst]} {
            lappend ends cell $other
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }
    return $ends
  }

  # Partition pins and what their nets reach in the top
  set partition $::env(HANDOFF_PARTITION)
  if {[read_view read_def [file normalize $::env(HANDOFF_DEF)]]} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $partition} {
        continue
      }
      set name [$inst getName]
      puts $report "partition $name [box_microns [$inst getBBox]]"
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          puts $report "open $name $pin"
          continue
        }
        if {[$net getSigType] in {POWER GROUND}} {
          continue
        }
        set net_name [$net getName]
        puts $report "terminal $name $pin $net_name [box_microns [$iterm getBBox]]"
        foreach {kind object} [logic_ends $iterm] {
          if {$kind eq "port"} {
            set box [box_microns [$object getBBox]]
            puts $report "reach $name $pin $net_name port [$object getName] - - [$object getIoType] $box $box"
          } else {
            set other_inst [$object getInst]
            puts $report "reach $name $pin $net_name cell [$other_inst getName]\
              [[$other_inst getMaster] getName] [[$object getMTerm] getName] [$object getIoType]\
              [box_microns [$other_inst getBBox]] [box_microns [$object getBBox]]"
          }
        }
      }
    }
  }

} elseif {$step in {netlist constraints}} {

  # Netlist at the slow corner
  foreach lib [concat [corner_libs slow] [lsearch -all -inline $block_views *.lib]] {
    read_view read_liberty $lib
  }
  set linked 0
  if {[read_view read_verilog $folder/$level.v]} {
    set linked [run_step link [list link_design $level]]
  }

  if {$linked && $step eq "netlist"} {

    # Ports and partition instances
    foreach port [get_ports *] {
      puts $report "port [get_full_name $port] [get_property $port direction]"
    }
    if {[info exists ::env(HANDOFF_PARTITION)]} {
      foreach cell [get_cells -quiet -filter "ref_name == $::env(HANDOFF_PARTITION)"] {
        set lib_cell [get_lib_cells -quiet -of_objects $cell]
        puts $report "instance [get_full_name $cell] [expr {$lib_cell eq {} ? {unlinked} : [get_full_name $lib_cell]}]"
      }
    }

    # Parasitics
    # Drivers without parasitics count against the view only where they drive a load,
    # because unused macro and adder outputs have no net in the SPEF.
    if {[read_view read_spef $folder/$level.spef]} {
      sta::redirect_string_begin
      report_parasitic_annotation -report_unannotated
      set text [sta::redirect_string_end]
      foreach line [split $text \n] {
        set pin [string trim $line]
        if {$pin eq "" || [string match "Found *" $pin]} {
          continue
        }
        # A port's net carries its name; the timer takes no port in -of_objects.
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {$net eq ""} {
          set net [get_nets -quiet $pin]
        }
        set loaded [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
        puts $report "unannotated $pin [expr {$loaded ? {loaded} : {unloaded}}]"
      }
      puts $report "annotation checked"
    }

  } elseif {$linked} {

    # One mode's constraints, with every file that they source
    rename source source_file
    proc source {args} {
      puts $::report "sourced [file normalize [lindex $args end]]"
      uplevel 1 [list source_file {*}$args]
    }
    if {[read_view read_sdc $::env(HANDOFF_SDC)]} {
      foreach clock [all_clocks] {
        puts $report "clock [get_name $clock] [get_property $clock period]"
      }
    }
  }
}

puts $report "done"
close $report
