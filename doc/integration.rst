=================
Integration notes
=================

Granadilla-TR is handed to chip integration as one hard block, ``tr_top``. It
holds the four ``tr_reader`` partitions, the parameter table, the AXI4-Lite
slave and the buffer manager's pass-through, and its views come with those of
the partition. What each port and register does is in the interface
specification. The figures below come from run 022, the whole sign-off runs of
release 1.4 (release 1.3's figures are in run 021's record, release 1.2's in run
020's, release 1.1's in run 018's and release 1.0's in run 015's). Each table
names its run, so that a later run replaces the figures in place. Release
1.4.1 hands off release 1.4's layouts unchanged, and its sign-off runs (run
023) built the same DEFs and gave the same figures; only sign-off's die area
goal of the top changed, to 52,400 to 53,238 um², 62.5% to 63.5% of
release 1.4's netlists counted flat.

Release 1.4 repairs two faults of the partition's ports (interface
specification, sections Resets and Detector link) and is laid out from
synthesis. Its link FIFO holds 16 beats, which grew the partition, so the
outline is sized again for 63% starting utilization: the die is 272.16 x
194.4 um instead of 265.248 x 189.54 um, and the partitions stand at new
origins. The top's west pins keep their places, and most of its other pins have
moved (the pin order files in ``flow/``). The ports, registers and pin edges
are those of release 1.3.

Outline and pins
================

.. list-table:: Outlines, run 022
   :header-rows: 1
   :widths: 14 22 18 46

   * - Level
     - Size (um)
     - Die area (um²)
     - Orientation
   * - ``tr_top``
     - 272.16 x 194.4
     - 52,907.9
     - R0 in the SoC, long side east-west, front end to the south
   * - ``tr_reader``
     - 62.64 x 166.05
     - 10,401.4
     - R0, four times in ``tr_top`` at y = 2.16 um and x = 4.32, 71.28,
       138.24 and 205.2 um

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

Release 1.3 changes two addresses. ID bits [15:8] now hold the layout
revision, which is 0 in releases 1.0 to 1.2 and 1 in releases 1.3 and 1.4
(so ID does not tell those two apart), and at
LANES = 5 ID reads 0x4754_0105 where it read 0x4754_0005. Firmware that
compares the whole ID word must mask bits [15:8]. ST_ALL at 0x0C4 gathers the
status bits of the four streams in one read. Bit n is 1 while ST_Sn shows an
overflow or a refused request (bit 0 or bit 1), bit 4 + n while ST_Sn shows
stream n replaying (bit 2), and the other bits read 0. ST_ALL is taken from
the same status as ST_S in the same cycle, so it follows ST_CLEAR and every
reset exactly as ST_S does. Firmware can poll ST_ALL for overflows and
refused requests, which stay set until ST_CLEAR, and read the ST_S of a stream
when its bit n is set. Bit 4 + n is a level, not sticky: a replay that starts
and ends between two polls never shows in ST_ALL, although the replay count in
ST_S bits [23:16] takes it, so firmware that counts replays must read the
counts from ST_S. A read of 0x0C4 answers OKAY, where
it answered SLVERR as an unmapped address before release 1.3, and a write to
it answers SLVERR, as for every read-only register.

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
``clk_core`` port registers. In run 022 the AXI4-Lite port registers and the
partitions' port registers were 1.0 ps apart at the slow corner and 9.8 ps at
the fast one, and the ``clk_core`` port registers lay within 5.2 ps of their
mean at both corners, after the top's last delay buffer at each partition's
clock pin was sized to the gap.

The Liberty views are written by the timer from the routed layout and its
parasitics, with propagated clocks. Every arc in them, clock to output as
well as the setup and hold of every input, therefore already includes the
insertion delay inside the block. Each clock pin also carries that insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` tables, which give the
SoC's clock tree builder the latency to balance the pin against.

.. list-table:: Insertion delay at the clock pins, run 022 (Liberty clock tree path, least to greatest, rising edge at 20 ps input transition, from ``scripts/clock_pin_delays.py``)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level and clock
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - ``tr_top`` ``clk_core``
     - 346.7 to 416.4
     - 265.9 to 313.6
     - 219.6 to 255.7
   * - ``tr_top`` ``clk_cfg``
     - 393.7 to 406.2
     - 291.9 to 301.4
     - 231.4 to 238.9
   * - ``tr_top`` ``clk_buf``
     - 206.3 to 225.7
     - 159.0 to 174.7
     - 130.2 to 144.6
   * - ``tr_reader`` ``clk_core``
     - 229.6 to 260.5
     - 174.0 to 198.2
     - 140.7 to 163.3

Each level also has a ``.latency`` file for every corner, which gives the
mean latency from the clock pins to the registers behind the level's
functional ports. For the partition that is its ``clk_core`` port registers.
The top's ``fe_`` and ``dl_`` ports go straight to the partitions, whose
registers its file does not see, so the top's figure is a mean over its AXI4-Lite
registers on ``clk_cfg`` and its pass-through stages on ``clk_buf`` together.
For a single clock of the top, the Liberty figures above apply.

.. list-table:: Mean latency to the port registers, run 022 (``.latency`` files)
   :header-rows: 1
   :widths: 40 20 20 20

   * - File
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - ``tr_reader_<corner>.latency``
     - 230.0
     - 174.0
     - 142.2
   * - ``tr_top_<corner>.latency``
     - 238.6
     - 181.1
     - 147.6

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
       commands over AXI answer SLVERR, and writes that are no command
       (interface specification, section Core commands) answer OKAY.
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

.. list-table:: Power and drop, run 022 (workload, typical corner at 0.70 V)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``tr_reader``, each
     - ``tr_top``, whole block
   * - power
     - 37.4 mW
     - 162.8 mW
   * - current per rail
     - 53 mA
     - 233 mA
   * - drop limit per rail
     - 0.7%
     - 1.8%
   * - VDD drop
     - 0.27%
     - 0.55% (3.85 mV)
   * - VSS drop
     - 0.24%
     - 0.63% (4.39 mV)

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
The spare flops are on no chain.

.. list-table:: Scan chains, run 022
   :header-rows: 1
   :widths: 24 30 20 26

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Clock
     - Flops
   * - 8n to 8n + 7
     - chains 0 to 7 of ``u_reader<n>``
     - clk_core
     - 754 each, 755 in chain 7
   * - 32 and 33
     - top
     - clk_core
     - 277 and 278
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
each partition and 68 in the top, one group on each point of a grid of about
20 um over the standard-cell rows. A group is an SDFHx1, two NAND2x1, two
NOR2x1, an AOI22x1, an OAI22x1, two INVx2, a BUFx4f, an AO22x1 (with an
inverter, the multiplexer) and a TIEHIx1, all RVT, with every input tied to
the group's TIELOx1 and every output open. Their instances are named
``spare_<group>_<kind>_<n>``, and they are fixed in place. From any point of
the rows, the nearest spare of each kind is at most 27.6 um away along x plus
y at the top and 23.5 um in a partition (run 022; the specification, section
Spare cells, gives each kind). The spare flops' clock pins are tied low, so a
timer lists them as unclocked registers (24 in a partition, 68 at the top); the hand-off constraints leave them untimed, and the read-back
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
       sign-off's worst setup and hold slack within 0.13 ps (run 022). In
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

Known limitations
=================

These limitations of the block are known. Figures are from run 022 unless
another run is named.

Drop through the abstracts
--------------------------

The top's drop analysis reads each partition as its abstract. The abstract
cuts the partition's M5 supply straps into pieces one grid square long, so
that sign-off draws the current along them (with one shape a strap, the same
layout read 9.55%). Each piece draws the same current, however, while 79% of a
partition's power is drawn in its southern half. A flat analysis with every
partition's own layout (run 013, ``make ir-flat``) read 1.63% for the whole
block, within the 2.5% that the levels share, but it put the worst point at
the replay SRAMs of the partitions' south ends, where the abstract reads less.
The figure recorded is sign-off's.

Grid density
------------

The grid was designed for release 1.0's draw of about 300 mW in 0.05 mm²,
some four times the density that the plan assumed. The kit gives M6 to M9 the
same sheet resistance, so the top's grid uses M7, M8 and M9 far more densely
than a usual top (the specification, section Power).

SRAM timing view
----------------

The SRAM macros have only a typical timing view, so every figure that rests
on them is an estimate (section SRAM macros). That includes the power, which
rests on the kit's view and the specification's 1.5 mW a macro.

Power of other workloads
------------------------

The SRAM clock gates open only in access cycles, so the power figures hold for
the bench's workload. A stream that replays more, or a table that is written
more often, draws more.

Setup margin of the partition
-----------------------------

The partition's setup slack at sign-off's slow corner is +4.6 ps, on the path
from the ``dl_ready`` pin to the link FIFO's count. Layouts of this release's
partition that differed only in the FIFO's select logic or in the spares'
placement status ended between -8.3 and +13.2 ps in the layout's own timing
(run 022), so a small change to the partition can take this margin. The count
could take ``dl_ready`` as a late select, as the FIFO's clock gates do.

Hold margin of the top
----------------------

The top's hold slack at the fast corner is +4.1 ps at sign-off, on a path from
a pass-through input to its first stage (``bm_in_data[280]``), and the flat
timing of the whole block gives +4.06 ps, the block's smallest margin. Both
come on top of the 8 ps of hold uncertainty in the constraints.

Clock slew in the partition
---------------------------

The partition's leaf clock buffers (BUFx4f and BUFx6f) give a clock slew of
38.7 ps at its registers at the typical corner, against sign-off's limit of
60 ps.

Mean clock arrival
------------------

The clock tree script takes a clock's mean register arrival from a command of
the router's own rather than from OpenROAD's, so another router needs a
procedure of the project's in its place.

Buffers on scan_en
------------------

Between the ``scan_en`` port and readers 0 and 1 stand 14 and 15 buffers and
inverters, and 5 before readers 2 and 3, most of them from the timing repair.
The flow's constraints time ``scan_en`` as an input at the core period so that
shift paths get hold repair, while sign-off holds it constant in each mode, so
these cells serve no timed path. The hand-off check follows such strings with
a loop guard.

DRC beyond sign-off's windows
-----------------------------

Sign-off's DRC judges a seeded share of each die's 10 um windows (103 of the
top's 513), and it does not judge the rules that the kit's stock blocks break.
The kit's deck over each whole die with every rule (run 016, ``make
drc-full``, about two hours a level with 5 and 10 threads while other runs
shared the machine) found markers only in such rules: 123,923 markers in 9
rules on the partition's die and 1,067,014 in 13 rules on the top's. They lie inside the
kit's scan flops, clock gates and tie cells, in the grid's via arrays, and
between M4 and M5 wires, where the technology LEF gives the router no rule.
The kit's bar cuts at 216 nm M5 straps remove most of V4.M5.AUX.2, but their
pads on the SRAMs' supply bars break M4.W.3, which sign-off judges, so no grid
change was kept. ACTIVE.LUP.1 ran in a stepwise form that gives the deck's
region, not as the deck writes it. On release 1.2's partition it found
markers in the same 9 rules as in run 016, and release 1.3's record compares
the top's markers before and after its metal change. The whole-die run was not
repeated on release 1.1's layouts, on release 1.2's top or on release 1.4's
layouts, whose sign-off DRC (the seeded windows) passed.

GDS time stamps
---------------

The GDS files carry the time at which they were written, so runs are compared
by their DEFs. Run 022's release build and the working build it was laid out
in gave the same DEFs byte for byte.

Mutants explained rather than caught
------------------------------------

Six survivors of sign-off's mutant draw are explained in the testbench notes
(Testbenches, section Equivalent mutants) as unable to reach a port, rather
than caught by a test. Two of those arguments hold only at LANES = 5 or only
for the instance drawn.

Partition bench at the run limit
--------------------------------

The partition bench is at sign-off's limit of 12 runs, so the out-of-rule stall
pattern is a step of the stall run, not a run of its own.

Replay count in the top bench
-----------------------------

The top bench judges the replay count from the ports. It takes a rise of
``st_replaying`` from the replay's first beat and the partition's replay
latency, and it reads ST_S only on ``clk_cfg`` edges. Two requests three
cycles apart may count once or twice, depending on a write collision that the
bench cannot see, so it tests gaps of one and two cycles only. The top bench
is at sign-off's limit of 12 runs.

Four-state check of scan_out
----------------------------

The four-state check of the routed netlists does not judge ``scan_out``, which
there carries the last flop of each chain, a data register that may have no
reset. The check of the RTL still judges it.

Scan enable at the clock gates in shift
---------------------------------------

The hand-off constraints of shift mode hold the clock gates' SE at 0 where the
mode holds it at 1, because a stock timer drops the gates' rising clock arc at
1 (section Views). This kit's Liberty gives both values the same ENA checks,
which was read by hand, not by a script.

Reference pins of the hand-off constraints
------------------------------------------

The hand-off constraints' reference pins are chosen by the router's timer and
can differ from sign-off's, which moved a port path's slack by up to 0.48 ps
at the fast corner.

Latency file of the top
-----------------------

The top's ``.latency`` file averages its AXI and pass-through port registers,
which are on two clocks. Each clock's insertion delay is in the Liberty views
(section Clocks).

Layout revision
---------------

ID bits [15:8] read 1 in release 1.4, as in release 1.3, although every mask
of release 1.4 is new. The revision is set in the RTL, and release 1.4's RTL
change was held to the partition's two repairs, so firmware can not tell the
two releases apart by ID.

Status in the first edge of a core reset
----------------------------------------

The copies of the partitions' status beside the register block have no reset.
They take the partitions' cleared status one clk_core edge after the
partitions clear it, so a read that samples the status in the clk_core cycle
that begins at that first edge of a core reset can still show the overflows,
refusals and replays from before it, in ST_ALL and in ST_S bits [2:0], while
the replay counts and CTRL_STATUS bit 0 read 0 (interface specification, section Where requests meet). The
benches read the status in the first cycle out of a core reset and during it,
but not at that edge.
