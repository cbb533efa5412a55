The kit's DRC deck over the whole die
=====================================

Sign-off runs the kit's KLayout deck on a seeded sample of 10 um windows (36 of
the partition's 119, 103 of the top's 513). Before release we ran the same deck
once over the whole die of both levels, as a record beside sign-off. The deck is
``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``, run in batch by KLayout 0.30.8.
The layouts are those of run 010, built at commit e7192c1, and the GDS files
are the ones its sign-off judged (same sha256):

===============================  =========  ================  ===========
GDS                              top cell   size              sha256
===============================  =========  ================  ===========
``build/tr_reader/final.gds``    tr_reader  61.0 x 161.3 um   b73f69e5...
``build/tr_top/final.gds``       tr_top     265.3 x 189.6 um  3334d890...
===============================  =========  ================  ===========

The top holds the partition's GDS four times. The table macros of both levels
are empty cells (the kit has no layout for them), so the deck sees nothing
inside them.

The stage
---------

``flow/drc_full.py`` writes copies of the deck under
``build/LEVEL/drc_full/jobs/`` with the thread count pinned, runs KLayout, merges
the reports into ``build/LEVEL/drc_full/LEVEL.lyrdb`` and counts its markers by
rule into ``build/LEVEL/drc_full/summary.txt``. It exits with 2 when the deck
cannot run, stops or times out, or leaves a report that is missing or cannot be
read, and with 1 when there are markers. ``make drc-full-tr_reader``,
``make drc-full-tr_top`` and ``make drc-full`` run it from ``flow/drc_full.mk``
on the GDS as it stands, outside CI.

The deck runs in deep (hierarchical) mode. There a single KLayout run kept
little more than one core busy for most of its time, whatever its thread count,
so the script shares the deck's rule sections (### WELL, ### FIN, ...) among
single-threaded jobs. Each job is a full copy of the deck's set-up and layers
with every n-th section.

ACTIVE.LUP.1 is left out. It sizes every transistor's active by 30 um and
merges the result, and on a whole die that did not finish in any mode:

=================================  =========  ======================================  =======
deck setting                       level      where it stood                          stopped
=================================  =========  ======================================  =======
deep, 4 threads (the deck as is)   tr_reader  ACTIVE.LUP.1, 45 min without progress   61 min
deep, 4 threads (the deck as is)   tr_top     ACTIVE.LUP.1                            36 min
tiled, 20 um, 4 threads            tr_reader  GATE.AUX.2 (1 mm sizing), 20 min        23 min
tiled, 62 um, 4 threads            tr_reader  GATE.AUX.2, 9 min                       14 min
flat                               tr_reader  ACTIVE.LUP.1, 30 min without progress   45 min
flat                               tr_top     GATE.S.1, behind the deep run           45 min
=================================  =========  ======================================  =======

A scratch script that merged only the partition's 60,935 sized NMOS actives did
not finish in 25 minutes either. The same rule with its 30 um sizing done in
three merged steps (1, 4 and 25 um, which gives the same region for rectilinear
shapes) took 4 s on the partition and 23 s on the top. It found one cluster of
NMOS and one of PMOS devices on each level, holding 436 and 5,237 taps, and no
marker. That was a scratch check, not the deck.

Runs and times
--------------

The partition ran through the stage whole. The top's stage run finished three of
its four jobs, and its fourth was still in V1's enclosure checks after 2 h 34
min (each of them had taken 15 minutes on the partition alone). We stopped it,
so that run ended with exit 2 and no summary, and ``build/tr_top/drc_full/``
holds the three finished jobs only. Six of the fourth job's seven sections were
then run by hand from the same job deck, with its deep line removed and 40 um
tiles. V1 spent 45 minutes on the first of its two enclosure lines and was
stopped in the second after 69 minutes, so its nine rules were not checked on
the top.

=========  =============================================  ===================  ========
level      sections                                       jobs                 time
=========  =============================================  ===================  ========
tr_reader  all but ACTIVE.LUP.1                           6 of 1 thread        79 min
tr_top     WELL, GCUT, LIG, M3, M4, M6, M8                stage job, 1 thread  102 min
tr_top     GATE, SDT, M1, V2, V4, V6, V8                  stage job, 1 thread  76 min
tr_top     ACTIVE, LISD, M2, V3, V5, V7, V9               stage job, 1 thread  21 min
tr_top     FIN, NSELECT/PSELECT, V0                       tiled, 2 threads     62 min
tr_top     M5, M7, M9                                     tiled, 1 thread      4 min
tr_top     V1                                             tiled, 3 threads     stopped
=========  =============================================  ===================  ========

Markers
-------

Deep mode reports a marker once in the cell where it lies, so a marker inside a
kit cell or a via cell stands for every placement of that cell. The tables give
both counts, and "on the die" multiplies each marker by its cell's placements.
The tiled runs count flat and merge touching markers, so their counts are not
in the same units (the top's 332 V0.S.1 markers cover all 1,176 places that the
partition's run gives for its four copies). The last column is sign-off's own
count in its windows. Every one of sign-off's markers lies at a marker of this
run, and no rule shows here that sign-off's windows did not.

The partition's run, with the make target's settings but no time-out:

::

  python3 flow/drc_full.py --gds build/tr_reader/final.gds --top tr_reader \
    --out build/tr_reader/drc_full --jobs 6 --threads 1 --skip ACTIVE.LUP.1
  drc_full: FAIL tr_reader: 3934 markers in 257 rules, 4758 s, build/tr_reader/drc_full/summary.txt

Partition (3,934 markers in 10 of 257 rules):

============  =========  ==========  ================================================  ========
rule          in report  on the die  where                                             sign-off
============  =========  ==========  ================================================  ========
M4.S.5        3,726      3,726       M4 wires and via pads of the router               1,669
M4.S.3        55         55          M4 pads of the router's vias                      32
M4.S.4        39         39          M4 pads of the router's vias                      24
GATE.S.1      44         44          kit cells in the north row                        44
V2.M3.AUX.2   10         46,102      supply via arrays VIA23_1_8 and VIA23_1_2         19,618
V4.M5.AUX.2   5          29,800      supply via array VIA45_1_5                        10,145
M1.S.2        14         21,594      kit cells SDFHx1, SDFHx2, SDFHx3 (L)              2,261
LIG.S.4-5     9          21,469      kit cells SDFHx1, SDFHx2, SDFHx3 (L)              2,245
LIG.LISD.S.7  24         1,056       kit cells TIELOx1, TIEHIx1 (L)                    70
V0.S.1        8          294         kit cells TIELOx1, TIEHIx1, ICGx1 (L)             23
total         3,934      124,179                                                       36,131
============  =========  ==========  ================================================  ========

Top (248 of 257 rules, V1's nine missing; 14 rules with markers):

============  ==========  ==========  ================================================  ========
rule          in report   on the die  where                                             sign-off
============  ==========  ==========  ================================================  ========
M4.S.5        4,264       15,442      M4 wires and via pads, 3,726 in each reader       2,802
M5.S.5        430 tiled   430         the top's own M5 wires and via pads               308
M4.S.3        73          238         M4 pads of the router's vias                      34
M4.S.4        136         160         M4 pads of vias, 128 in the top's own routing     16
GATE.S.1      77          209         kit cells in the readers' north rows and in the   99
                                      top's rows at y 1.6 and 163.6
V2.M3.AUX.2   20          253,102     supply via arrays VIA23_1_8 and VIA23_1_2         54,124
V4.M5.AUX.2   10          156,555     supply via array VIA45_1_5                        31,522
V5.M6.AUX.2   16          24,304      supply via arrays VIA56_2_5, via5_6_312_288       8,466
V6.M7.AUX.2   28          98,784      supply via array via6_7_544_288                   20,015
V7.M8.AUX.2   182         329,966     supply via array via7_8_544_2000                  65,880
M1.S.2        16          92,368      kit cells SDFHx1, SDFHx2, SDFHx3 (L)              4,674
LIG.S.4-5     10          91,860      kit cells SDFHx1, SDFHx2, SDFHx3 (L)              4,653
LIG.LISD.S.7  24          4,224       kit cells TIELOx1, TIEHIx1 (L)                    66
V0.S.1        332 tiled   332         kit cells TIELOx1, TIEHIx1, ICGx1 (L)             40
total         5,618       1,067,974                                                     192,699
============  ==========  ==========  ================================================  ========

What the markers are
--------------------

Coordinates are in um on the level's die.

- V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2 want every
  via as wide as the upper metal across its length. All of them lie in the
  supply grid's via arrays, where each cut sits inside a wider strap or pad. At
  (137.700, 94.025) on the top a 32 nm V7 cut of the 26 x 7 array
  ``via7_8_544_2000`` sits in the 2 um M8 strap at y 94 to 96. At
  (53.199, 161.190) on the partition an 18 nm V2 cut of ``VIA23_1_8`` sits under
  the array's own 270 x 28 nm M3 pad. The arrays come from the grid's
  connections in ``flow/pdn.tcl`` (M2 to M3 and M2 to M5 at lines 57 and 58, M5
  to M8 at lines 70 to 72 and 76).
- M1.S.2, LIG.S.4-5, LIG.LISD.S.7 and V0.S.1 are reported inside the kit's own
  cells (SDFHx2_ASAP7_75t_L at (34.943, 80.645) on the partition,
  TIELOx1_ASAP7_75t_L at (17.382, 80.548)), so every placement of those cells
  carries them, whatever lies around it.
- GATE.S.1 checks the gate pitch. The kit's cells end their gates at different
  heights: 0.2755 um for inverters and buffers, 0.275 um for fillers and taps,
  and 1.5 to 2 nm short of those at both ends for SDFHx1. Every marker sits at
  such a step between neighbouring cells: on the partition's north edge, where
  no row lies beyond, at (43.119, 161.0) and at (46.575, 161.136) between an
  INVx1, a half filler and a BUFx2, and on the top at (160.191, 1.7) on its
  south edge and at (134.595, 163.7) between an SDFHx1 and a BUFx2.
- M4.S.3, M4.S.4, M4.S.5 and M5.S.5 are routing. M4.S.5 asks for 44 nm of
  parallel run between shapes on adjacent tracks: at (241.012, 189.432) on the
  top two M4 wire ends on neighbouring tracks overlap by 1 nm. M4.S.3 and M4.S.4
  mark tips closer than 40 nm on adjacent tracks, as at (161.313, 171.459), where
  the M4 bar of the grid's ``VIA34_1_6`` stack ends 28 nm short of a via pad on
  the next track. The kit's technology LEF gives M4 end-of-line and corner
  rules but none on the least parallel run of neighbouring wires, so the router
  never sees M4.S.5.

We have not judged any of these rules harmless. Sign-off names them as rules
that the kit's blocks break too and does not judge them. This run shows that,
V1 on the top and the rules listed below aside, the whole die breaks no rule
that sign-off's windows had not already shown.

Bad input
---------

The stage was seen to fail on a scratch GDS of two 24 nm M4 tracks 12 nm apart:
``M4.S.1: 2``, exit 1, and ``make drc-full-tr_reader`` with ``BUILD`` pointed at
it stopped with Error 1. The same tracks 24 nm apart gave PASS. A missing GDS, a
GDS cut short, a report cut short, no report, a KLayout run stopped by a signal
and one stopped by ``--timeout`` each gave exit 2 with the reason, never a count.

Not run
-------

- ACTIVE.LUP.1, in any form of the deck, on either level (only the scratch
  check above).
- The nine V1 rules on the top, and the top's FIN, NSELECT/PSELECT, V0, M5, M7
  and M9 sections in deep mode.
- The deck's grid and angle section, which the deck itself switches off
  (``OFFGRID = false``).
- Anything inside the table macros, which have no layout.
- Layouts built after run 010.
