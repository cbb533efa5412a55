Release 1.3: the layout revision and ST_ALL, made in metal alone on release 1.2's layouts
=========================================================================================

Release 1.3 adds the layout revision in ID bits [15:8] and the read-only
register ST_ALL at 0x0C4 to the top, as a metal-only change on release 1.2's
routed layouts. The partition does not change. From this release on,
``rtl/``, the model and the benches hold the latest release's function, and
release 1.2's layouts, the base, are built by release 1.2's own make from a
checkout of its commit. This run is the release run at commit f025675: from
a clean clone with an empty build, ``make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` built the base and held 18 of its files to run 020's
checksums, made the change, signed off both levels whole, and ran the power
breakdown, the spares' reach, the own checks and the hand-off with its
read-back. ``signoff run --release`` then ran at both levels, each with a
folder of its own.

Four earlier release runs stopped or were left, each at a commit between
90384c1 and 46eb1e1, and built the same layouts (the DEF checksums below are
the same in all of them):

- At 90384c1 the top's synthesis did not run: the release's make held the top
  netlist as old, so a clean build never made it (``No such file or
  directory: 'build/eco/tr_top/synth.v'``). The synthesis now runs in a make
  without that (8945a39).
- At 8945a39 the partition's whole run said ``SIGNOFF FAIL tr_reader: 29
  passed; failed: frozen``, with ``error run: frozen.start is the final layout
  itself``: sign-off does not take a ``[frozen]`` start whose DEF equals the
  final layout, and the partition's DEF is release 1.2's byte for byte. The
  partition's configuration no longer has a ``[frozen]`` table, and
  ``eco/release.sha256`` holds its DEF equal to run 020's (d8f988f).
- At d8f988f both whole runs said SIGNOFF PASS (29 and 32 checks), and ``make
  signoff`` then stopped at the spares' reach, which fails at the top since
  the change used the spares over the slave (section Spares). The release run
  now goes on past a step that fails only where ``signoff/pending`` names it
  (46eb1e1).
- At 46eb1e1 ``make signoff`` passed end to end (1,821 s), and CI on a fresh
  clone failed one step only: ``signoff/pending`` still named the own
  equivalence run of the top, which now passed (exit 0 in 2 s; its earlier
  exit 2 had been on the first layout, whose decode was wrong). The row went,
  and sign-off's faults took ST_ALL with its nibbles swapped
  (``tests/faults/st_all_swapped.patch``, bf2a9bf), so the ``--release`` runs
  at 46eb1e1 were stopped and this run started at f025675.

This run started again from a clean clone.

Verdicts
--------

::

  start_check: PASS, 18 files                                          (base, release 1.2)
  start_check: PASS, 1 files                                           (partition copy)
  changed_layers: PASS, every component, pin and special net as at the start
  gds_layers: PASS                             (masks changed: V1 M2 V2 M3 V3 M4)
  SIGNOFF PASS tr_reader: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS tr_top: 32 passed; not applicable: antenna, record
  spare_reach: PASS, every kind within 30 um, SDFHx1 within 45 um     (tr_reader)
  spare_reach: FAIL, NAND2x1 reaches 65.15 um, above 30; ...           (tr_top, listed)
  scan_shift: PASS at both levels; four_state: PASS; flat_timing: PASS
  targets: PASS
  HANDOFF CHECK PASS: 35 of 35 checks pass
  timing_readback: PASS, 12 sessions within 1.0 ps of sign-off
  handoff_sdc_spare: PASS, the netlist as written passed and the damaged copy failed
  SIGNOFF PASS tr_reader: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (--release)
  SIGNOFF PASS tr_top: 33 passed; not applicable: antenna                               (--release)

``make signoff`` ended with exit 0 after 1,834 s. The base's own make also
printed release 1.2's start check of release 1.1's layouts (``start_check:
PASS, 2 layouts``).

Sign-off was version 1.6d. The top's whole run judged the change with the
``[frozen]`` check against release 1.2's routed DEF (excerpt
``021-frozen.txt``): ``base_layers``, pins, pin order and outline kept, and
the layers V4 to M9, V9 and Pad unchanged, with ``equiv`` and ``rtl`` against
the new synthesis and the RTL. CI ran on a fresh clone at f025675 with an empty
HOME, alongside this run: 28 of 29 steps passed, and the 29th, the top's
spares' reach (``eco-spares``), failed as ``signoff/pending`` lists it (26
minutes of steps). Excerpts: ``021-signoff-tr_reader.txt``,
``021-signoff-tr_top.txt``, ``021-signoff-release.txt``, ``021-frozen.txt``,
``021-metal-stage.txt``, ``021-checks-handoff.txt``, ``021-power.txt`` and
``021-drc-full-change.txt``.

========================================  ========================
file                                      sha256 (first 20 digits)
========================================  ========================
``build/base/eco/tr_reader/final.def``    4d014e59b2c24f44dd08
``build/base/eco/tr_top/final.def``       8da71c27ed5b3318bfad
``build/eco/tr_reader/final.def``         4d014e59b2c24f44dd08
``build/eco/tr_top/final.def``            49e02d2f700c104c825d
========================================  ========================

The base DEFs equal run 020's. Every release run and the working build gave
the change's DEFs byte for byte.

The change
----------

Synthesis of the new RTL on release 1.1's partition views, as the base top
was synthesized, and ``eco/cones.py`` on the two netlists give exactly the 10
registers of ``eco/changed_registers.txt`` (``u_axi.rdata_q[8:0]``,
``u_axi.rresp_q[1]``); 447 cones of other structure are proved unchanged in
function. The patch (``eco/patch_gates.tcl``) keeps each old next state and
widens it: 46 gates, mapped onto 46 spares in 8 groups (28, 36 and 56 to 61).
Five of them stand in for another kind: two AOI22s for NAND2s, and two NOR2s
and a NAND2 for inverters. Every input of a used spare left its tie net, and
no cell was added, removed, resized or moved, fill included:

====================================  ================
figure (sign-off's frozen check)      ``tr_top``
====================================  ================
cells_added                           0
cells_removed                         0
cells_resized                         0
cells_moved                           0
nets_rerouted                         90
router violations after the route     0
====================================  ================

The 90 nets are the 46 new ones and 44 that the patch taps or rewires (old
next states, the address and status outputs that it reads, and the tie nets
of the groups it uses). The excerpt ``021-metal-stage.txt`` lists every spare
used with its group and place, the length of each new net (1,665 um in all;
the longest, the buffered replaying tap of stream 0, 125.8 um) and the layer
comparisons.

Masks
-----

The changed nets were routed on M2 to M4 alone, every other wire held.

=========================================  =====================================
check                                      result
=========================================  =====================================
DEF, ``eco/changed_layers.py``             every component, pin and special net
                                           equal; wiring changed on M1 to M4 and
                                           V1 to V3 (90 nets)
GDS, ``flow/gds_layers.py``                V1, M2, V2, M3, V3, M4 differ; M1, V0
                                           and every layer from V4 up equal
sign-off ``[frozen]`` layers               V4 to M9, V9, Pad: 0 changes
=========================================  =====================================

Six masks changed: V1, M2, V2, M3, V3 and M4. The target, nothing above M4
and its vias, is met: V4 and up are release 1.2's masks. In the DEF the
router's V1 landings count as M1 wiring, but they lie inside the cells' M1
pins, so the M1 mask is unchanged.

Timing
------

==========================  ===============  ===============
figure (sign-off, slow)     release 1.2      release 1.3
==========================  ===============  ===============
top setup, worst            +38.6 ps         +25.8 ps
top hold, fast corner       +7.0 ps          +7.0 ps
clk_cfg group, worst        +125.5 ps        +87.5 ps
``u_axi.rdata_q[1]``        --               +87.5 ps
``u_axi.rdata_q[2]``        --               +99.1 ps
``u_axi.rdata_q[6]``        --               +121.3 ps
==========================  ===============  ===============

The changed registers' worst paths at sign-off are those of ``rdata_q[1]``
(from ``u_status.refused[0]``, through the old read multiplexer and the
AO22), ``rdata_q[2]`` (from ``u_status.replaying[0]``, the same way) and
``rdata_q[6]`` (from the address register ``raddr_q[4]``, through the new
decode). The stage's own report (router's extraction, ``m4_routed.txt``)
gives 31.7 to 229.2 ps for the ten, against 182.4 to 640.4 ps at the start.

The top's worst setup path, from ``u_status.replays[28]`` back to itself
(release 1.2's replay count), fell from +38.6 ps to +25.8 ps although no cell
of it changed. Sign-off's parasitics put 0.1 to 0.6 fF more on each of its
nets (``eco_u_status__171`` 2.18 to 2.79 fF): the change's new wires on M2 to
M4 run beside the count logic, between the status copies and the slave.
Timed in the router with the base's and the change's extracted SPEF, the same
path reads +39.5 and +25.2 ps.

Whole-die DRC
-------------

``make drc-full-change`` ran the kit's deck over release 1.2's top (the base,
run 020's DEF) and over release 1.3's top (this run's DEF), every rule, on
the GDS of the working build, whose DEF equals this run's:

==============  ==========  ==========  =====  =====
rule            base        change      gone   new
==============  ==========  ==========  =====  =====
M4.S.5          4,062       4,096       0      34
13 rules        4,970       5,004       0      34
==============  ==========  ==========  =====  =====

All 34 new markers are M4.S.5 edge pairs, the M4/M5 least parallel run that
the technology LEF does not give the router (run 016), and all lie within
0.1 um of the centre lines of the changed nets' wires (14 of them on the
centre lines themselves). No marker lies elsewhere, and none went away. The
twelve other rules with markers have the same counts. The base run took 54
minutes and the change's 49 (excerpt ``021-drc-full-change.txt``).

Spares
------

The change used 46 of the top's 858 spares (the TIELOx1 cells of each group
are not spares), in 8 groups, and no spare of the partition:

=========  ======  =========  ============================================
kind       used    left       groups that gave it
=========  ======  =========  ============================================
NAND2x1    13      119        36, 56 to 61
NOR2x1     9       123        36, 58 to 61
INVx2      7       125        58 to 61
BUFx4f     6       60         28, 56, 57, 59 to 61
AO22x1     4       62         36, 58 to 60
AOI22x1    3       63         58 to 60
OAI22x1    4       62         58 to 61
SDFHx1     0       66
TIEHIx1    0       66
=========  ======  =========  ============================================

The spares' reach now counts a spare only while it is free. The partition
passes as at release 1.2 (every kind within 23.7 um, SDFHx1 40.2 um). At the
top the groups next to the slave are nearly used up (59 and 60 keep only
their SDFHx1 and TIEHIx1, 58 those and its BUFx4f), and the reach over the slave fails
its 30 um bound for every logic kind:

.. code-block:: text

   spare_reach: build/eco/tr_top/final.def, 3426 rows, 8 macros or partitions, 858 spares, 46 of them used
   NAND2x1      119     65.15  (122.580, 189.540)
   OAI22x1       62     55.51  (152.739, 189.540)
   BUFx4f        60     53.87  (155.304, 189.540)
   NOR2x1       123     50.79  (132.408, 189.540)
   AO22x1        62     50.79  (134.757, 189.540)
   AOI22x1       63     43.61  (125.658, 189.540)
   INVx2        125     43.47  (141.291, 189.540)
   SDFHx1        66     27.27  (42.336, 189.540)

``signoff/pending`` names the miss (``eco-spares``), so ``make signoff`` and CI
go on past it. Spares cannot be added in metal, so the next change at the
slave needs longer wires or a layout from synthesis. The scan shift check
passed on every chain at both levels (the change adds no flop and the chains
are the base's), the four-state simulation of both routed netlists and
sign-off's gate-level simulation passed, and the spare flops stay off the
chains (targets check).

Run time
--------

From the file times of this run's logs and reports (four router threads,
sign-off with eight jobs, while a CI run shared the machine):

====================================================  =========
step                                                  minutes
====================================================  =========
base: release 1.1's layouts from synthesis            3.0
base: release 1.2's change on them                    1.6
change: synthesis, the metal stage, finish,           2.1
extraction, GDS, views, DEF and GDS comparisons
of which the metal stage                              0.3
whole sign-off of the partition                       6.6
whole sign-off of the top                             12.9
power breakdown, spares, own checks, hand-off,        4.4
read-back
``make signoff`` in all                               30.6
====================================================  =========

The metal stage takes 19 s, and the whole change, from synthesis of the new
RTL to the top's views, 1.1 minutes before the two layer comparisons. The
full flow from synthesis on ``rtl/`` (``make route``, the derivative path)
took 105 s for the top alone, with the partition's layout reused, in the
working build, its tree at 90384c1; building both levels from synthesis is what
the base's first step does, 3.0 minutes here. That build is not signed off,
and it reads the same layout revision as the release (design review, DR46).

Earlier releases
----------------

Release 1.2 is built from its commit in every release run of 1.3, as the base
(18 files equal to run 020's). Beside this run, ``make route`` in a checkout
of release 1.1's commit, 4415c3d, built both levels in 4.0 minutes, and their
DEFs equal run 018's (a189742007d146c280e8 and b14962ac89b552b2648c).

Targets
-------

Each of release 1.2's targets, from this run's sign-off reports and own
checks, against run 020:

=========================================  ================  ================  ================
target                                     limit             run 020 (1.2)     run 021 (1.3)
=========================================  ================  ================  ================
setup, partition (sign-off, slow)          >= 0              +15.2 ps          +15.2 ps
setup, top (sign-off, slow)                >= 0              +38.6 ps          +25.8 ps
hold, partition (sign-off, fast)           >= 0              +9.6 ps           +9.6 ps
hold, top (sign-off, fast)                 >= 0              +7.0 ps           +7.0 ps
flat setup / hold                          >= 0              +14.92 / +6.99    +14.92 / +6.93
power, partition (typical, workload)       <= 46.0 mW        36.575 mW         36.575 mW
power, whole block                         <= 195.0 mW       159.68 mW         159.68 mW
throughput per lane                        >= 1.45 GS/s      1.450011          1.450011
loop / replay latency (cycles)             <= 15 / <= 5      14 / 5            14 / 5
outline                                    1.39 to 1.41,     1.399,            unchanged
                                           49,700-50,500     50,275 um2        (frozen)
starting utilization, flat                 62 to 64%         62.89%            62.88%
channels                                   <= 12 um          4.32 um           4.32 um
SLVT share of cells, flat                  <= 28%            15.7%             15.7%
scan chains, partition / top               8 / 4             8 / 4             8 / 4
clk_core port register skew, slow / fast   34.5 ps           26.3 / 16.9 ps    26.3 / 16.9 ps
top to partitions, slow / fast             34.5 ps apart     8.6 / 4.0 ps      9.5 / 3.6 ps
drop, partition VDD                        0.7%              0.30%             0.30%
drop, top VDD                              1.8%              0.53%             0.53%
replay read path slack                     >= 69.0 ps        162.0 / 88.0      162.0 / 88.0
spares' reach, partition                   30 um (45 SDFH)   23.7 / 40.2 um    23.7 / 40.2 um
spares' reach, top                         30 um             27.7 um (placed)  65.2 um (free)
hand-off check                             every check       35 of 35          35 of 35
constraints' read-back                     within 1.0 ps     12 sessions       12 sessions
=========================================  ================  ================  ================

One target is missed: the top's spares' reach, now counted over free spares
only (section Spares); release 1.2's 27.7 um counted every placed spare. Three
figures got worse within their limits. The top's setup slack fell from +38.6
to +25.8 ps on a path that the change does not touch (section Timing). The
top's clk_cfg port registers moved from 390.8 to 391.7 ps at the slow corner,
so the top and the partitions now lie 9.5 ps apart (8.6 before); at the fast
corner they came nearer (4.0 to 3.6 ps). Flat hold fell from +6.99 to +6.93
ps. The new wires add capacitance beside those nets. The partition, its
figures and its power are release 1.2's, since its layout is.

What was not done
-----------------

- The own equivalence run proves the top only (``make eco-equiv``); the
  partition's netlist is release 1.2's, proved in the base checkout.
- The benches never read the status at the first clk_core edge of a core
  reset, where ST_S and ST_ALL can still show the flags from before it
  (design review, DR42); the interfaces now say so, and the RTL is as it was.
- The whole-die DRC ran on the working build's GDS, whose DEF equals this
  run's; this run's GDS files carry another write time.
- The partition's whole-die DRC was not repeated: its layout is release 1.2's,
  which run 020's record covers.
- No case moves a base cell by hand against the frozen check, since that
  would test sign-off's own check (design review, DR32).
