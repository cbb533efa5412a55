# Placement of the top's strips and channels, shared by the placement stages

# The cells behind a reader pin: the driver of an input and the buffers and inverters
# before it, up to the first other cell, or every load of an output up to the first
# cell that is no buffer or inverter, with the buffers on the way.
proc strip_logic {iterm} {
  set cells {}
  if {[$iterm isInputSignal]} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        break
      }
      lappend cells $driver
      if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    return $cells
  }
  set nets [list [$iterm getNet]]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {![$other isInputSignal] || $cell eq [$iterm getInst] || $cell in $cells} {
          continue
        }
        lappend cells $cell
        set output [$cell findITerm Y]
        if {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set nets $next
  }
  return $cells
}

# Strip cells
# The top's logic on a reader pin's net belongs in the strip that the pin faces in the
# partition's pin order: the driver of a reader input, or the loads of a reader output.
# The placer closes a region to every other cell, so the strips, which hold the rest
# of the top's logic too, can not be fenced. A cell that global placement left outside
# its strip, as it once did with a status register behind a north pin, is moved to the
# strip's nearest row instead, and detailed placement legalizes it there. The scan
# enable's buffers stay where they are, since they also serve the columns and channels.
proc move_strip_cells {} {
  set block [ord::get_db_block]
  set reader [[lindex [instances_of $::partition] 0] getBBox]
  set edges [pin_order_edges $::partition_name]
  set moved 0
  foreach inst [instances_of $::partition] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![dict exists $edges $pin] || $pin eq "scan_en"} {
        continue
      }
      set edge [dict get $edges $pin]
      foreach cell [strip_logic $iterm] {
        if {[[$cell getMaster] getType] ne "CORE" || [$cell getRegion] ne "NULL"} {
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

# Channel blockages
# They keep the strips' logic out of the channels in global placement only. Detailed
# placement honors them too, which would push the pass-through's repeaters, and the
# clock and repair cells, out of the channels, so they go before legalization.
proc remove_channel_blockages {} {
  set count 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
      odb::dbBlockage_destroy $blockage
      incr count
    }
  }
  puts "channel blockages removed: $count"
}
