# Parasitics of a routed level, extracted from its DEF as sign-off extracts them
# The router's own extraction gives about 11% more capacitance a net than this one, which
# moved the partition's slack by 3.8 ps against sign-off's. The timing views, the own
# checks and the hand-off therefore carry this SPEF.

source [file join [file dirname [info script]] setup.tcl]
foreach lef [physical_files] {
  read_lef $lef
}
read_def $results/final.def
set_cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
