Partition clock pins trimmed to the top's mean, tried and taken out
===================================================================

Release 1.1 (run 018) passed every check, but left the clk_core port registers
up to 30.9 ps from their mean at the slow corner, against a limit of 34.5 ps,
where release 1.0 had 10.1 ps. This run tried a fix in the top's clock tree
script (commit 07a82d5) and ran ``make signoff`` on it from a clean clone with
an empty build. Both whole sign-off runs passed and the skew came down to
20.9 ps, but the hand-off check failed, so ``make signoff`` failed and the
change was taken out again (9fd73fd). Release 1.1 stays 4415c3d.

The change
----------

The top's tree sees only the partitions' clock pins and reaches them early,
so the clock tree script adds delay buffers at each pin until the partition's
port registers (the view's 237.8 ps behind the pin, plus the pin's arrival)
are within half a buffer of the mean latency of the top's own clk_core
registers. At the partition pin's load a BUFx4 is a step of about 28 ps, and
the first buffer was taken whenever the gap was positive at all, with no step
known yet. In run 018 the partitions' port registers ended at 372.9, 394.1,
372.9 and 393.6 ps against a mean of 388.5 ps.

The tried script sized the last delay buffer at each pin (BUFx2 to BUFx12) to
bring the port registers nearest the mean, and kept one more buffer, sized the
same way, where it came nearer still. The clock tree log of this run:

.. code-block:: text

   u_reader0/clk_core: 2 buffers, trimmed to BUFx2_ASAP7_75t_L BUFx5_ASAP7_75t_L, port registers at 387.6 against 388.5
   u_reader1/clk_core: 2 buffers, trimmed to BUFx8_ASAP7_75t_L, port registers at 388.3 against 388.5
   u_reader2/clk_core: 2 buffers, trimmed to BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L, port registers at 390.4 against 388.5
   u_reader3/clk_core: 2 buffers, trimmed to BUFx5_ASAP7_75t_L, port registers at 388.3 against 388.5

========================================  ================  ================  ================
figure                                    run 018           run 019           limit
========================================  ================  ================  ================
clk_core port register skew, slow / fast  30.9 / 19.7 ps    20.9 / 14.2 ps    34.5 ps
port registers, top to partitions         3.2 / 7.1 ps      0.4 / 9.4 ps      34.5 ps
setup, top (sign-off)                     +46.5 ps          +38.1 ps          0
hold, top (sign-off)                      +6.9 ps           +6.0 ps           0
flat setup / hold                         +14.92 / +6.93    +14.92 / +6.04    0
power, whole block                        159.55 mW         159.57 mW         195.0 mW
drop, top (VDD / VSS)                     0.53 / 0.45%      0.52 / 0.48%      1.8%
========================================  ================  ================  ================

The partition's layout was run 018's (the same DEF), and so were its figures.
The skew left is mostly the spread inside each partition (11.1 ps at its own
port registers) and among the top's own registers. The top's worst hold path
is an input of the pass-through (``bm_in_data[273]``, run 018
``bm_in_data[191]``, to its first stage on ``clk_buf``), which the change does
not touch; its repair came out differently once the tree above it changed.

Verdicts
--------

::

  SIGNOFF PASS tr_reader: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS tr_top: 31 passed; not applicable: frozen, antenna, record
  scan_shift tr_top: 0 SRAM clock edges in 735 shift cycles at 36 SRAMs; PASS
  targets: PASS
  tr_top tr_reader pin edges against the top's strips and channels: FAIL, 4 problems
      FAIL tr_top_channels: Error: handoff_router.tcl, 282 no driver within 32 buffers of u_reader0/scan_en
      FAIL 1 instances of tr_reader in the DEF, expected 4
  tr_top GDS in KLayout: FAIL, 3 problems
  HANDOFF CHECK FAIL: 33 of 35 checks pass

The hand-off check traces each partition pin through buffers to the cell or
port that drives it, and gives up after 32 buffers. In this layout u_reader0's
``scan_en`` pin lies 36 buffers from the ``scan_en`` port: the scan enable's
buffer tree and a string of the timing repair's buffers behind it (9 and 10
for two other partitions, 37 for u_reader1's path, which the session did not
reach). The session stopped there, so it read only the first partition, and the
GDS item that needs the session's list failed with it. Sign-off's own checks
timed and passed that net.

Why it was taken out
--------------------

A release is ``make signoff`` passing from a clean checkout at its commit,
then ``signoff run --release`` at both levels. The check's trace needs a guard
against loops rather than a fixed depth, and the top's repair should not string
36 buffers on a net that is constant in both modes; either fix means another
commit and another release run of more than two hours, which did not fit this
session. The release runs of 07a82d5 were stopped, and the layout scripts went
back to 4415c3d's. The next release should take both fixes and this trim
together.
