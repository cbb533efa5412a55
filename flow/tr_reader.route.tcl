# Clock tree, routing and finishing settings of the partition tr_reader

# Corners
# Setup is repaired at the slow corner and hold at the fast one, in one session.
set repair_corners {slow fast}

# Clock tree
# Clock wires are estimated on M5, which the trunks take, rather than at the platform's
# average of 51 ohm/um. BUFx12 alone keeps the insertion delay near 250 ps.
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_layers M4-M5
# On one placement a limit of 20 ps gave a tree 17 ps better than 25 ps did on the path
# from the detector to the error sum, which splits off near the root.
set clock_max_skew 20
set clock_max_slew 60
set clock_sink_cluster 24
# A leaf drives about 20 fF, for which a BUFx6f has the delay of a BUFx12 at half its
# internal power.
set clock_leaf_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set sram_clock_pin clk
set sram_read_pins rd_out*
set sram_gate_pattern ICG*
set sram_gate_master ICGx3_ASAP7_75t_L
set sram_gate_clock_pin CLK
set clock_balance {}

# Repair after the tree
set cts_setup_margin 5
# Flat timing of the top reads hold inside a partition 4 to 6 ps worse than the partition
# alone, so the partition keeps 10 ps above the SDC's hold uncertainty.
set hold_margin 10

# Global route
# No capacity is held back. North of the replay columns the link packer and the
# 16-place FIFO need every track, and the detailed router clears them there.
set route_layer_adjustment {M2 0.0 M3 0.0 M4 0.0 M5 0.0}
set route_setup_margin 0
set route_congestion_iterations 100

# Detailed route
set detail_route_iterations 64

# ECO
set eco_setup_margin 2
set eco_hold_buffer BUFx2_ASAP7_75t_L
set eco_hold_ends 100

# Finish
# Plain fillers of every Vt, since each gap takes the implant of its neighbours. Decap
# cells placed after routing can break spacing to the wires.
set fill_cells [lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]
set fill_cells [concat {*}$fill_cells]
