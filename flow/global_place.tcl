# First global placement, with the scan inputs still open

source [file join [file dirname [info script]] setup.tcl]
open_stage 4_scan_swap.odb
set_dont_use $dont_use

set density [placement_density]
set options [list -density $density]
if {$timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options

# Strip cells
# The top's logic on a reader pin's net belongs in the strip that the pin faces in the
# partition's pin order: the driver of a reader input, or the loads of a reader output.
# The placer closes a region to every other cell, so the strips, which hold the rest
# of the top's logic too, can not be fenced. A cell that global placement left outside
# its strip, as it once did with a status register behind a north pin, is moved to the
# strip's nearest row instead, and detailed placement legalizes it there.
if {[info exists partition]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set reader [[lindex [instances_of $partition] 0] getBBox]
  set edges [pin_order_edges $partition_name]
  set moved 0
  foreach inst [instances_of $partition] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![dict exists $edges $pin]} {
        continue
      }
      set edge [dict get $edges $pin]
      set wanted [expr {[$iterm isInputSignal] ? "OUTPUT" : "INPUT"}]
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[$other getIoType] ne $wanted || [[$cell getMaster] getType] ne "CORE" || [$cell getRegion] ne "NULL"} {
          continue
        }
        lassign [$cell getLocation] x y
        set height [[$cell getMaster] getHeight]
        if {$edge eq "north" && $y < [$reader yMax]} {
          $cell setLocation $x [$reader yMax]
          incr moved
        } elseif {$edge eq "south" && $y + $height > [$reader yMin]} {
          $cell setLocation $x [expr {[$reader yMin] - $height}]
          incr moved
        }
      }
    }
  }
  puts "strip cells moved: $moved"
}

report_stage 5_global_place
save_stage 5_global_place.odb
