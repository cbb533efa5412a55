# Pin order of a level, written from a database whose pins are placed

source [file join [file dirname [info script]] setup.tcl]
read_db $results/$::env(PIN_ORDER_STAGE)

set block [ord::get_db_block]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

# Pins by edge
set rows {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "pin [$bterm getName] has more than one shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box yMin] == 0} {
    set edge south
    set along $x
  } elseif {[$box yMax] == $height} {
    set edge north
    set along $x
  } elseif {[$box xMin] == 0} {
    set edge west
    set along $y
  } elseif {[$box xMax] == $width} {
    set edge east
    set along $y
  } else {
    error "pin [$bterm getName] is not on the die's edge"
  }
  lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] \
    [microns $x] [microns $y] [microns [$box getDX]] [microns [$box getDY]]]
}

# Ordered from the west along the south and north edges, from the south along the others
set file [open $::env(PIN_ORDER_FILE) w]
puts $file "# Pin order of $level: each pin's edge, its place along that edge, layer, centre and size in um."
puts $file "# First written by flow/write_pin_order.tcl from the placed pins; the pin placement reads it,"
puts $file "# so a change of pin order is made here."
puts $file "pin,edge,order,layer,x_um,y_um,width_um,height_um"
foreach edge {south north west east} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name layer x y dx dy
    puts $file [format "%s,%s,%d,%s,%.4f,%.4f,%.3f,%.3f" $name $edge [incr order] $layer $x $y $dx $dy]
  }
}
close $file
