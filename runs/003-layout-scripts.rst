Layout scripts through placement, before the replay buffer's RTL
================================================================

These runs wrote and debugged the stages from floorplan to detailed placement
while the replay buffer's RTL was still being written, first on a scratch
netlist, then on the RTL with the buffer stood in by its ports and its eight
macros. They decided the order of stages and four floorplan details; their
slack figures are not those of the design.

Pins first went in with the floorplan, and 29 of the partition's 228 pins lay
under the power grid's M5 straps, which pdngen does not keep off pins. Pins now
have their own stage after the grid. The stock tap command left 12 narrow row
pieces in the channels and the north strip without taps, which the floorplan now
taps itself. The top's strap pitch is derived from the partition pitch, so that
every channel and column gets an M3 and M5 pair in its middle.

The partition reported 142 output ports driven straight from flops (RSZ-9982),
which sign-off's electrical check does not accept. buffer_ports now runs before
repair:

=======================  ========  ========  ================
partition                WNS (ps)  TNS (ps)  failing ends
=======================  ========  ========  ================
without port buffers     -4.6      -16.2     124 before repair
with port buffers        -1.1      -1.5      37 after repair
=======================  ========  ========  ================

The first routing runs on these placed databases then asked for three floorplan
changes: 0.48 um between stacked replay macros (M4 spacing at the lowest pin of
the macro above), the partition abstract's obstructions cut back to its die (752
M5 shorts at the readers' edges), and the top's M5 straps stopped 1.08 um short
of each reader's north and south edge (31 shorts under the straps). The table
macro pairs moved 16.2 um apart with a 1.62 um blockage along each pin edge (11
M6 shorts). See the first routing record.

==========================  =========  ======  =========  ============
run                         level      util.   WNS (ps)   GR overflow
==========================  =========  ======  =========  ============
scratch netlist             tr_reader  79%     +19.4      not run
buffer stood in             tr_reader  82%     -1.1       0
buffer stood in, 4          tr_reader  82%     -4.6       0
buffer stood in, 4          tr_top     83%     +81.1      0
==========================  =========  ======  =========  ============
