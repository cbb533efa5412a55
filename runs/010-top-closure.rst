Top closure: drop, port register balance, bus crossing
======================================================

Run 009 left the top's static drop at 9.55% against its 1.8% share, the
top's AXI port registers 61 ps behind the partitions' port registers, and one
DRC marker. The new targets check also showed the pass-through detouring
through the strips. Each cause was read from the reports and fixed in one
pass; the layouts were then rebuilt from synthesis after the last RTL change.

Drop
----

Sign-off's drop analysis wrote the current of every segment. On each of the
partition's M5 supply straps the current ran from both ends towards one node
at the strap's middle (10.7 mA on the last segment), so the analysis drew each
partition's whole 67 mW on its middle row, where the worst point was. The top's
grid was not the main resistance. With the supply straps of the partition's
abstract cut into pieces one grid square long, the same layout read 2.12%
(a scratch analysis with sign-off's settings, not a sign-off run). Its worst
points were then the table macros and the top's own cells in the north strip.

The kit gives M6 to M9 the same sheet resistance (0.38 to 0.40 ohm a square in
sign-off), so M7 now repeats every 5.4 um and M8 and M9 are 2 um straps every
10 um. A first try paired the M6 straps so that the south strip had both nets
below the readers' M5 band; its VSS read 3.74% at a cell in the south strip
and the pair at the north edge shorted four link pins, so one extra pair in the
south strip took its place.

========================================  ==========  ==========
top grid                                  VDD drop    VSS drop
========================================  ==========  ==========
run 009                                   9.55%       8.72%
abstract's supply straps cut (scratch)    2.12%       --
and M7, M8, M9 denser                     1.11%       1.03%
========================================  ==========  ==========

::

  PASS  ir           2 of 2 items passed, 436 s
  figures: power_mw=301.64 ... ir_drop_pct=1.1057 ir_drop_mv=7.74

Port register balance
---------------------

At the top, the timer reads a partition's clock pin arrival with its view's
insertion delay already taken off, and the tree builder sees only the pins: it
reached the readers' clock pins at about 120 ps and the top's own registers at
about 375 ps. The partition's abstract now writes the mean latency from its
clock pin to its port registers (229.9 ps slow), and the top's tree stage adds
delay buffers at each reader's clock pin until the two agree, before clk_cfg is
balanced. One BUFx4 a reader was enough.

::

  u_reader0/clk_core: 1 buffers, port registers at 348.5 against 345.0
  clk_cfg: 10 buffers at the root, mean latency 338.0 against 344.8 of clk_core

=================================  ===========  ===========
port registers, flat, slow         run 009      run 010
=================================  ===========  ===========
top (clk_cfg, AXI)                 394.7 ps     365.3 ps
partitions (clk_core)              333.8 ps     375.8 ps
apart (limit 34.5 ps)              61 ps        10.5 ps
=================================  ===========  ===========

Pass-through
------------

The bus pins took the whole west and east edges, and the resizer buffered long
bits through the strips. On run 009's layout the new check found 117 of 288
bits with a repeater in every channel and 218 with one in a strip. The pins
and the stage columns now reach only as far as the readers, each bit gets one
repeater in every channel on nets kept from the resizer, and the inverters
between the stages join the first stage's column. A first try left the second
stage's own inverter in the east column, so 159 bits went east, back west and
east again; moving it fixed that.

::

  pass-through repeaters in every channel   288 bits   288 bits   PASS
  pass-through repeaters in the strips      none       0 bits     PASS

DRC marker
----------

The M3.S.6 marker of run 009 stood where a top M3 strap, at the top's pitch
of 5.436 um, met a reader's M3 strap (pitch 5.4 um) at the reader's north edge,
about 20 nm apart corner to corner. The top's M3 straps now stop 0.135 um short
of the readers' north and south edges.

Own checks on the final layouts
-------------------------------

=====================  =====================================================
check                  result
=====================  =====================================================
scan shift             8 of 8 chains of the partition, 36 of 36 from the top
four-state simulation  no control output unknown in 400 cycles after reset
flat timing            func: setup +10.16 ps (slow), hold +7.98 ps (fast);
                       shift: hold +8.70 ps (fast)
targets                all met (flat starting utilization 62.77%, SLVT 13.7%)
=====================  =====================================================

Sign-off
--------

After the last RTL change both levels were rebuilt from synthesis and run
through sign-off whole. The partition's run says SIGNOFF PASS (29 checks), and
its figures were recorded. The top's first whole run, with ``--record``, passed
30 checks, among them levels (the partition's PASS), DRC with no marker, drop
and every timing check, and failed only on the pending row of the M3.S.6 marker,
which it no longer finds; the row was removed. Excerpts stand in
``runs/excerpts/010-*``.

=============================  ==============  ==============
figure (sign-off)              tr_reader       tr_top
=============================  ==============  ==============
setup slack, slow corner       +14.5 ps        +51.0 ps
hold slack, fast corner        +9.4 ps         +8.8 ps
static IR drop                 0.53%           1.25%
power on the workload          67.5 mW         297.0 mW
DRC markers judged             0               0
cells, all levels              31,694 synth.   130,795
=============================  ==============  ==============

::

  FAIL  drc          3 of 4 items passed, 1977 s
          fail pending/rule/M3.S.6: nothing fails under the pending row tr_top:drc:rule/M3.S.6: remove the row
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF FAIL tr_top (not signed off): 30 passed; failed: drc; not applicable: frozen, antenna, record

The second whole run of the top, with the row removed and the figures just
recorded, says SIGNOFF PASS:

::

  PASS  drc          3 of 3 items passed, 1541 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS tr_top: 32 passed; not applicable: frozen, antenna

The mutant draw of the first run left three survivors that pass the bar but still
need a test or an argument: ``replay_writer.sv`` line 66 and
``replay_reader.sv`` line 96, both in the bench's table of mutants that cannot
reach a port, and a new one, bit 1 of ``group_q[lane]`` in ``link_packer.sv``
line 203.
The second run's draw also left ``param_regs.sv`` line 128,
``shd_complete`` stuck at 1 in ``u_reader3`` (control draw).

RTL changes of this pass
------------------------

Two RTL changes came before the rebuild, both in commit 36486fb, at which the
RTL is frozen. The review's case DR5 asks that each cfg/core request holds
until acknowledged, and the bench could not see inside; ``cfg_core_link`` now
asserts it in simulation, and the fault ``request_dropped`` fails all ten top
runs on the assertion. The code that repeated itself across the filter lanes
(the Booth digits and the rounding and saturation stages) became shared
functions and the module ``filter_sum``; each changed module was proved equal
to its old version, and the partition went from 31,911 to 31,702 synthesized
cells.

Tests added after the sign-off runs
-----------------------------------

The survivors above got tests or a written argument after run 010, in the
benches and the reference model only: the cases ``reader_double_close``,
``top_double_close`` and ``top_gate_mid_load``, and a step of the top's axi
run with gates rising across a zone load. Lock, design and bench pass at both
levels with them. CI then ran bench, coverage and mutants again at commit
53e3de6 and passed; the draw's survivors (detector.sv line 78,
link_packer.sv line 203 bit 0, interp_lane.sv line 118 at the partition;
replay_writer.sv line 66, replay_reader.sv line 96 at the top) are all rows of
the bench's table of mutants that cannot reach a port.
