First whole sign-off run of the partition
=========================================

The partition went from the complete netlist through the clock tree, routing,
the ECO stage, fill and GDS in about two minutes on four threads, and the whole
``signoff run signoff/tr_reader.toml`` then took 26 minutes on four jobs. Its
verdict was FAIL, but every check that failed did so only on its own pending row,
which the first configuration had listed while no layout existed: each of those
checks passed all its other items. The run showed which rows to remove, and they
are gone. Three checks stay open:

- coverage: lines 90.3%, branches 82.6% of 265 (at least 90);
- mutants: 9 of 30 caught (at least 26) and 10 of 20 in control logic (at least
  14), on the first passing bench of four runs;
- record: no run is recorded in ``runs/signoff.csv`` yet.

=================================  ===================
figure                             value
=================================  ===================
setup slack, func, SS              +13.2 ps
hold slack, func, FF               +9.4 ps
setup slack, shift, SS             +4,323.5 ps
clock latency, skew, slew (SS)     224.0 ps, 23.5 ps, 25.3 ps
port-register skew                 8.3 ps
cells (synthesis, placed)          31,903, 35,537
utilization, core 60.912 x 161.19  82.9%
wire length, vias                  187,194 um, 358,088
router violations, DRC markers     0, 0 (35,754 stock markers not judged)
power on the workload              67.0 mW (44.3 mW in the macros)
static IR drop                     0.56% (3.95 mV; limit 0.7%)
bench throughput                   7.2501 GS/s at 5 lanes (1.45 per lane)
=================================  ===================

The rtl check rests 160 of its 18,112 compare points (the equalizer's sums) on
20,000 random cycles, as the tool notes; DRC ran on 36 of the die's 119 windows.
The SRAM's views are typical-only, so paths through the macros and its power are
estimates. The check lines are in ``runs/excerpts/006-signoff-tr_reader.txt``;
there, a FAIL with no line under it is a check that failed only on its stale
pending row.
