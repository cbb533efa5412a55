Power recovery: SRAM clocks, rarely loaded registers and the partition's leaf buffers
=====================================================================================

The locked limits gained a goal on power: at most 46.0 mW for the partition and
195.0 mW for the top, on the bench's workload run. Release 1.0 (run 015) drew
67.43 and 297.05 mW. This run finds where the power goes, removes the largest
share at its cause, takes two smaller savings that the reports justify, and
records the candidates that were not taken. Each step below was measured by
sign-off's power check (``--only power`` with its own output folder) on a
layout of its own, and summed by ``scripts/power_breakdown.py``. The release
run that signs all of it off whole is run 018.

Where the power went
--------------------

Release 1.0, by kind of cell (``make power-breakdown``; the full tables are in
``excerpts/017-power-release-1.0.txt``, and run 016's, within 0.1 mW of them,
in ``excerpts/017-power-run-016.txt``):

=====================  ==========  ==========  ==================================
mW, workload, TT       tr_reader   tr_top own  note
=====================  ==========  ==========  ==================================
SRAMs                  32.29       16.11       31.26 / 15.60 dynamic, on clk
flip-flops             10.17       2.54
buffers and inverters  7.18        4.40        the clock tree 4.14 at the
                                               partition
other logic            5.78        0.01
SRAM figure per macro  12.00       6.00        1.5 mW each, the specification's
partitions             --          268.00      typed 67.0 mW each
total                  67.43       297.05
=====================  ==========  ==========  ==================================

The kit's view of fakeram7_128x64 charges 1.345 pJ at every rising and every
falling clock edge, whether ``ce_in`` is high or not, and every macro's clock
ran free. A replay bank is written about once in 13 cycles on the workload and
read only during replays, so almost all of that energy bought nothing.

Steps and figures
-----------------

Each row is a layout of the partition built with the commits named and the
earlier ones, measured by sign-off with ``--only power,slack,clocks,
electrical,corners``; the tables by unit and kind are in
``excerpts/017-power-steps.txt``.

===================================  =========  =========  ========  ========
layout (partition, sign-off)         power mW   setup ps   hold ps   tree mW
===================================  =========  =========  ========  ========
run 016 (release 1.0 RTL)            67.40      +14.7      +9.3      4.14
SRAM gates (ff57d8d, 2bc3a29)        39.00      +17.8      +9.0      3.92
and register gates (7e05cd6)         37.04      +17.4      +9.8      3.26
and leaf buffers by load (4415c3d)   36.57      +15.2      +9.6      2.62
===================================  =========  =========  ========  ========

SRAM gates. Each replay bank's pair of macros and each table macro takes its
clock through a clock gate opened only in its access cycles (specification,
section SRAM clocks; review rows DR23 to DR27). The partition's macros fell
from 31.26 to 3.33 mW dynamic, the table's from 15.60 to 0.03 mW. The clock
tree script taps each gate's clock where its macros' mean arrival comes nearest
to that of their read registers:

.. code-block:: text

   u_replay.g_clock[0].u_gate.u_icg: tap clknet_3_0_0_clk_core, macros at 268.5 against read registers at 270.0
   u_replay.g_clock[3].u_gate.u_icg: tap clknet_3_2_0_clk_core, macros at 271.0 against read registers at 273.5
   u_table.g_clock[2].u_gate.u_icg: tap clknet_7_1_0_clk_core, macros at 376.1 against read registers at 384.3

The replay read path kept its tenth of a period: macro to read register
164.0 ps of slack and replay unit to window 78.7 ps on that layout (172.5 and
91.7 ps in run 016; the target is 69.0 ps). The top's own power fell from
28.94 to 13.24 mW (sign-off, ``--only power``, which then counted the
partitions at 0 mW since no partition run matched the layout; the breakdown
script fails on such a run).

Register gates. The active parameter set (about 620 flops) loads only in reset
and at an activation, and the replay read register (256 flops) only while a
replay runs or a read lands; each now has clock gates (review row DR28).
u_params fell from 1.18 to 0.17 mW, the replay unit's flops from 1.31 to
0.99 mW, and the clock tree, whose gated branches now rest too, from 3.92 to
3.26 mW.

Leaf buffers. Every clock buffer was a BUFx12. A leaf drives about 20 fF, for
which a BUFx6f has the delay of a BUFx12 at half its internal energy (Liberty,
TT), so the partition's tree builder now picks leaf drivers from BUFx4f and
BUFx6f: 186 BUFx4f and 126 BUFx6f leaves under 83 BUFx12. The tree fell from
3.26 to 2.62 mW and the partition from 37.04 to 36.57 mW. The clock slew at
register pins rose from 32.8 to 42.4 ps, within sign-off's limit, the skew
fell from 26.7 to 21.1 ps, and the setup slack fell by 2.2 ps. It costs no
target, so it is kept, although it saves the least of the three steps. The top keeps its
BUFx12 tree, since its hold margin (+6.8 ps in run 016) is the block's
smallest and its own tree draws only 1.5 mW.

Candidates not taken
--------------------

- SLVT cells on paths with slack: the partition's 12,725 SLVT cells leak
  0.055 mW at TT, sign-off's power corner, of the logic's 0.081 mW. A swap of
  every one of them would save less than 0.06 mW a partition and cost delay on
  paths that keep about 15 ps. Not tried.
- Data that toggles while nobody reads it: the interpolators, equalizers and
  error stage compute in every cycle, gap cycles included, and draw most of the
  8.8 mW of flops and 5.6 mW of other logic left. Holding them in gap cycles
  changes their outputs there, which the locked bench compares in every cycle
  against the reference model, so it is not a power-only change. Not tried.
- The top's leaf buffers: see above. Not tried.

What was not checked here
-------------------------

The figures of this record come from ``--only`` runs on single layouts, not
from whole runs; run 018 signs off the final layouts whole. The SRAM's power is
what its typical-only Liberty view and the specification's 1.5 mW per macro
state, so every figure with SRAMs in it is an estimate.
