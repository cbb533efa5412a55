Release 1.0
===========

Release 1.0 is commit f0efc4a. It was built from a clean clone with an empty
build folder and signed off at both levels, then passed sign-off's release
bars at both levels with nothing open. The later commits add only this record,
the recorded figures, documents and pictures.

Commands
--------

::

  git clone ... && cd release && mkdir build      # empty build folder
  make signoff SIGNOFF_FLAGS=--record              # 104 minutes
  signoff run signoff/tr_reader.toml -j 4 --release --out build/signoff-release/tr_reader
  signoff run signoff/tr_top.toml -j 4 --release --out build/signoff-release/tr_top

``make signoff`` synthesized and laid out both levels (about 10 minutes), ran
the partition's whole sign-off (35 minutes) and then the top's (49 minutes),
the own checks (scan shift, four-state, flat timing, targets), and the
hand-off with its read-back of every view and of the constraints against
sign-off's slack (about 7 minutes). ``--record`` renewed ``runs/signoff.csv``.
The partition's release run went beside the top's whole run (34 minutes), and
the top's release run after it (43 minutes), each with a folder of its own, so that the
top's levels check read the partition's whole run.

Verdicts
--------

::

  SIGNOFF PASS tr_reader: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tr_top: 31 passed; not applicable: frozen, antenna, record
  SIGNOFF PASS tr_reader: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
  SIGNOFF PASS tr_top: 32 passed; not applicable: frozen, antenna                        (--release)
  HANDOFF CHECK PASS: 35 of 35 checks pass
  timing_readback: PASS, 12 sessions within 1.0 ps of sign-off
  targets: PASS

``record`` is not applicable in the whole runs because they recorded the
figures; the release runs judged them against that record. The reports'
excerpts are in ``excerpts/015-*.txt``.

Figures
-------

=====================================  ==================  ==================
figure (sign-off)                      tr_reader           tr_top
=====================================  ==================  ==================
setup slack, slow corner               +11.8 ps            +21.3 ps
hold slack, fast corner                +9.6 ps             +8.6 ps
static drop, VDD / VSS                 0.39% / 0.58%       1.25% / 1.07%
power on the workload                  67.4 mW             297.1 mW
cells (synthesized)                    31,694              4,083
cells, all levels                      --                  130,794
cell area                              5,270.9 um²         1,216.0 um²
die area                               9,818.4 um²         50,275.1 um²
DRC markers judged                     0                   0 (103 of 513 windows)
mutants caught (all / control)         90% / 100%          96.7% / 95%
=====================================  ==================  ==================

The own checks gave flat timing of the top at +6.52 ps setup (slow) and
+8.49 ps hold (fast), every chain shifting, every target met (the replay read
path at 167.6 and 94.2 ps against 69.0 ps), and the read-back of every
stand-alone constraint file within 0.22 ps of sign-off.

Against run 010, the top's setup slack fell from +51.0 to +21.3 ps. The worst
path is now a reader's front-end input: the partition's timing views come from
the open extraction since run 014, and DR20 gave the partition less of the
front-end budget, so a reader's front-end setup arc is about 30 ps larger.
Flat timing says the same with +6.52 ps.

Earlier attempts
----------------

Three attempts at the release run were stopped before this one. The first two
were stopped for changes found meanwhile: the front-end budget of DR20, and
CI's findings on the placement of the top (run 014). In the third, the top's
sign-off failed electrical (``rst_buf_n`` met its synchronizer with no port
buffer). The top had been synthesized without the partition's timing view,
because the Makefile took the view only if it existed when make started, and
in a clean build it did not. The view is now a fixed prerequisite of the
top's synthesis (commit f0efc4a), and a scratch build that had the view gave
the same netlist and layout as this run.

Not run
-------

The DRC deck judged a seeded share of each die's windows (103 of the top's
513), as sign-off runs it. The whole-die run of the kit's deck (run 011) was
made on run 010's layouts, without ACTIVE.LUP.1 and, at the top, without the
V1 rules. The SRAM
macros have only a typical timing view, so their paths, the power and the drop
are estimates. The flat drop analysis (run 013) was not repeated on these
layouts.
