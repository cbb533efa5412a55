First clock trees and routes, with the replay buffer stood in
=============================================================

These runs took the placed databases of the layout record before (replay buffer
stood in) through the clock tree, global and detailed routing, to try the
routing stages. Their figures are not the design's.

Partition. The tree has 218 BUFx12 on M4 and M5 over 3,934 sinks, 241 to 260 ps
of latency and 18.7 ps of skew. The replay macros are taken off the clock net
before the tree and each gets its own BUFx12 beside the nearest leaf buffer
afterwards; hung on a register leaf, their 25 fF clock pins made that leaf 26 ps
late. Hold repair added 1,559 buffers, nearly all on scan paths (QN to the next
scan input), and left +10 ps. Global routing with the platform's 0.25 adjustment
was 371 tracks over the adjusted capacity at the link FIFO; at 0.10 to 0.15, and
with improve_placement after the tree, 5 before repair and 16 after. Detailed
routing then ended with 6 M4 spacing violations between stacked replay macros,
which the floorplan now spaces by 0.48 um.

Sign-off's slack and electrical checks on the routed partition:

::

  OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.001701 ns (at least 0), u_detector.det_state_q[0]$_SDFF_PP0_/QN to u_error.target_sum_q[1][8]$_SDFF_PP0_/D; 2 of 8460 endpoints miss
  figures: period_ns=0.68965 setup_slack_ns=-0.001701 hold_slack_ns=0.009055

Top. The first route had 3,405 violations, 752 of them M5 shorts at the readers'
edges where the abstract's obstructions ran 23 nm past the die. With them cut
back, 50 remained: 31 under the top's M5 straps over the readers' north pins and
11 M6 shorts at the table macros' pin edges. Both went to the floorplan. clk_cfg's
registers were reached at 115 ps against 322 ps for clk_core's; nine BUFx4 at
its root brought its mean to 326.5 ps (DR14).

=========  ==============  ========  ========  =========  ===========  =====
level      stage           WNS (ps)  TNS (ps)  hold (ps)  GR overflow  DRC
=========  ==============  ========  ========  =========  ===========  =====
tr_reader  tree            -3.6      -5.8      +10.0
tr_reader  global route    -7.4      -15.5     +10.0      16
tr_reader  detailed route  -4.7      -13.4     +9.7                    6
tr_reader  sign-off slack  -1.7      -3.1      +9.1
tr_top     tree            +44.4     0         +5.4
tr_top     global route    +17.1     0         +7.1       6
tr_top     detailed route  +20.3     0         +6.4                    50
=========  ==============  ========  ========  =========  ===========  =====

Not checked: drc, lvs and routing in sign-off, and the top's own sign-off run.
