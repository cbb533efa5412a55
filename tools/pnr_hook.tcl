# Settings of the router's own, sourced by the stages from the clock tree on

# Its repair would also buffer against crosstalk, which no limit asks for.
set_signoff_parts -noise_cures 0

# tree builder bounds
if {[info exists clock_max_skew]} {
  set cts_tool_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]
}
