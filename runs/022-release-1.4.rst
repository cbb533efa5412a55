Release 1.4: the partition's first sample set and a 16-beat link FIFO, laid out from synthesis
===============================================================================================

Release 1.4 repairs two faults at the partition's ports. In the first cycle
out of a core reset the window took the sample set that the pins held in the
last reset cycle as samples 0 to LANES - 1, so every later sample index was
LANES too high, and the link FIFO lost beats within the detector's stall rules
when sectors and gaps were one to three cycles long. The sample port register
is now cleared in reset and the write packer's index starts at -LANES, and the
FIFO holds 16 beats. The FIFO adds 672 flops to each partition, more than the
spares can make, so both levels are laid out from synthesis again, on an
outline sized again for 63% starting utilization.

This run is the release run at commit 042fde1: from a clean clone with an
empty build, ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` laid out
both levels from synthesis, signed off both levels whole, and ran the power
breakdown, the spares' reach of each level, the own checks and the hand-off
with its read-back. ``signoff run --release`` then ran at each level, each
with a folder of its own.

Verdicts
--------

::

  SIGNOFF PASS tr_reader: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF OPEN tr_top (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, record
      fail die_area_um2/max: 52908 (at most 50500)        (listed in signoff/pending)
  spare_reach: PASS, every kind within 30 um, SDFHx1 within 45 um     (tr_reader)
  spare_reach: PASS, every kind within 30 um                          (tr_top)
  scan_shift: PASS at both levels; four_state: PASS; flat_timing: PASS
  targets: PASS
  HANDOFF CHECK PASS: 35 of 35 checks pass
  timing_readback: PASS, 12 sessions within 1.0 ps of sign-off
  handoff_sdc_spare: PASS, the netlist as written passed and the damaged copy failed
  SIGNOFF PASS tr_reader: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (--release)
  SIGNOFF FAIL tr_top (not signed off): 31 passed; failed: goals; not applicable: frozen, antenna   (--release)

``make signoff`` ended with exit 0 after 37.3 minutes. The top is not signed
off: its one open item is the die area goal (section The outline), and
``--release`` takes no open item. Sign-off was version 1.6d. CI ran on a fresh
clone at 4325238, which differs from 042fde1 in ``tools/README.rst`` alone,
with an empty HOME, alongside this run: 24 of 24 steps passed in 25.9
minutes. Excerpts: ``022-signoff-tr_reader.txt``, ``022-signoff-tr_top.txt``,
``022-signoff-release.txt``, ``022-checks-handoff.txt`` and ``022-power.txt``.

Both levels are laid out by four router threads. The release build and the
working build gave the same DEFs byte for byte:

=======================================  ========================
file                                     sha256 (first 20 digits)
=======================================  ========================
``build/tr_reader/final.def``            13ccdd498060dba08de8
``build/tr_top/final.def``               443856b597a57a3f71f9
=======================================  ========================

An earlier release run at dd10ea7 built the same layouts. The partition's
whole run passed, and the top's failed on two checks: ``rebuilt`` still named
the feed point file of the metal changes' base build (``there is no file
build/base/tr_top/power_sources.toml``), and the pending row for the die area
goal named the goal rather than its item, ``die_area_um2/max``, so sign-off
called the row unused. CI at the same commit failed the hand-off: 20 of the
top's M5 pins stood one track from their places in the pin order file. The
three fixes (340cb70, 042fde1) leave the layouts as they were.

Function
--------

The repairs follow the interface specification: no port takes a transfer while
the logic behind it is in reset, and no beat is lost within the two stall
rules at any LANES from 2 to 5. The reference model and its cases changed with
them. New cases replay the first-cycle faults (``reader_reset_window``,
``reader_reset_first_word``, ``reader_reset_start_read``,
``reader_reset_skip_return``, ``top_reset_window``) and the stall patterns with
short sectors (``reader_stall_short_sectors``, ``reader_stall_random_sectors``,
``reader_stall_replays``). On release 1.3's RTL, 6 of the partition bench's 12
runs and 5 of the top bench's 12 fail with them; on this release's RTL all
pass, and sign-off's bench check passed at both levels. A probe at LANES = 2
passed every new case on the new RTL and failed them on the old, except the
random-sector stall case. The largest FIFO occupancy in those cases was 14
beats at every LANES from 2 to 5, and the specification's sizing gives 16
(section Link packer and FIFO).

The link FIFO
-------------

A FIFO of 16 places read by a multiplexer, as the 10-place one was, did not
route in the old outline: global routing ended with 214 tracks over after 100
iterations and 753 after the repairs, and the router left 91 violations and
4 open nets in the write packer at x = 17 to 24 um, y = 143 to 151 um. A
shift FIFO, in which the head register loads only from the first two places,
needs 17% less wire (global routing's demand 365,504 against 439,072). With the
held places as a thermometer code instead of a count, the clock tree stage took
1,667 repair buffers and global routing stopped with 56% of the die over
capacity, so the count stayed.

In the shift FIFO the pin ``dl_ready`` selected every place's data through the
write select, and the partition's worst path in the layout's own slow-corner
timing ran from ``dl_ready`` to a place's D input (-1.2 ps). With the data
select made from the count alone, the worst path moved to the places' clock
gate enables (-8.3 ps):

::

  Startpoint: dl_ready (input port clocked by clk_core)
  Endpoint: u_packer.u_fifo.g_place[9].u_store_gate.u_icg
   379.6  624.7 v input external delay
  ...
  -8.3   slack (VIOLATED)

The gates' clock arrives some 115 ps before the mean register arrival that
the input delay refers to. Each gate's enable is now worked out from registers
for both values of ``dl_ready``, which only picks one, and the worst path
moved to an interpolator (+13.2 ps in the same timing).

The outline
-----------

CI at db2d8db failed four steps on the old outline, and its excerpt shows
three: the partition's setup (-1.3 ps), the floorplan check, which counted the
partition's 24 tied spare flops as scan flops on no chain, and the targets
check with one target missed. This release's netlists fill the old outline at
66.2%, against the targets' 62 to 64%. In the
working build the top's spares' reach failed too, at 76 um in the
pass-through columns. The 16-beat FIFO took the partition's cells from
4,490.6 to 4,896.8 um² (LEF areas). The floorplan steps of the specification
give 272.16 x 194.4 um at 62.89%, with partitions of 62.64 x 166.05 um.

The top's pins moved with their partitions, 1.728 um a partition, a whole
number of M5 and M7 tracks. The top's M5 strap pitch follows the partition
pitch, so pins came under M5 and M7 straps within 2.16 um of the edges, and
the router drew wires outside the die and shorted ``fe_s3_sample`` pins (22
violations). Moving 36 pins off straps at the edge left 11, moving 69 more off
every strap that crosses the edge band left one (``scan_in[14]`` against the
south M6 strap), and two more tracks for that pin left none.

The old outline was tried again with this FIFO, since sign-off's die area
goal holds it. At 79% of the partition with its macros, global routing left
20.9% of the partition above capacity and 224 tracks over, and the router left
38 violations along the M5 strap at x = 10.1 um near the north edge, with the
spares fixed after placement. Without that, global routing stopped with 46.2%
of the partition over capacity. The release keeps the outline at 63%, and the
goal stands open in ``signoff/pending``: its range is 63% of the netlists
frozen before this release, by its own note.

Spares
------

A spare group's line of cells is 5.4 um, wider than a pass-through column, and
only the cells inside the column joined its placement region, so legalization
pushed the rest of every column group to the column's ends: the top's reach
was 78.3 um. With the whole group in the region it is 27.6 um. On the taller
partition the later legalizations moved the northern groups up to 19 um from
their points (36.9 um); with the spares fixed at the end of the placement
stage every kind is within 23.5 um, the scan flops within 23.1 um.

Timing
------

Sign-off's worst setup path of the partition runs from the ``dl_ready`` pin to
the FIFO's count (+4.6 ps at the slow corner); in the layout's own timing the
worst was an equalizer's product (+2.2 ps). The FIFO's count takes
``dl_ready`` through its pop, and could take it as a late select as the clock
gates now do; that was not tried. The top's worst hold path at the fast
corner runs from ``bm_in_data[280]`` to its first pass-through stage
(+4.1 ps), and the flat timing of the whole block gives +4.06 ps. The
``clk_core`` port registers lie within 5.2 ps of their mean at both corners,
against 26.3 ps in release 1.3, whose clock tree release 1.2's change could
only trim.

Targets
-------

Each of release 1.3's targets, from this run's sign-off reports and own
checks, against run 021:

=========================================  ================  ================  ================
target                                     limit             run 021 (1.3)     run 022 (1.4)
=========================================  ================  ================  ================
setup, partition (sign-off, slow)          >= 0              +15.2 ps          +4.6 ps
setup, top (sign-off, slow)                >= 0              +25.8 ps          +54.6 ps
hold, partition (sign-off, fast)           >= 0              +9.6 ps           +9.3 ps
hold, top (sign-off, fast)                 >= 0              +7.0 ps           +4.1 ps
flat setup / hold                          >= 0              +14.92 / +6.93    +6.52 / +4.06
power, partition (typical, workload)       <= 46.0 mW        36.575 mW         37.361 mW
power, whole block                         <= 195.0 mW       159.68 mW         162.77 mW
throughput per lane                        >= 1.45 GS/s      1.450011          1.450011
loop / replay latency (cycles)             <= 15 / <= 5      14 / 5            14 / 5
outline                                    1.39 to 1.41,     1.399,            1.400,
                                           49,700-50,500     50,275 um2        52,908 um2 (open)
starting utilization, flat                 62 to 64%         62.88%            62.89%
channels                                   <= 12 um          4.32 um           4.32 um
SLVT share of cells, flat                  <= 28%            15.7%             11.8%
scan chains, partition / top               8 / 4             8 / 4             8 / 4
clk_core port register skew, slow / fast   34.5 ps           26.3 / 16.9 ps    5.2 / 5.2 ps
top to partitions, slow / fast             34.5 ps apart     9.5 / 3.6 ps      1.0 / 9.8 ps
drop, partition VDD / VSS                  0.7%              0.30 / 0.27%      0.27 / 0.24%
drop, top VDD / VSS                        1.8%              0.53 / 0.45%      0.55 / 0.63%
replay read path slack                     >= 69.0 ps        162.0 / 88.0      188.4 / 91.4
spares' reach, partition                   30 um (45 SDFH)   23.7 / 40.2 um    23.5 / 23.1 um
spares' reach, top                         30 um             65.2 um (free)    27.6 um
hand-off check                             every check       35 of 35          35 of 35
constraints' read-back                     within 1.0 ps     12 sessions       12 sessions,
                                                                               0.13 ps at most
=========================================  ================  ================  ================

The die area is the one goal missed, and ``signoff/pending`` lists it. The
partition's setup slack fell by 10.6 ps, to the FIFO's count; the top's and
the flat hold slack fell by 2.9 ps, and the flat setup slack by 8.4 ps. The
partition draws 0.8 mW more than release 1.3's, and the block 3.1 mW more.

Run time
--------

From the file times of this run's logs and reports (four router threads,
sign-off with eight jobs, while a CI run shared the machine for the last
twenty minutes): synthesis and layout of both levels with their views took
about 6 minutes (the partition's DEF at 3.0 minutes, the top's at 4.8), the
whole sign-off of the partition about 10 and of the top 16.9, and the power
breakdown, spares, own checks and hand-off about 4. ``make signoff`` took
37.3 minutes in all.

What was not done
-----------------

- The kit's DRC over each whole die (``make drc-full``) was not run on these
  layouts; sign-off's DRC of the seeded windows passed at both levels.
- The top's flat drop analysis (``make ir-flat``) was not run.
- The old outline was not closed; the trials above are the evidence that it
  does not route with this FIFO.
- The layout revision in ID was not raised: release 1.4 reads 1, as release
  1.3 does, since its RTL change was held to the two repairs.
