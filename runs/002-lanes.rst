First synthesis and the choice of LANES
=======================================

The requirements set LANES within 2 to 5 to come nearest 70,000 cells per
partition. The first synthesis of the complete partition, with the project's
synthesis script at the slow corner, gave these counts (scratch copies of the
RTL with LANES changed, each with the replay buffer, the link packer and eight
SRAM macros):

=====  ======  =========  ==========  ================  ===================
LANES  cells   registers  area (um2)  estimate         ideal worst slack
=====  ======  =========  ==========  ================  ===================
2      18,009  3,739      5,385.8     met, 3 ps spare   -48.7 ps
3      22,274  4,277      5,973.6     met, 0 ps spare   -45.3 ps
4      27,427  4,810      6,624.2     met, 2 ps spare   -59.7 ps
5      31,800  5,345      7,225.5     missed by 3 ps    -63.7 ps
=====  ======  =========  ==========  ================  ===================

A lane costs about 4,500 cells over a base of about 9,000, so LANES = 5 comes
nearest, at 45% of the estimate. The requirements' estimate (and the plan's
7,700 um2 of cells) is about twice what the RTL synthesizes to; reaching it would
take about 13 lanes. No logic was added to approach it. The area column includes
the eight macros (2,889 um2).

An earlier sweep with the replay buffer stood in (no SRAMs) gave 13,210, 17,192,
21,490 and 25,736 cells for LANES 2 to 5.
