Release 1.1
===========

Release 1.1 is commit 4415c3d. It gates each SRAM's clock to the cycles that
access it, puts the active parameter set and the replay read register behind
clock gates, sizes the partition's leaf clock buffers by load, and counts each
partition at the top with its own run's power (run 017 gives each step). It
was built from a clean clone with an empty build folder and signed off whole
at both levels, with the locked power goals among the goals, and then passed
sign-off's release bars at both levels with nothing open. Of the later
commits, 57d3bbc adds the SRAM edge count to the scan shift check, 07a82d5
changed the top's clock tree and 9fd73fd took that out again (run 019); the
rest are records, documents and pictures, so the later commits build the
same layouts.

Commands
--------

::

  git clone ... && cd release && mkdir build      # empty build folder
  make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record    # 66 minutes
  signoff run signoff/tr_reader.toml --release -j 3 --out build/signoff-release/tr_reader
  signoff run signoff/tr_top.toml --release -j 3 --out build/signoff-release/tr_top

``make signoff`` synthesized and laid out both levels (about 12 minutes), ran
the partition's whole sign-off and then the top's, the power breakdown, the
own checks and the hand-off with its read-back. The two release runs went side
by side once the top's whole run had ended, each with a folder of its own.

=================================  =========  ===================
GDS                                top cell   sha256
=================================  =========  ===================
``build/tr_reader/final.gds``      tr_reader  c10943c079be...
``build/tr_top/final.gds``         tr_top     4d0ae40f1a4e...
=================================  =========  ===================

Verdicts
--------

::

  SIGNOFF PASS tr_reader: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS tr_top: 31 passed; not applicable: frozen, antenna, record
  SIGNOFF PASS tr_reader: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (--release)
  SIGNOFF PASS tr_top: 32 passed; not applicable: frozen, antenna                        (--release)
  HANDOFF CHECK PASS: 35 of 35 checks pass
  timing_readback: PASS, 12 sessions within 1.0 ps of sign-off
  targets: PASS

The top's power check says ``each tr_reader counts with the 36.57 mW of its
own run``, so the top's power and drop carry the partitions' measured current.
Excerpts: ``excerpts/018-signoff-tr_reader.txt``, ``018-signoff-tr_top.txt``,
``018-checks-handoff.txt``, ``018-power.txt`` and ``018-signoff-release.txt``.

Power, before and after
-----------------------

Sign-off's power check on the bench's workload at the typical corner, summed by
``make power-breakdown`` (mW):

=========================  =========  =========  =========  =========
kind                       tr_reader  tr_reader  tr_top     tr_top
                           1.0        1.1        own, 1.0   own, 1.1
=========================  =========  =========  =========  =========
SRAMs                      32.29      4.36       16.11      0.55
flip-flops                 10.17      8.85       2.54       2.53
clock gates                0.01       0.02       0.00       0.00
buffers and inverters      7.18       5.66       4.40       4.17
other logic                5.78       5.68       0.01       0.01
SRAM figure, 1.5 mW each   12.00      12.00      6.00       6.00
partitions                 --         --         268.00     146.29
total                      67.43      36.57      297.05     159.55
goal                       46.0                  195.0
=========================  =========  =========  =========  =========

Leakage is 1.11 mW of the partition's total in both releases, almost all of it
in the SRAMs. The partitions' share at the top was a typed 67.0 mW each in
release 1.0 and is the partition's own 36.57 mW now.

Release 1.0's targets
---------------------

=================================  ================  ================  =========================
figure                             release 1.0       release 1.1       limit
                                   (run 015)         (run 018)
=================================  ================  ================  =========================
setup, partition / top             +11.8 / +21.3 ps  +15.2 / +46.5 ps  0
hold, partition / top              +9.6 / +8.6 ps    +9.6 / +6.9 ps    0
flat setup / hold                  +6.52 / +8.49 ps  +14.92 / +6.93 ps 0
port registers, top to partitions  19.4 / 4.1 ps     3.2 / 7.1 ps      34.5 ps apart
clk_core port register skew        10.1 / 7.3 ps     30.9 / 19.7 ps    34.5 ps from the mean
replay read path                   167.6 / 94.2 ps   162.0 / 88.0 ps   69.0 ps
drop, partition (VDD / VSS)        0.39 / 0.58%      0.30 / 0.27%      0.7%
drop, top (VDD / VSS)              1.25 / 1.07%      0.53 / 0.45%      1.8%
SLVT share, flat                   15.8%             15.9%             28%
starting utilization, flat         62.77%            62.82%            62 to 64%
outline                            50,275 um²        50,275 um²        49,700 to 50,500 um²
=================================  ================  ================  =========================

Slow / fast corner where two figures stand. Latencies, throughput, channels,
scan chains, routing layers, the hand-off check and the constraints' read-back
are as in release 1.0 (excerpts). Three figures are worse:

- The top's hold slack fell from +8.6 to +6.9 ps. Its worst path is now an
  input of the pass-through (``bm_in_data[191]`` to its first stage on
  ``clk_buf``), which none of the changes touched; the top's tree was rebuilt
  with the new partition views, and the pass-through's repairs came out
  differently. Flat hold fell from +8.49 to +6.93 ps on the same kind of path.
- The clk_core port registers lie up to 30.9 ps from their mean at the slow
  corner, against 10.1 ps. The partition's port registers now sit 237.8 ps
  behind its clock pin (246.5 ps in run 016), and the top brings each
  partition to its own registers' mean in whole delay buffers of about 28 ps,
  stopping within half a buffer. The four partitions ended at 372.9, 394.1,
  372.9 and 393.6 ps against a mean of 388.5 ps. A buffer count chosen nearest
  the mean, or a smaller delay cell, would narrow this. Run 019 tried sizing
  the last buffer: 20.9 ps, but its release run failed in the hand-off check,
  and the change was taken out again.
- The replay read path lost 5.6 ps in its first stage and 6.2 ps in its second.
  The macros' clocks now come through their gates and a buffer each, and the
  read register through a gate of its own; the clock tree script keeps the
  macros within 12 ps of their read registers, and both stages keep more than
  the 69.0 ps that the specification asks.

Scan shift and the SRAMs
------------------------

The specification says that ``scan_en`` closes the SRAMs' clock gates, so that
no macro takes an edge in shift. The scan shift check gained a count of the
SRAMs' clock edges after the release commit (57d3bbc), so the release run's
own checks did not yet hold it; run afterwards on these layouts it counted
none:

::

  scan_shift tr_reader: 0 SRAM clock edges in 735 shift cycles at 8 SRAMs; PASS
  scan_shift tr_top: 0 SRAM clock edges in 735 shift cycles at 36 SRAMs; PASS

On release 1.0's partition, whose SRAM clocks ran free, it counted 5,880
edges (every macro in every cycle) and failed.

CI
--

CI passed all 22 steps on a fresh clone at 4415c3d (41 minutes of steps) and
again at 9fd73fd (43 minutes), and the second build gave both levels' DEF
files byte for byte as sign-off judged them here.

What was not run
----------------

The kit's DRC deck over each whole die (run 016) and the flat drop analysis
(run 013) were not repeated on these layouts. The SRAM macros have only a
typical view, so their paths, the power and the drop are estimates.
