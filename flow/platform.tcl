# ASAP7 kit files and wire values for both levels

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { set lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
# The SRAM views come from the derived set when make passes them.
set sram_master fakeram7_128x64
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $platform_dir/lib/NLDM/$sram_master.lib
if {[info exists ::env(SRAM_LEF)] && [string trim $::env(SRAM_LEF)] ne ""} {
  set sram_lef [string trim $::env(SRAM_LEF)]
  set sram_lib [string trim $::env(SRAM_LIB)]
}

set site asap7sc7p5t
set m4_pitch 0.048
set tap_master TAPCELL_ASAP7_75t_R
set tracks_file $platform_dir/openRoad/make_tracks.tcl
set rc_file $platform_dir/setRC.tcl

# Corners
# Each corner takes the newest Liberty of every group and Vt, as synthesis does.
# The SRAM has a typical view only, which serves every corner.
set corner_code {slow SS typical TT fast FF}
set corner_volts {slow 0.63 typical 0.70 fast 0.77}

proc corner_libs {corner} {
  set code [dict get $::corner_code $corner]
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set pattern $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*
      lappend libs [lindex [lsort [glob $pattern]] end]
    }
  }
  lappend libs $::sram_lib
  return $libs
}

# Upper metal
# The kit gives M8 and M9 no resistance, which stops drop analysis; these are the
# extraction rules' figures.
proc set_upper_metal_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
