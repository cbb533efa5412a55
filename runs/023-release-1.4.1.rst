Release 1.4.1: release 1.4's layouts signed off at both levels
===============================================================

Release 1.4 (commit 042fde1, run 022) was signed off at the partition, and the
top's sign-off ended open on one item, the die area goal. That goal, 49,700 to
50,500 um², was 62.5% to 63.5% starting utilization of the netlists frozen
before release 1.4. The 16-beat link FIFO grew the partition, and release 1.4's
netlists hold 33,273.9 um² of cells and macros counted flat, so the
requirement's 63% gave a die of 272.16 x 194.4 um, 52,908 um² (62.89%),
outside the goal. The goal is now 52,400 to 53,238 um², the same 62.5% to
63.5% of release 1.4's netlists. Commit c858571 copies the top's locked limits
into ``signoff/tr_top.limits.toml`` exactly, the goal's comment included
(``signoff lock``: LOCK PASS, 2 of 2 files), and removes the pending row
``tr_top:goals:die_area_um2/max``. No layout, RTL, constraint or flow file
changed.

This run is the release run at commit c858571: from a clean clone with an
empty build, ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` laid out
both levels from synthesis, signed off both levels whole, and ran the power
breakdown, the spares' reach of each level, the own checks and the hand-off
with its read-back. ``signoff run --release`` then ran at each level, one after
the other, each with a folder of its own.

Verdicts
--------

::

  SIGNOFF PASS tr_reader: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS tr_top: 31 passed; not applicable: frozen, antenna, record
      goals: die_area_um2/min 52908 (at least 52400), die_area_um2/max 52908 (at most 53238)
  spare_reach: PASS, every kind within 30 um, SDFHx1 within 45 um     (tr_reader)
  spare_reach: PASS, every kind within 30 um                          (tr_top)
  scan_shift: PASS at both levels; four_state: PASS; flat_timing: PASS
  targets: PASS
  HANDOFF CHECK PASS: 35 of 35 checks pass
  timing_readback: PASS, 12 sessions within 1.0 ps of sign-off
  handoff_sdc_spare: PASS, the netlist as written passed and the damaged copy failed
  SIGNOFF PASS tr_reader: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (--release)
  SIGNOFF PASS tr_top: 32 passed; not applicable: frozen, antenna                       (--release)

``make signoff`` ended with exit 0 after 31.4 minutes, and the two
``--release`` runs took 26 minutes together. Sign-off was version 1.6d. Both
levels say SIGNOFF PASS at commit c858571, whole and with ``--release``. CI
ran on a fresh clone at the same commit with an empty HOME, alongside this
run: 24 of 24 steps passed in 22.7 minutes. Excerpts:
``023-signoff-tr_reader.txt``, ``023-signoff-tr_top.txt``,
``023-signoff-release.txt`` and ``023-checks.txt``.

Same layouts, same figures
--------------------------

Both levels are laid out by four router threads, as in run 022, and the DEFs
are those of run 022 byte for byte:

=======================================  ========================
file                                     sha256 (first 20 digits)
=======================================  ========================
``build/tr_reader/final.def``            13ccdd498060dba08de8
``build/tr_top/final.def``               443856b597a57a3f71f9
=======================================  ========================

Sign-off's figures of both levels are run 022's, so ``--record`` left
``runs/signoff.csv`` unchanged, and every line of run 022's power and
checks excerpts is in this run's log unchanged except its build paths and
run time. The figures in the README and the integration notes therefore
stand: partition setup +4.6 ps and hold +9.3 ps, top setup +54.6 ps and hold
+4.1 ps, flat setup +6.52 ps and hold +4.06 ps, power 37.36 mW a partition and
162.77 mW the whole block.

What this run does not change
-----------------------------

The weaknesses listed with release 1.4 stand, apart from the die area goal:
the partition's setup margin of +4.6 ps (``dl_ready`` to the FIFO's count),
the top's hold margin of +4.1 ps, the layout revision in ID, which reads 1 as
in release 1.3 (release 1.4.1 has release 1.4's masks), and the whole-die DRC
and the flat drop analysis, neither run on these layouts.
