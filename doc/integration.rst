=================
Integration notes
=================

Granadilla-TR is delivered as one hard block, ``tr_top``, with its four
``tr_reader`` partitions inside. It is a 1.4:1 outline of 265.248 x 189.54 um,
long side east-west, with the front end on the south edge, the detector links
and AXI4-Lite on the north edge, and the buffer manager's pass-through entering
at the west and leaving at the east. This page lists what the SoC must provide
at the block's pins and what it gets back. Ports and registers are in the
interface specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Frequency
     - What the SoC provides
   * - clk_core
     - 1.45 GHz
     - from the front end, at the south edge
   * - clk_cfg
     - 725 MHz
     - clk_core divided by two in the SoC's clock controller, with its rising
       edges aligned to rising edges of clk_core at the block's pins. The
       AXI4-Lite ports must be driven and sampled on this clock at the
       boundary.
   * - clk_buf
     - 1.0 GHz
     - asynchronous to the others, at the west edge

The paths between clk_cfg and clk_core are timed as synchronous, with clk_cfg
generated from clk_core and no offset at the pins. Any skew between the two
pins adds to the setup and hold of those paths, so it must stay within the
uncertainty that the block is signed off with (20 ps on clk_core, 40 ps on
clk_cfg). Which clk_core edge is aligned does not matter, because every
crossing inside the block is a level or a held toggle.

The top's tree brings the partitions' port registers, its own clk_core
registers and its clk_cfg registers to one mean latency from the clock pins,
234 ps at the slow corner and 145 ps at the fast corner (run 010, written with
the top's timing views as ``tr_top_CORNER.latency``). The SoC's clock tree
should treat the block's clk_core and clk_cfg pins as sinks with that
insertion delay.

In scan shift the tester drives all three clock ports at 5 ns (200 MHz) with
``scan_en`` at 1. The block has 36 chains, eight per partition and four at
the top, and every chain inverts.

Resets
======

``rst_core_n``, ``rst_cfg_n`` and ``rst_buf_n`` are active low and may be
asserted and released at any time, each alone or together. The block
synchronizes each of them itself. Because every flop inside has a synchronous
reset, the reset's own clock must run while it is asserted, and the reset must
stay low for at least two cycles of that clock.

A core reset drops ``dl_s<n>_valid`` without a handshake, so the downstream
detector must treat a beat that was waiting as lost. It also returns the
partitions to their default parameters, so firmware writes ZONE_H0 and
ZONE_H1 again after it. The parameter table keeps its contents through every
reset, as long as the block is powered. A cfg reset leaves the streams
running.

Detector link
=============

The downstream detector must keep two rules on each ``dl_s<n>_ready``:

* it is low for at most 24 consecutive clk_core cycles, and
* after it has been low, it stays high until ``dl_s<n>_valid`` falls.

Within these rules no beat is lost at any LANES from 2 to 5. A stall beyond
them drops whole beats at the FIFO input, which the stream's status register
shows as an overflow bit and a count. ``dl_s<n>_replay`` is a request in every
cycle in which it is high.

The front end delivers a sample set in every cycle and is never stalled.

Port budgets
============

The external delays are the SoC's share of a cycle at the block's pins. The
block's budget is what is left inside, after 20 ps of setup uncertainty on
clk_core, 40 ps on clk_cfg and 30 ps on clk_buf. The partition budgets are
set in the partitions' own constraints and leave about 35 ps for the top's
wires and buffers on each side.

.. list-table::
   :header-rows: 1
   :widths: 26 14 18 42

   * - Ports
     - Clock
     - External delay
     - Block budget
   * - ``fe_s<n>_*``
     - clk_core
     - 345 ps in
     - 325 ps from the pin to the partition's input register. At the
       partition's pins, 380 ps input delay.
   * - ``dl_s<n>_data``, ``dl_s<n>_valid``
     - clk_core
     - 275 ps out
     - 395 ps from the partition's output register to the pin. At the
       partition's pins, 310 ps output delay.
   * - ``dl_s<n>_ready``, ``dl_s<n>_replay``
     - clk_core
     - 275 ps in
     - 395 ps to the first register. At the partition's pins, 310 ps input
       delay. The requirements give only the link's output delay, so the
       return signals are held to the same figure.
   * - ``prm_*``, ``st_*``, ``rst_n`` (partition, inside the top)
     - clk_core
     - 
     - 300 ps input and output delay at the partition's pins
   * - ``s_axi_*``
     - clk_cfg
     - 620 ps in and out
     - about 719 ps from the pin to the first register and from the last
       register to the pin
   * - ``bm_in_*``, ``bm_out_*``
     - clk_buf
     - 400 ps in and out
     - 570 ps from each pin to its stage, and 970 ps between the two stages
       across the die

Power
=====

The block takes its supplies on M9, where its LEF gives the M9 straps of VDD
and VSS as supply pins, with an M8 and M9 mesh below, and uses M1 to M7 for
signals. It is checked with the SoC's grid standing in as groups of feed
points, one group every 40 um in each direction spread along 16 um of an M9
strap, so the SoC's grid must provide via arrays at least that dense. The
block's static IR drop stays within 2.5% per rail, 0.7% in the partitions and
1.8% in the top, at 1.5 mW per SRAM macro. The drop of the SoC's own grid
comes on top.

Hand-off views
==============

The Makefile builds the views of both levels, ``tr_top`` and ``tr_reader``,
from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - layout of each level, the top with the partitions merged in
   * - LEF
     - abstract of each level, pins and obstructions
   * - Liberty
     - timing abstract of each level, at the slow, typical and fast corners
   * - netlist
     - routed gate-level Verilog of each level
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - constraints of each level, per mode (``func``, ``shift``)
   * - DEF
     - routed design of each level, with the placement of every pin
   * - latency
     - mean clock latency to the port registers of each level, per corner
   * - scan chains
     - the flops of every chain of each level, in shift order
   * - bank map
     - the map from the old 256x128 banks to the new 128x64 banks

The SRAM macros are modelled with the kit's typical view only, so timing
figures that rest on them, including those in the Liberty views, are
estimates.
