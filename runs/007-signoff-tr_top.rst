First sign-off runs of the top
==============================

The top was routed on the routed partition's views and run through sign-off
without the function group (its bench was then being rebuilt), then again for
timing, power and drop after three fixes that the first run called for.

Sign-off's timing first read the partition's placed views, written before the
clock tree, whose clock pin carried 2,093 fF: the top's two leaf buffers saw
4.2 pF and the readers' clock pins 6 ns of slew, so slack missed by 1.9 ns.
With the routed views (clock pin 1.29 fF) every timing check passed:

============================  ===================
figure                        value
============================  ===================
setup slack, func, SS         +17.9 ps
hold slack, func, FF          +6.7 ps
clk_core, clk_cfg arrival SS  338.6 ps, 352.7 ps
clock skew, port skew         19.3 ps, 11.3 ps
router violations, DRC        0, 0
============================  ===================

The structure check named the AXI byte-offset bits (awaddr and araddr bits 1
and 0), which the word-addressed slave does not decode; they are listed with
that reason. A crossing entry for shift mode matched nothing, because sign-off
does not search shift, and was removed.

The drop check first refused the feed points at the die's north and south ends,
which lay up to 2.2 um past the ends of their M9 straps; the groups there now
move inward. It then gave 1.71%, but with the partitions drawing nothing: sign-off
takes a hardened block's power from a passing run of its own, and the
partition's run is not PASS yet. With each partition set to its measured
67.0 mW, the drop is 9.55% on VDD and 8.72% on VSS against the top's 1.8% share,
worst in the middle of the partitions, where their M5 pins meet the top's M6
and M7 straps. Wider M8 and M9 straps were tried and refused by the grid tool
(at most 2 um on those layers), so the grid above M5 needs a finer pitch. This
is open.

::

  OPEN  ir           0 of 2 items passed, 202 s
          fail drop/VDD: 9.5524 % (at most 1.8), 66.9 mV at u_reader2 (165.265, 126.025)
          fail drop/VSS: 8.723 % (at most 1.8), 61.1 mV at u_reader1 (99.979, 126.018)
  figures: power_mw=297.39

A trial in a scratch copy then halved the M8 and M9 pitch (2 um straps every
10 um in place of 1.6 um every 20 um). It took the drop to 7.06% on VDD and
5.43% on VSS, still worst in the middle of the partitions, and cost 12 ps of
setup slack at the top (+7.1 ps in the flow's report). The upper mesh is
therefore not the main resistance; the path from the M6 and M7 straps into
the partitions' M5 pins is the next thing to study. The trial was not adopted.

=========================  ===========  ===========
M8 and M9 straps           VDD drop     VSS drop
=========================  ===========  ===========
1.6 um every 20 um         9.55%        8.72%
2.0 um every 10 um         7.06%        5.43%
=========================  ===========  ===========

Not run at the top yet: gatesim, and a whole run in one piece.
