=================
Integration notes
=================

Granadilla-TR is handed to chip integration as one hard block, ``tr_top``. It
holds the four ``tr_reader`` partitions, the parameter table, the AXI4-Lite
slave and the buffer manager's pass-through, and its views come with those of
the partition. What each port and register does is in the interface
specification. The figures below come from run 020, the whole sign-off runs of
release 1.2, whose layouts are an engineering change on release 1.1's (release
1.1's own figures are in run 018's record, release 1.0's in run 015's). Each
table names its run, so that a later run replaces the figures in place.

Release 1.2 adds the replay count in ST_S bits [23:16] (next section) and
spare cells at both levels. Its pins, pin order, outline and placement are
release 1.1's, and the partition's function and clock tree are too, so a
floorplan made for release 1.1 takes release 1.2 unchanged.

Outline and pins
================

.. list-table:: Outlines, run 020
   :header-rows: 1
   :widths: 14 22 18 46

   * - Level
     - Size (um)
     - Die area (um²)
     - Orientation
   * - ``tr_top``
     - 265.248 x 189.54
     - 50,275.1
     - R0 in the SoC, long side east-west, front end to the south
   * - ``tr_reader``
     - 60.912 x 161.19
     - 9,818.4
     - R0, four times in ``tr_top`` at y = 2.16 um and x = 4.32, 69.552,
       134.784 and 200.016 um

Core and die coincide at both levels.

.. list-table:: Pin sides of tr_top
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Ports
   * - south
     - ``clk_core``, ``rst_core_n``, ``fe_s<n>_sample``, ``fe_s<n>_gate``,
       ``scan_en``, ``scan_in``
   * - north
     - ``dl_s<n>_data``, ``dl_s<n>_valid``, ``dl_s<n>_ready``,
       ``dl_s<n>_replay``, ``s_axi_*``, ``clk_cfg``, ``rst_cfg_n``,
       ``scan_out``
   * - west
     - ``clk_buf``, ``rst_buf_n``, ``bm_in_data``, ``bm_in_valid``
   * - east
     - ``bm_out_data``, ``bm_out_valid``

Each stream's front-end and link pins stand over its own partition, and the
shared pins lie near the middle of their edge. The bus pins reach only as far
north and south as the partitions, so that the bus crosses them and not the
strips. The partition has pins on its south edge (``clk_core``, ``rst_n``,
``fe_*``, ``scan_en``, ``scan_in``) and its north edge (``dl_*``, ``prm_*``,
``st_*``, ``scan_out``) only.

Every pin's place is fixed in a committed pin order file for each level,
``flow/tr_top.pin_order.csv`` and ``flow/tr_reader.pin_order.csv``. Each has
one row a pin, with the columns ``pin``, ``edge``, ``order``, ``layer``,
``x_um``, ``y_um``, ``width_um`` and ``height_um``. The pin placement scripts
read these files, so a change that integration asks for is made in the file
and the layout follows it at the next build. Both files are delivered with the
views.

Registers
=========

The register map is in the interface specification, section Registers. The
only change of release 1.2 is in ST_S0 to ST_S3: bits [23:16], which read 0
before, now count the replays that each stream has started, stop at 255, and
are cleared by ST_CLEAR with the stream's sticky bits. Firmware that masked
ST_S to its old fields reads it as before. The count is kept through a reset
of ``clk_cfg`` alone and reset with the core.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 56

   * - Clock
     - Edge
     - Frequency
     - Source
   * - ``clk_core``
     - south
     - 1.45 GHz (689.65 ps)
     - the front end
   * - ``clk_cfg``
     - north
     - 725 MHz (1379.3 ps)
     - ``clk_core`` divided by two in the SoC's clock controller, rising
       edges aligned with rising edges of ``clk_core`` at the pins
   * - ``clk_buf``
     - west
     - 1.0 GHz (1000 ps)
     - asynchronous to the other two, used by the pass-through only

The constraints declare ``clk_cfg`` on its own pin with its rising edge at
the same instant as that of ``clk_core``, and the paths between the two
domains are timed as ordinary synchronous paths without synchronizers. The
block keeps no margin of its own for skew between the two pins. Any such skew
comes out of the clock uncertainty that every path carries (setup 20 ps on
``clk_core`` and 40 ps on ``clk_cfg``, hold 8 ps on every clock), so the
SoC's tree must align the two pins' rising edges within it. Either
``clk_core`` edge may be the aligned one, because every transfer between the
domains is a level or a toggle held until it is acknowledged. Inside, the
top's tree brings the ``clk_cfg`` registers to the mean latency of the
``clk_core`` port registers. In run 020 the AXI4-Lite port registers and the
partitions' port registers were 8.6 ps apart at the slow corner and 4.0 ps at
the fast one, and the ``clk_core`` port registers lay within 26.3 ps of their
mean at the slow corner (30.9 ps in release 1.1), after the top's last delay
buffer at each partition's clock pin was sized to the gap.

The Liberty views are written by the timer from the routed layout and its
parasitics, with propagated clocks. Every arc in them, clock to output as
well as the setup and hold of every input, therefore already includes the
insertion delay inside the block. Each clock pin also carries that insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` tables, which give the
SoC's clock tree builder the latency to balance the pin against.

.. list-table:: Insertion delay at the clock pins, run 020 (Liberty clock tree path, least to greatest, rising edge at 20 ps input transition, from ``scripts/clock_pin_delays.py``)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level and clock
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - ``tr_top`` ``clk_core``
     - 333.0 to 404.5
     - 255.9 to 304.6
     - 210.1 to 246.8
   * - ``tr_top`` ``clk_cfg``
     - 385.8 to 396.4
     - 286.7 to 294.6
     - 227.2 to 233.6
   * - ``tr_top`` ``clk_buf``
     - 207.4 to 217.7
     - 159.4 to 168.2
     - 131.3 to 139.1
   * - ``tr_reader`` ``clk_core``
     - 224.9 to 257.8
     - 170.3 to 196.7
     - 139.0 to 161.1

Each level also has a ``.latency`` file for every corner, which gives the
mean latency from the clock pins to the registers behind the level's
functional ports. For the partition that is its ``clk_core`` port registers.
The top's ``fe_`` and ``dl_`` ports go straight to the partitions, whose
registers its file does not see, so the top's figure is a mean over its AXI4-Lite
registers on ``clk_cfg`` and its pass-through stages on ``clk_buf`` together.
For a single clock of the top, the Liberty figures above apply.

.. list-table:: Mean latency to the port registers, run 020 (``.latency`` files)
   :header-rows: 1
   :widths: 40 20 20 20

   * - File
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - ``tr_reader_<corner>.latency``
     - 237.8
     - 180.5
     - 147.8
   * - ``tr_top_<corner>.latency``
     - 234.3
     - 177.8
     - 145.0

Resets
======

``rst_core_n``, ``rst_cfg_n`` and ``rst_buf_n`` are asynchronous and active
low at their pins, and each may be asserted and released at any time, alone
or with the others. The top synchronizes each one once, with two flops on its
own clock. The flops behind the synchronizer reset synchronously, so the clock
must run while its reset is asserted, and the reset must stay low across at
least two rising edges of that clock to be seen for certain.

.. list-table::
   :header-rows: 1
   :widths: 13 33 32 22

   * - Reset alone
     - What it does
     - Ports meanwhile
     - First transfer after release
   * - ``rst_core_n``
     - Resets the partitions, the table controller and the status. The
       partitions return to their default parameters, so firmware writes
       ZONE_H0 and ZONE_H1 again. The table and the AXI registers keep
       their contents.
     - ``fe_s<n>_*``, ``dl_s<n>_ready`` and ``dl_s<n>_replay`` ignored.
       ``dl_s<n>_valid`` low, and a beat that was waiting is lost. Core
       commands over AXI answer SLVERR.
     - ``clk_core`` cycle 4
   * - ``rst_cfg_n``
     - Clears the AXI registers. The partitions and the table run on.
     - Every ``s_axi_*ready`` low, ``s_axi_bvalid`` and ``s_axi_rvalid``
       low.
     - AXI readies rise at ``clk_cfg`` edge 3
   * - ``rst_buf_n``
     - Clears the valid bits of both pass-through stages.
     - ``bm_in_valid`` ignored, ``bm_out_valid`` low. ``bm_out_data`` is
       not reset.
     - ``bm_in_valid`` of ``clk_buf`` cycle 2

Cycles and edges count from the first rising edge of the domain's clock after
the pin rises. A core reset takes effect at edge 5 after ``rst_core_n`` falls,
in the same cycle at all four partitions and at the top's core logic. The
interface specification, section Resets, gives the full behaviour.

Port timing
===========

The external delays below are the SoC's share of a cycle at the pins of
``tr_top``, and they are the same in both modes. They count from the mean
clock arrival at the block's registers, not from the clock pins, so they hold
once the SoC's tree brings its own registers to the insertion delays above.
Every minimum external delay is 0. Every input was timed as driven by a
``BUFx2_ASAP7_75t_R`` and every output into 4 fF. The block's own part is the
period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 36 12 26 26

   * - Ports
     - Clock
     - External delay
     - Inside the block
   * - ``fe_s<n>_sample``, ``fe_s<n>_gate``
     - clk_core
     - 345 ps in
     - 324.65 ps
   * - ``dl_s<n>_data``, ``dl_s<n>_valid``
     - clk_core
     - 275 ps out
     - 394.65 ps
   * - ``dl_s<n>_ready``, ``dl_s<n>_replay``
     - clk_core
     - 275 ps in
     - 394.65 ps
   * - ``s_axi_*``
     - clk_cfg
     - 620 ps in and out
     - 719.3 ps
   * - ``bm_in_*``, ``bm_out_*``
     - clk_buf
     - 400 ps in and out
     - 570 ps
   * - ``scan_in``, ``scan_out``
     - the chain's
     - 345 ps in, 275 ps out
     -

The requirements give the detector links an output delay only, so their
returns (``dl_s<n>_ready`` and ``dl_s<n>_replay``) are held to the same
275 ps. The reset pins have no input delay. Each is bounded to one period of
its clock from the pin to its synchronizer's first flop, with clock latency
left out and no hold check.

Inside the block the part of each path is split between the levels. The
partition's own constraints take 370 ps for the front end and ``scan_in``
outside its pins, which leaves it 299.65 ps of the 324.65 ps and the top
25 ps for its port buffer and the wire across the south strip. For the links
they take 379.65 ps, which leaves the partition 290 ps and the top 104.65 ps
for the north strip.

The downstream detector may hold ``dl_s<n>_ready`` low for at most 24
consecutive cycles, and after it has been low it must keep it high until
``dl_s<n>_valid`` falls. Within these two rules no beat is lost at any LANES
from 2 to 5. The front end is never stalled.

Pass-through
============

The buffer manager's 288 data bits and valid cross the block from west to
east on ``clk_buf`` through exactly two register stages, stage 1 in the west
column and stage 2 in the east column. Data at ``bm_in_*`` in ``clk_buf``
cycle c is at ``bm_out_*`` in cycle c + 2. There is no backpressure, and only
the valid bits have a reset. The SoC has 400 ps at each edge, in and out. That
leaves the block 570 ps from each pin to its stage and 970 ps between the two
stages across the die, after 30 ps of setup uncertainty.

Power
=====

The block takes its supplies on M9. VDD and VSS are straps 2 um wide that run
north to south over the whole die, each net at a 10 um pitch with the two nets
5 um apart, and the top's LEF gives these straps as its supply pins. The
partition's supply pins are its M5 straps, which the top's grid reaches
through M6 and M7.

The drop was analysed with ideal supplies at the feed points that
``signoff/tr_top.power.toml`` lists, which stand for the via arrays of the
SoC's grid. They form groups of five points spread over 16 um of one strap, a
group every 40 um in each direction. The VDD groups stand on the straps at
x = 10, 50, 90, 130, 170, 210 and 250 um, the VSS groups on those at x = 5,
45, 85, 125, 165, 205 and 245 um, and both are centred at y = 20, 60, 100, 140
and 180 um, which makes 175 points for each net. The SoC's via arrays must
land on these places, at least as densely, or the drop must be analysed again
with the SoC's own feed points.

The requirements give the block 2.5% static drop per rail from the feed
points down. Because the drops of the two levels add, 0.7% of it is the
partition's and 1.8% the top's. The drop of the SoC's grid above the feed
points is outside these figures, and it must fit in what the SoC's own
budget leaves beyond the block's 2.5%.

.. list-table:: Power and drop, run 020 (workload, typical corner at 0.70 V)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``tr_reader``, each
     - ``tr_top``, whole block
   * - power
     - 36.6 mW
     - 159.7 mW
   * - current per rail
     - 52 mA
     - 228 mA
   * - drop limit per rail
     - 0.7%
     - 1.8%
   * - VDD drop
     - 0.30%
     - 0.53% (3.71 mV)
   * - VSS drop
     - 0.27%
     - 0.45%

The power rests on 1.5 mW for every SRAM macro, so power, current and drop
are estimates. The top counts each partition with the power of the
partition's own whole run. Release 1.0 drew 67.4 mW a partition and 297 mW in
all; the SRAMs' clocks, which ran free then, are now gated to their access
cycles (the specification, section SRAM clocks), and ``make
power-breakdown`` gives the power of each level by unit and kind of cell.
The SRAM gates are open only in access cycles, so a workload that replays
more often, or writes the table more often, draws more than the bench's.

SRAM macros
===========

The 36 SRAM macros (``fakeram7_128x64``, eight in each partition and four in
the top) have only a typical timing view in the kit, which serves every
corner. The constraints derate them by 10%, early and late, in place of the
5% that every other cell gets. Every figure that rests on them is therefore
an estimate, namely the timing of the paths through the macros and the power
and drop above. The bank map gives the macros' instances and how the old
banks map onto them.

Scan
====

The block has full scan with 36 chains, and no chain mixes clocks. In shift
the tester drives all three clock pins at 5 ns (200 MHz) with ``scan_en``
high. ``scan_en`` is also the test enable of every register clock gate and
has its own buffer tree. It closes the SRAMs' clock gates, so the SRAMs take
no clock edge in shift and keep their contents; in capture an SRAM may read
or write, so its contents after a scan test are undefined. The constraints hold it at 1 in shift and at 0 in functional
mode, so its change between shift and capture is not timed inside the block.
ASAP7's scan flop has only an inverted output (QN), so the chains invert. The
scan chain file gives every chain's clock, length and flops in shift order.
Release 1.2's 40 new flops sit in chains 32 and 33, which grew from 257 and 258
flops. The spare flops are on no chain.

.. list-table:: Scan chains, run 020
   :header-rows: 1
   :widths: 24 30 20 26

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Clock
     - Flops
   * - 8n to 8n + 7
     - chains 0 to 7 of ``u_reader<n>``
     - clk_core
     - 671 each
   * - 32 and 33
     - top
     - clk_core
     - 291 and 264
   * - 34
     - top
     - clk_cfg
     - 401
   * - 35
     - top
     - clk_buf
     - 580

Spare cells
===========

Both levels hold spare cells for a later change in metal alone: 24 groups in
each partition and 66 in the top, one group on each point of a grid of about
20 um over the standard-cell rows. A group is an SDFHx1, two NAND2x1, two
NOR2x1, an AOI22x1, an OAI22x1, two INVx2, a BUFx4f, an AO22x1 (with an
inverter, the multiplexer) and a TIEHIx1, all RVT, with every input tied to
the group's TIELOx1 and every output open. Their instances are named
``spare_<group>_<kind>_<n>``. From any point of the rows, the nearest spare of
each kind is at most 27.7 um away along x plus y at the top and 23.7 um in a
partition, where the scan flop's is 40.2 um (run 020; the specification,
section Spare cells, gives each kind). The spare flops' clock pins are tied
low, so a timer lists them as unclocked registers (24 in a partition, 66 at
the top); the hand-off constraints leave them untimed, and the read-back
accepts that only where the clock pin is constant.

Views
=====

``make handoff`` builds the views of both levels into ``build/handoff``, one
folder a level, with a manifest that gives the size and checksum of every
file, and then reads every view back to check it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - the routed layout, with its top cell named after the level. The top's
       GDS has the partitions merged in.
   * - LEF
     - outline, signal pins, and supply pins on M5 only for the partition and
       on M9 only for the top. Every layer up to the level's own top layer
       (M5 for the partition, M8 for the top) is obstruction over the whole
       outline. The top's M9 holds nothing but its supply straps and is left
       open between them.
   * - Liberty
     - timing view of each level at slow (SS, 0.63 V, 100 C), typical (TT,
       0.70 V, 25 C) and fast (FF, 0.77 V, 0 C)
   * - latency
     - mean latency to the port registers, per corner
   * - netlist
     - routed gate-level Verilog. The partition's is flat, and the top's
       holds ``tr_reader`` as a cell in ``u_reader0`` to ``u_reader3``.
   * - SPEF
     - parasitics of each level's own nets. The ASAP7 platform has one set
       of extraction rules, so one SPEF serves every corner.
   * - SDC
     - one file per mode (``func``, ``shift``) and corner, written by the
       timer after the clock tree with every port delay against a named
       register clock pin, since each corner's mean clock arrival has its own
       nearest register. Read back in a fresh timer session, each gives
       sign-off's worst setup and hold slack within 0.36 ps (run 020). In
       ``shift`` the scan enable's constant stands on the pins it reaches, 1
       on the scan flops and 0 on the register clock gates' test enables, because a
       stock timer drops a clock gate's rising clock arc when its test enable
       is held at 1.
   * - pin order
     - ``flow/tr_top.pin_order.csv`` and ``flow/tr_reader.pin_order.csv``
   * - scan chains
     - every chain of each level with its clock, length and flops in shift
       order
   * - bank map
     - the old SRAM banks against the new macros
