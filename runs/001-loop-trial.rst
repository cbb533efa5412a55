Loop stage split at the slow corner
===================================

We synthesized one interpolator lane and one equalizer lane, with every input
through a register, at 689.65 ps and the slow corner (SS, 0.63 V, 100 C), to
settle the filters' stage split before the loop was frozen. The uncertainty was
35 ps (the 20 ps of the limit and 15 ps held back for the scan flops), with 5%
derates on cells and nets.

The first cut put the products and the pair sums in the first stage of each
filter. Its first stage carried about 545 ps of logic and missed by 45 ps in the
report with ideal clocks, while the other two stages were nearly empty. The split
now has the products alone in the first stage, one sum of all taps with the
rounding constant in the second, and the shift and saturation in the third. The
interpolator table holds only the bits each tap needs over the 64 phases (taps 0
and 7 are zero in every phase), so a lane has six interpolator products.

========================  ===========  ===========
stage                     first cut    adopted
========================  ===========  ===========
E3 interpolator products  (with sums)  -15 ps
E4 interpolator sum       nearly empty -9 ps
E6 equalizer products     -45 ps       -40 ps
E7 equalizer sum          nearly empty -7 ps
E8 scale and clamp        +217 ps      +217 ps
synthesis estimate        missed       met, 0 ps
========================  ===========  ===========

The figures with ideal clocks and fan-out wires are more pessimistic than the
synthesis estimate, which sizes to the clock. The lane took 3,305 cells (45%
LVT, 35% RVT, 20% SLVT). The loop stays at 14 cycles, so the spare fifteenth
cycle of the requirement was not needed. Not checked here: placement, the tree,
and hold.
