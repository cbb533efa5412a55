# Sweep case: the ECO's sweep on a small layout (sweep_case.def)
# The sweep starts from the outputs of g_dead1 (a cut register input) and g_dt (a
# dont_touch cell). g_dead1 and then g_dead2 must go; the port buffer pb, whose last
# load after the sweep is the port, and the cells behind it stay, as do g_shared, which
# still feeds a flop, and the dont_touch g_dt. PATCH_TCL names the patch script to use.

source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_def [file join [file dirname [info script]] sweep_case.def]
source $::env(PATCH_TCL)

set block [ord::get_db_block]
[$block findInst g_dt] setDoNotTouch 1
set start [lmap name {n_cut n_dt} { $block findNet $name }]
set removed [sweep $start]

set expected {g_dead1 g_dead2}
set got [lsort $::patch_removed]
set kept [lsort [lmap inst [$block getInsts] { $inst getName }]]
puts "sweep_case: removed [join $got {, }]; kept [join $kept {, }]"
if {$got eq $expected && $kept eq {ff g_dt g_shared g_src pb}} {
  puts "sweep_case: PASS"
  exit 0
}
puts "sweep_case: FAIL, expected to remove [join $expected {, }] only"
exit 1
