# Layout settings of the top tr_top

# Run
set threads 4
set partition_name tr_reader
set partition tr_reader

# Floorplan
# Outline from the flat starting utilization (floorplan_size.py), long side east-west.
set die_width 272.160
set die_height 194.400
set signal_layers M2-M7
set max_layer M7

# Partitions and strips
# Origins on 0.432 um in x and 2.16 um in y keep the partition's tracks on the top's.
# Columns are as wide as the channels, so that the strap pairs stand in the middle of both.
set column_width 4.32
set channel_width 4.32
set south_strip 2.16
set column_cells {west *u_bm_stage1.* east *u_bm_stage2.*}

# Parameter table
# Two facing pairs, one per head, over the channel between the head's two readers.
# Placement stays off a band at each pin edge, which the pins' wires need on M4 to M6.
set table_name_pattern {table\W.*?(\d+)\D.*(lo|hi)}
set table_pair_gap 16.2
set table_pin_keepout 1.62

# Rows and taps
set row_halo {0.216 0.27}
set tap_distance 25
set narrow_row_width 14

# Pins
# Placed from tr_top.pin_order.csv: each stream's ports over its own reader, the shared
# ones over the middle, and the pass-through on the west and east edges alongside the
# readers only, so that it crosses them on M6 and its repeaters stand in the channels.

# Pass-through repeaters, one in each channel
set bus_second_stage {*u_bm_stage2.data_q*}
set bus_repeater BUFx4_ASAP7_75t_R
set bus_between_cells {^(BUF|INV|CKINV|HB)}

# Power grid
# M3 and M5 pairs repeat at the partition pitch divided to near strap_pitch, centred
# on every channel and column; their pitch and offset are worked out by pdn.tcl.
set rail_width 0.018
set strap_pitch 5.4
set m3_strap {width 0.090 spacing 0.81}
set m5_strap {width 0.312}
set strap_edge_bands {M3 0.135 M5 1.08}

# Upper grid
# The kit gives M6 to M9 the same sheet resistance, so the M8 and M9 mesh is dense and
# at its widest, and M7 repeats at the readers' strap pitch. Via arrays above M6 need
# wider cut pitches than pdngen's own, or they break the cut spacing rules.
set m6_strap {width 0.288 pitch 5.4 offset 1.35}
# One more M6 pair in the south strip, below the band closed to M5 at the readers' south
# edges, ties the strip's M5 straps to the grid above.
set m6_south_pair {width 0.288 pitch 200.0 offset 0.3 spacing 0.252}
set m7_strap {width 0.544 pitch 5.4 offset 2.7}
set m8_strap {width 2.0 pitch 10.0 offset 5.0}
set m9_strap {width 2.0 pitch 10.0 offset 5.0}
set upper_cut_pitch {M6 0.078 M7 0.078 M8 0.114}
# The M9 straps are the top's supply pins, which the SoC's grid lands on.
set supply_pin_layer M9

# Feed points
set feed_pitch 40.0
set feed_span 16.0
set feed_points 5

# Scan
# Chains 32 to 35 are the top's own; the readers' 0 to 7 come out at 8n to 8n+7.
set scan_chains {32 clk_core 33 clk_core 34 clk_cfg 35 clk_buf}
set reader_scan_chains {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_core 7 clk_core}
set scan_enable scan_en
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 16
set scan_out_buffer BUFx2_ASAP7_75t_L
set async_reset_ports {rst_core_n rst_cfg_n rst_buf_n}

# Placement
set place_density 0.5
set place_density_margin 0.1
set timing_driven 1
set congestion_estimate 1
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set setup_repair 1
set setup_margin 0

# Drop estimate
set sram_power_mw 1.5
set ir_limit_pct 1.8
set feed_size 1.6
