# Pins, placed after the grid from the level's pin order

source [file join [file dirname [info script]] setup.tcl]
open_stage 2_pdn.odb

# Pin order
# Integration asks for pin changes in this file, so every signal pin must be in it and
# nothing else may be.
set block [ord::get_db_block]
set placed {}
set channel [open $flow_dir/$level.pin_order.csv]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
    continue
  }
  lassign [split $line ,] name edge order layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "the pin order names $name, which $level does not have"
  }
  if {[dict exists $placed $name]} {
    error "the pin order gives $name twice"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -force_to_die_boundary
  dict set placed $name $edge
}
close $channel

set missing {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "the pin order leaves out [llength $missing] pins of $level: [lrange $missing 0 4]"
}
puts "pins: [dict size $placed] placed from $level.pin_order.csv"

save_stage 3_pins.odb
