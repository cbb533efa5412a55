Hand-off views and the layouts behind them
==========================================

Run 010 signed off both levels, but its hand-off was not fit to leave the
team. The first run of the new hand-off check on run 010's layouts failed 7 of
27 items, and the timing read-back of stand-alone constraints missed sign-off
by up to 6.2 ps. This run fixed each cause in the layout scripts and rebuilt
both levels six times in a scratch build. Its last layouts are built from the
same scripts and constraints as the release run (015), which rebuilt them from
a clean checkout.

What the hand-off check found
-----------------------------

::

  tr_reader pin layers, positions and edges: FAIL, 4 problems
      FAIL VDD has shapes off M5: 272 on M1, 272 on M2
      FAIL VDD has 26 shapes past the die, e.g. M5 (58.569 -0.009) (58.881 5.391)
  tr_top pin layers, positions and edges: FAIL, 4 problems
      FAIL VDD has shapes off M9: 702 on M1, 702 on M2, 72 on M6, 36 on M8
  tr_* func/shift constraints in the timer: FAIL
      FAIL tr_reader_func.sdc sources /opt/signoff/sdc.tcl, outside the hand-off folder
  tr_top tr_reader pin edges against the top's strips and channels: FAIL, 4 problems
      FAIL u_reader1/st_clear (north edge) reaches ... INVx1 _1573_/A at (133.65 102.60)

- The abstract writer gave the rails' and lower straps' ends as supply pins,
  and straps that reach 9 nm past the die. Only the supply layer's straps are
  pins now, clipped to the die, and the rest is obstruction.
- The constraints that sign-off reads source its own Tcl file. The flow now writes
  one stand-alone file a mode and corner with the timer, each port delay
  against a named register clock pin.
- Top cells behind the readers' north pins stood in the channels, reader 1's
  status registers down to 40 um below the north strip. Soft blockages now keep
  the strips' logic out of the channels in global placement. The first rebuild
  then put one status register into the south strip, so the cells behind each
  reader pin (the driver of an input, the loads of an output, followed through
  buffers and inverters) are now moved into the strip that the pin faces in the
  partition's pin order after each global placement. The check follows buffers
  and inverters to the logic too, since the readers' reset net also feeds the
  top's own reset register in the north strip through a channel.
- CI then showed that detailed placement honors soft blockages as well: 192 of
  the pass-through's 288 bits had a repeater pushed into a strip. The
  blockages are now removed after the last global placement, before the
  repeaters are placed and legalized, and every bit has its repeater in each
  channel again.

The pins of both levels now come from committed pin order files, written once
from run 010's placed pins. The top's M6 and M7 pins became 0.070 um long in
place of 0.069, since they are now snapped to the die edge; nothing else moved.

Timing read-back
----------------

The stand-alone constraints were read back in a fresh timer session with the
hand-off netlist, SPEF and Liberty. Two causes kept them from sign-off's slack.

- The router's extraction gives about 11% more capacitance a net than the
  open extractor that sign-off runs (median ratio 0.887 over the top's nets).
  The cut resistances were not the cause: the database already had the
  platform's. ``final.spef`` now comes from the open extractor on the routed
  DEF, and the partition's timing views with it.
- In shift, a stock timer drops a clock gate's rising arc when its SE is held
  at 1, and left 1,452 registers without a clock. The shift files now hold 1 on
  the scan flops' SE and 0 on the gates' SE, which this kit's Liberty times
  alike.

With sign-off's own SPEF of run 010, every mode and corner of both levels read
back within 0.48 ps, against up to 6.2 ps before.

=======================================  ==========  =============
read-back against sign-off, run 010      before      after
=======================================  ==========  =============
tr_reader func, slow setup               -3.76 ps    +0.0001 ps
tr_reader shift, slow hold               +3.00 ps    +0.0001 ps
tr_top shift, slow setup                 -6.23 ps    +0.0002 ps
worst of all 24 figures                  6.23 ps     0.48 ps
=======================================  ==========  =============

Layouts
-------

=====================================  ===============  ===============
flow's own figures                     run 010          run 014
=====================================  ===============  ===============
tr_reader setup / hold                 +10.2 / +9.4 ps  +10.2 / +9.4 ps
tr_top setup / hold                    +51.7 / +7.7 ps  +25.3 / +8.3 ps
router violations, both levels         0                0
hand-off check                         20 of 27 items   35 of 35 items
=====================================  ===============  ===============

Before DR20 the partition's layout did not change, and its whole sign-off run
said SIGNOFF PASS with run 010's figures (setup +14.5 ps, hold +9.4 ps). With
DR20's budget the partition was placed again, and its timing views, now from
the open extraction, give the front-end pins a setup arc about 30 ps larger
than run 010's (21.2 against -9.9 ps on ``fe_sample[27]`` at the slow corner),
so the top's worst setup path is now a front-end input of a reader (+25.3 ps
in the flow's report).

Every layout stage now keeps a stamp of its inputs' content, so a fresh
checkout over a kept build redoes nothing: after every source file was touched,
``make route`` marked all 41 stages of both levels unchanged in 45 s.

Not run here
------------

The whole sign-off of both levels, the read-back against sign-off's own
figures and the own checks on these layouts ran in the release run (015).
