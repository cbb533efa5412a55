Both levels placed from the complete netlists
=============================================

The first complete netlists (partition 31,911 cells with eight macros, top 4,091
with four macros and the partition as a black box) resized the floorplan: the
die is 265.248 x 189.54 um (1.399:1) at 62.90% flat utilization, and a
partition 60.912 x 161.19 um. The top was synthesized against the partition's
placed timing view.

=========  ============  ======  =========  ========  ============
level      cells placed  util.   WNS (ps)   TNS (ps)  GR overflow
=========  ============  ======  =========  ========  ============
tr_reader  33,380        81%     +18.2      0         0 (31% of tracks)
tr_top     9,322         84%     +98.7      0         0 (10% of tracks)
=========  ============  ======  =========  ========  ============

Figures are at the slow corner with scan flops, clock gates, 5% OCV and the
uncertainties, with ideal clocks. The top's clk_cfg has +194.5 ps and clk_buf
+179.9 ps. The partition has eight chains of 671 flops; the top has 257 and 258
on clk_core, 401 on clk_cfg and 580 on clk_buf. SLVT is 13.6% of the partition's
cells and none of the top's. Sign-off's early run passed lock, taps, exceptions,
constrained and sdc at both levels (SIGNOFF PARTIAL).

The floorplan check passed 22 items and missed one: the stacked replay columns
are 87.84 um, 54.5% of the partition's height, so bank 3 reaches above the
southern half that the plan gives the macros. Keeping them there would take about
28% more cell area per partition. It is listed as a miss.

The drop estimate of these runs uses default activity, which inflates power many
times over (partition 188 mW, top 783 mW), so its 4.9% and 21% decide nothing;
it shows that both grids are connected. Sign-off's ir check, which uses the
workload's activity, has not run.
