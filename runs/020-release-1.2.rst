Release 1.2: the replay count, an engineering change on release 1.1's layouts
==============================================================================

Release 1.2 adds ST_S bits [23:16], the count of replays that each stream has
started, to the top, and spare cells to both levels, as an engineering change
on release 1.1's routed databases. The same change sizes the top's last delay
buffer at each partition clock pin, which run 019 had tried in the clock tree
stage. This run is the release run at commit 0b3a652: from a clean clone with
an empty build, ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` built
release 1.1's layouts, held them to run 018's checksums, made the change,
signed off both levels of it whole, and ran the power breakdown, the spares'
reach, the own checks and the hand-off with its read-back. ``signoff run
--release`` then ran at both levels, each with a folder of its own.

Two earlier release runs built the same layouts (the DEF checksums below are
the same in all three) and stopped on the project's own files:

- At f1c7d4f the top's whole run said ``SIGNOFF FAIL tr_top: 31 passed;
  failed: faults``, with ``count_wraps: build/eco/faults/count_wraps.patch
  must say in its first lines that it is a deliberate test bug``. The replay
  count's fault patch now opens with that line (5a084cf), and sign-off's fault
  check alone then passed 3 of 3 on that build. The same commit range adds
  the sweep's small case (``tests/faults/eco_sweep.sh``).
- At 5a084cf both whole runs and both ``--release`` runs passed, and ``make
  signoff`` then failed in the constraints' read-back with 19 problems: it
  resolved the names of sign-off's inputs from the patched copy's folder,
  whose ``build`` is the change's build folder, so that the start's DEF name
  led to the change's DEF and the change's DEF name to no file
  (``build/eco/tr_top/final.def has changed since sign-off's run``), and it
  counted the spare flops, whose clock
  pins are tied, as unclocked registers (24 in the partition and 66 at the
  top in each mode and corner). The read-back now takes the folder where
  sign-off ran (``--inputs-root``) and leaves a spare flop untimed only where
  its clock pin is constant; ``tests/faults/handoff_sdc_spare.sh`` puts one
  spare's clock on an AXI data input and must fail (a122410, 0b3a652).

This run started again from a clean clone.

Verdicts
--------

::

  start_check: PASS, 2 layouts
  SIGNOFF PASS tr_reader: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS tr_top: 32 passed; not applicable: antenna, record
  spare_reach: PASS, every kind within 30 um, SDFHx1 within 45 um     (tr_reader)
  spare_reach: PASS, every kind within 30 um                          (tr_top)
  targets: PASS
  HANDOFF CHECK PASS: 35 of 35 checks pass
  timing_readback: PASS, 12 sessions within 1.0 ps of sign-off
  handoff_sdc_spare: PASS, the netlist as written passed and the damaged copy failed
  SIGNOFF PASS tr_reader: 31 passed; not applicable: antenna, rebuilt, levels   (--release)
  SIGNOFF PASS tr_top: 33 passed; not applicable: antenna                       (--release)

Sign-off was version 1.6d. Both whole runs judged the change with the
``[frozen]`` check against release 1.1's routed DEF of each level (excerpt
``020-frozen.txt``), and with ``equiv`` and ``rtl`` against the patched RTL.
The top's power check counts each partition with the 36.575 mW of its own run.
CI ran on a fresh clone at 0b3a652 with an empty HOME, alongside this run: 30
of 30 steps passed, 42 minutes of steps. Excerpts:
``excerpts/020-signoff-tr_reader.txt``, ``020-signoff-tr_top.txt``,
``020-signoff-release.txt``, ``020-frozen.txt``, ``020-checks-handoff.txt``
and ``020-power.txt``.

=====================================  ===================================
file                                   sha256 (first 20 digits)
=====================================  ===================================
``build/tr_reader/final.def`` (start)  a189742007d146c280e8
``build/tr_top/final.def`` (start)     b14962ac89b552b2648c
``build/eco/tr_reader/final.def``      4d014e59b2c24f44dd08
``build/eco/tr_top/final.def``         8da71c27ed5b3318bfad
=====================================  ===================================

The three release runs and a working build gave these DEFs byte for byte. The
GDS files carry the time they were written, so their checksums differ from
run to run.

How the change is built
-----------------------

``rtl/``, the benches and the layout scripts stay as release 1.1 left them, so
make rebuilds its layouts exactly. The start check compares each level's
``final.def`` with ``eco/start.sha256``, written from run 018's layouts:

.. code-block:: text

   start_check: build/tr_reader/final.def equals the start
   start_check: build/tr_top/final.def equals the start
   start_check: PASS, 2 layouts

``tests/faults/eco_start.sh`` sees the check fail on a DEF with one changed
line and on a missing one. The change to the RTL (``eco/rtl.patch``) and to
the model, the top bench and its design description (``eco/bench.patch``) go
onto a copy of the tree in ``build/eco/src``, which generates the top's cases
from the patched model. Each level's ECO stage is one router session on its
start database, and the copy's make finishes, extracts and streams the result
with the flow's own rules. Sign-off judges the result with the configurations
in ``signoff/eco``, which include the same locked limits and a frozen table
whose start is release 1.1's routed DEF of that level.

The ECO stages
--------------

The partition gets spare cells only. The top gets the functional patch, its
new flops' clocks and scan chains, the clock pin trim, the repair and its
spares. In both, the fill comes out, the row edges kept for fill are closed
again, every start cell is locked while the new cells are legalized, the
wires of every touched net are removed, and an incremental global and
detailed route follows.

====================================  ================  ================
figure (sign-off's frozen check)      ``tr_reader``     ``tr_top``
====================================  ================  ================
cells_added                           288               1127
cells_removed                         0                 54
cells_resized                         0                 2
cells_moved                           0                 0
nets_rerouted                         111               667
router violations after the route     0                 0
====================================  ================  ================

The stages' own reports count 312 spare cells in the partition (24 groups of
13), and at the top 40 new flops, 293 copied gates, 2 leaf clock buffers and
858 spare cells (66 groups). The instance lists that sign-off's frozen check
wrote agree: 312 and 1,193 more cells than at the start, besides fill. Its
cells_added is lower by exactly one cell a spare group (24 and 66). Traced
after this run from the frozen check's instance lists (``start.v`` and
``final.v`` in its folder): the cell left out is each group's TIEHIx1, which
has no input and an open output, so the lists hold it with no connection
(``TIEHIx1_ASAP7_75t_R spare_00_tiehi_0 ();``). Every other added cell has a
connected pin and is counted, the spare scan flops included: 312 - 24 = 288
and 1,193 - 66 = 1,127. The top's 54 removed cells are the sweep's,
named in the frozen table, and the two resized ones are the trim's.

Run time
--------

From the file times of this run's stage logs and reports (four router
threads, sign-off with eight jobs, while a CI run shared the machine):

====================================================  =========
step                                                  minutes
====================================================  =========
start: synthesis to the top's views, both levels      5.6
change: copy, both ECO stages, finish, extraction,    2.5
views and the patched top's synthesis
of which the partition's ECO session                  0.1
of which the top's ECO session                        0.4
whole sign-off of the partition                       11.2
whole sign-off of the top                             20.8
power breakdown, own checks, hand-off, read-back      6.4
``make signoff`` in all                               46.4
====================================================  =========

The ECO's sessions take half a minute where the start's layouts take 5.6
minutes from synthesis. A full build of the patched RTL from synthesis
(``make eco-full``), the way a derivative would start, ran after this run at
07d68e8 in 5.2 minutes to both levels' views; ``flow/check_routed.py
build/eco/full`` passed 10 of 10 (no router violation, the top's setup +16.0
ps and hold +7.0 ps by the flow's own timer, against +28.4 and +5.1 ps for the
ECO's layout). That build was not signed off.

The functional patch
--------------------

``eco/cones.py`` compared release 1.1's synthesis of the top with the patched
RTL's, both against release 1.1's partition views. Of the registers paired by
the register records, 442 cones differ in structure, because synthesis
rearranges unchanged logic in the table controller and the slave; proved
equal as functions over the same leaves, 434 of them drop out. The changed set
is the 40 new registers (32 count bits and the clear's two delay stages of
four bits) and ``u_axi.rdata_q[23:16]``, exactly ``eco/changed_registers.txt``.
Their cones came in as 293 gates joined at 147 leaves (143 register outputs
and the four partitions' ``st_replaying`` pins), and the sweep from the cut D
pins removed 54 cells of the old read data logic. The new flops hang on two
leaf clock buffers of their own (the start's leaves drive 20 to 24 clock pins
of 24) and join chains 32 and 33, which grew from 257 and 258 flops to 291
and 264. The scan shift check passed on every chain with no SRAM clock edge,
and the project's equivalence proved each level's netlist equal to the
patched RTL.

The new count path, from each partition's ``st_replaying`` pin to its count,
is the top's worst setup path after the change. It was -56.1 ps on placement
estimates before the repair and +38.6 ps at sign-off, against +46.5 ps for
release 1.1's worst path.

The clock pin trim
------------------

Release 1.1's top reaches each partition's clock pin through delay buffers of
about 28 ps each, stopping within half a buffer of the top's own mean, so the
port registers of the four partitions ended 26.8 ps apart. The trim sizes the
last delay buffer at each pin to bring the partition nearest the mean, taking
only a size that fits the free sites at the buffer's own place:

.. code-block:: text

   trim u_reader0/clk_core: port registers at 361.8 ps at the start, 361.8 ps at the trim, 362.8 ps routed, against 368.9 ps routed
   trim u_reader1/clk_core: port registers at 387.0 ps at the start, 381.4 ps at the trim, 381.7 ps routed, against 368.9 ps routed
   trim u_reader2/clk_core: port registers at 360.1 ps at the start, 360.1 ps at the trim, 361.1 ps routed, against 368.9 ps routed
   trim u_reader3/clk_core: port registers at 386.6 ps at the start, 376.2 ps at the trim, 376.9 ps routed, against 368.9 ps routed

u_reader1 took BUFx3 (BUFx6f would have come 9.5 ps from the start's mean of
367.3 ps, but is wider than the 0.378 um free beside the buffer) and u_reader3
BUFx6f. The rule can only resize or add, and readers 1 and 3 keep two delay
buffers each, so they stay 8 to 13 ps above the mean. The targets check gives
the clk_core port registers' skew as 26.3 ps at the slow corner and 16.9 ps at
the fast one, against 30.9 and 19.7 ps in release 1.1 and a limit of 34.5 ps.
Run 019's 20.9 ps came from taking buffers out and resizing freely inside the
clock tree stage, which the frozen placement of the ECO does not allow.

The scan enable's buffers
-------------------------

Between the ``scan_en`` port and readers 0 and 1 stand 16 and 17 buffers and
inverters, as in release 1.1: three of the scan stitch's enable tree and 13 or
14 of the timing repair's rebuffering. The flow's constraints leave
``scan_en`` free, so that shift paths get hold repair, and so the repair times
it in the functional mode as an input at the core period into each partition's
``scan_en`` pin, whose setup arc carries the partition's own enable tree to
5,368 flops. Sign-off holds ``scan_en`` constant in each mode, so these
buffers serve no path that it times. The ECO added none on that net and
removed none, since the top's frozen placement keeps every start cell; their
cause lies in the flow's constraints, which a derivative layout can change.
The hand-off check now follows such a string to its logic with a loop guard
(commit 36bc120) and passed 35 of 35 on these layouts.

Release 1.1's targets kept
--------------------------

Each of release 1.1's targets, from this run's sign-off reports and own
checks, against run 018:

=========================================  ================  ================  ================
target                                     limit             run 018 (1.1)     run 020 (1.2)
=========================================  ================  ================  ================
setup, partition (sign-off, slow)          >= 0              +15.2 ps          +15.2 ps
setup, top (sign-off, slow)                >= 0              +46.5 ps          +38.6 ps
hold, partition (sign-off, fast)           >= 0              +9.6 ps           +9.6 ps
hold, top (sign-off, fast)                 >= 0              +6.9 ps           +7.0 ps
flat setup / hold                          >= 0              +14.92 / +6.93    +14.92 / +6.99
power, partition (typical, workload)       <= 46.0 mW        36.57 mW          36.57 mW
power, whole block                         <= 195.0 mW       159.55 mW         159.68 mW
throughput per lane                        >= 1.45 GS/s      1.450011          1.450011
loop / replay latency (cycles)             <= 15 / <= 5      14 / 5            14 / 5
outline                                    1.39 to 1.41,     1.399,            unchanged
                                           49,700-50,500     50,275 um2        (frozen)
starting utilization, flat                 62 to 64%         62.82%            62.89%
channels                                   <= 12 um          4.32 um           4.32 um
SLVT share of cells, flat                  <= 28%            15.9%             15.7%
scan chains, partition / top               8 / 4             8 / 4             8 / 4
clk_core port register skew, slow / fast   34.5 ps           30.9 / 19.7 ps    26.3 / 16.9 ps
top to partitions, slow / fast             34.5 ps apart     3.2 / 7.1 ps      8.6 / 4.0 ps
drop, partition VDD                        0.7%              0.30%             0.30%
drop, top VDD / VSS                        1.8%              0.53% / 0.45%     0.53% / 0.45%
replay read path slack                     >= 69.0 ps        162.0 / 88.0      162.0 / 88.0
routing layers                             as locked         sign-off routing  sign-off routing
                                                             passed            passed
hand-off check                             every check       35 of 35          35 of 35
constraints' read-back                     within 1.0 ps     12 sessions       12 sessions
=========================================  ================  ================  ================

Two figures got worse. The top's setup slack fell from +46.5 to +38.6 ps: its
worst path is now one of the new count paths, from ``u_reader3/st_replaying``
to ``u_status.replays[28]``. The patch's cells stand in the middle of the
north strip (the specification's picture of the change), so the counts of the
outer readers, 0 and 3, come from furthest away. The port registers of the top
and the partitions now lie 8.6 ps apart at the slow corner, against 3.2 ps:
the trim lowered readers 1 and 3 by 5 and 10 ps, which brought the clk_core
registers together (30.9 to 26.3 ps) but moved the partitions' mean (386.8 to
382.2 ps) away from the top's clk_cfg port registers (390.0 to 390.8 ps). At
the fast corner the two came nearer (7.1 to 4.0 ps). Both stay inside their
limits. Power rose by 0.13 mW at the top (the count and the spares) and by 2
uW a partition (the spares' leakage).

What was not run
----------------

- The kit's DRC deck over the top's whole die (``make drc-full``) was not run
  on release 1.2's layout; sign-off's DRC judged its seeded windows.
- No case moved a start cell by hand against the frozen check, since that
  would test sign-off's own check (design review, DR32).
- ``make eco-full`` builds the patched RTL from synthesis. Neither of its two
  builds was signed off, and the first, before its folder was fixed, wrote
  over the ECO's results in a working build, which were built again the same.

After the release run
---------------------

Three runs followed on a working build at 57497e3, whose layouts have the same
DEFs as this run's.

The kit's DRC deck over the partition's whole die (``make -C build/eco/src
BUILD=build drc-full-tr_reader``, five klayout jobs, 69 minutes) found
markers in the same 9 rules as run 016's layout (excerpt
``020-drc-full-tr_reader.txt``), all among those that sign-off leaves
unjudged because the kit's stock blocks break them too:

===============  ==============  ==============
rule             run 016, die    run 020, die
===============  ==============  ==============
LIG.LISD.S.7     1,072           1,520
LIG.S.4-5        21,469          21,517
M1.S.2           21,594          21,630
M4.S.3           32              50
M4.S.4           22              32
M4.S.5           3,534           3,392
V0.S.1           298             432
V2.M3.AUX.2      46,102          46,102
V4.M5.AUX.2      29,800          29,800
===============  ==============  ==============

Run 016's layout is not release 1.1's, which was not run through the deck, so
the differences belong to releases 1.1 and 1.2 together; which cells or wires
the added markers of LIG.LISD.S.7, V0.S.1, M4.S.3 and M4.S.4 lie in was not
traced. Each job ran to its end and wrote its report,
but the script then stopped with ``klayout wrote no report in
build/tr_reader/drc_full/jobs/0``: a ``make eco-full`` started meanwhile had
copied the tree into ``build/eco/src`` again, which removed the folder that
the script ran in, so it could no longer find the reports by their relative
paths. The five reports were merged with the script's own ``load`` and
``merge`` and counted with ``--recount``. Anything that runs inside the
patched copy must not share the machine with a make that copies it again.

``make signoff-start`` signed release 1.1's layouts off again from this tree:
``SIGNOFF PASS tr_reader: 30 passed`` and ``SIGNOFF FAIL tr_top: 31 passed;
failed: record``, with ``cell_area_um2: 1216.1, recorded as 1347.2`` and
``synth_cells: 4085, recorded as 4333``. Every other check passed; the record
check compares with ``runs/signoff.csv``, which now holds release 1.2's
figures, and release 1.1's stay in run 018's record.

``make eco-full`` is described under Run time.

