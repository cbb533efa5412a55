# Synthesis of one level at the slow corner (gatesyn script, driven by tools.mk)

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]

# Slow-corner cells
# LVT comes first, so it sets the units and gives the flops and clock buffers.
# gatesyn then mixes RVT and SLVT in by slack and leakage.
set kit $env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] end]
    }
}

# Macros last
foreach lib [split [string trim $env(SYNTH_MACRO_LIBS)]] {
    if {$lib ne ""} { read_liberty $lib }
}

# Wires
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim $env(SYNTH_MACRO_LEFS)]] {
    if {$lef ne ""} { read_lef $lef }
}

# Barred cells
# The platform bars the fractional-drive cells. Scan flops come in at the scan swap,
# so no plain flop may lack a scan twin: DFFHQx4 and DFFLQx4 have Q where every SDF
# cell has QN, and the set/reset flop has none. Flops stay LVT, as the stage budget assumes.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Registers as written
# The rtl check pairs registers by name and value, so none may be dropped, joined or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Module names on cells
set_keep_hierarchy -all -across

# Sources
set sources [split [string trim $env(SYNTH_FILES)]]
set options [list -top $top]
foreach folder [split [string trim $env(SYNTH_INCLUDES)]] {
    if {$folder ne ""} { lappend options -include $folder }
}
foreach box [split [string trim $env(SYNTH_BLACKBOXES)]] {
    if {$box ne ""} { lappend options -blackbox $box }
}
read_rtl {*}$options {*}$sources

# Resets of the level, as design.json names them
set resets [split [string trim $env(SYNTH_RESETS)]]
if {[llength $resets]} { set_reset_inputs {*}$resets }

# Constraints of the main mode
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Port delays count from the registers' mean clock arrival, as sign-off times them once
# the tree is built. gatesyn would count them from the clock pin and take its estimate
# of the tree off every output path, so every clock gets a latency of 0 here.
set_clock_latency 0 [all_clocks]

# Clock gates
# Every gate is the cell of the clock_gate wrapper. One whose enable is constant would
# be removed otherwise.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} { set_dont_touch $gates }

# Build
set build_options {}
if {[info exists env(SYNTH_STAGES)] && $env(SYNTH_STAGES) ne ""} {
    lappend build_options -stages $env(SYNTH_STAGES)
}
synthesize {*}$build_options

# Reports
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 10 > $out/synth_paths.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
write_register_record -flat $out/synth_registers.tsv

# Netlist
write_netlist -flat -paths $out/synth.v
