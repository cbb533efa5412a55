# Layout settings of the partition tr_reader

# Run
set threads 4
set partition_name tr_reader

# Floorplan
# Outline from the flat starting utilization (floorplan_size.py), on the row and site grid.
set die_width 62.640
set die_height 166.050
set signal_layers M2-M5
set max_layer M5

# Replay macros
# Two columns of four in the southern half, flush with the west and east edges.
# Bank b stands in row b; the low half of each bank is in the west column. The gap
# between stacked macros keeps the lowest pin of one clear of the macro below (M4
# spacing), and is ten M4 tracks so that every macro's pins stay on track.
set sram_name_pattern {bank\W*(\d+)\D.*(lo|hi)}
set sram_columns {lo west hi east}
set sram_base_y 0.0
set sram_gap_y 0.48

# Rows and taps
set row_halo {0.432 0.27}
set tap_distance 25
set narrow_row_width 14

# Pins
# Placed from tr_reader.pin_order.csv: the front end, clock, reset and scan inputs on the
# south edge between the replay columns, the links, parameters and status on the north.

# Power grid
# M5 straps are the supply pins that the top's M6 lands on.
set supply_pin_layer M5
set rail_width 0.018
set m3_strap {width 0.090 pitch 5.4 offset 0.675}
set m5_strap {width 0.312 pitch 5.4 offset 2.025}
set upper_cut_pitch {}
set supply_pin_segment 5.4

# Scan
set scan_chains {
  0 clk_core 1 clk_core 2 clk_core 3 clk_core
  4 clk_core 5 clk_core 6 clk_core 7 clk_core
}
set scan_enable scan_en
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 16
set scan_out_buffer BUFx2_ASAP7_75t_L
set async_reset_ports {}

# Placement
set place_density 0.72
set place_density_margin 0.06
set timing_driven 1
set congestion_estimate 1
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set setup_repair 1
set setup_margin 0

# Drop estimate
set sram_power_mw 1.5
set ir_limit_pct 0.7
