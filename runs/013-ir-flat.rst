Flat drop analysis of the top
=============================

Sign-off reads the top's static drop with each of the four tr_reader partitions
as its LEF abstract. Each partition draws 67.0 mW, the figure of its own
sign-off run in run 006, spread over the pieces of its M5 supply pins, which the
abstract cuts to one grid square (5.4 um) each. That model reads 1.25% at the
top, against the top's share of 1.8%. We checked it once with an analysis in
which every partition is its own layout, with its cells, its M1 to M5 grid and
its vias. The layouts are run 010's, built at commit e7192c1, and are the same
files that sign-off's runs read (their hashes agree with those in each level's
``report.json``).

Method
------

``make ir-flat`` (``flow/ir_flat.mk``, ``flow/ir_flat.tcl``) runs OpenROAD's
``analyze_power_grid`` in two fresh sessions. Both read the top's final DEF with
the kit's LEFs and the partition's abstract. The abstract run keeps the
partitions as sign-off reads them, as a check of our settings against
sign-off's own figure. The flat run reads the partition's final DEF beside the
top, copies its 92,379 instances and its VDD and VSS wires and vias on M1 to M5
into the place of each of the four instances (all four stand unmirrored), and
removes the instances. The flat grid then has 647,646 instance pins on each
net.

Both runs take sign-off's definition of the figure.

- Every instance draws its total from sign-off's power run of its own level
  (``power/instances.tsv``, workload activity, typical corner), and every SRAM
  adds the specification's 1.5 mW.
- Each partition draws 67.0 mW (``macro_mw.tr_reader`` in
  ``signoff/tr_top.toml``). In the flat run the cells of its own run (67.48 mW
  in all) are scaled by 0.9914 to reach that, and the SRAMs' 1.5 mW is kept.
  Both runs draw 297.03 mW, as sign-off does.
- Layer and cut resistances are the platform's ``setRC.tcl`` figures. M8 and M9
  take 0.01 kohm/um (0.4 ohm a square), sign-off's value, in place of the
  extraction rules' figures that the flow's own estimate uses.
- Each net is fed at the 175 points of ``signoff/tr_top.power.toml``, each a
  1.6 um square on M9 (the flow's ``feed_size``), at 0.70 V.

No cell's Liberty is read, because the analysis adds a Liberty cell's own
computed power to the power set for that instance. Our first abstract run had
the SRAM's Liberty loaded and read 9.04 mV, with the table SRAMs drawing their
power twice. A Liberty library without cells now gives ``set_layer_rc`` its
units.

Result
------

The abstract run reproduces sign-off's figure and worst point to 0.03 mV, so the
settings above stand for sign-off's. All figures are estimates, because the
SRAMs' power is their typical Liberty figure plus 1.5 mW.

=====================================  =================  =================
analysis (worst over instance pins)    VDD                VSS
=====================================  =================  =================
sign-off, abstract (run 010)           1.250%, 8.75 mV    1.066%, 7.46 mV
ours, abstract                         1.246%, 8.72 mV    1.070%, 7.49 mV
ours, flat, whole block                1.633%, 11.43 mV   1.496%, 10.47 mV
ours, flat, top's own cells            1.372%, 9.61 mV    1.010%, 7.07 mV
partition alone (sign-off, run 010)    0.386%, 2.70 mV    0.530%, 3.71 mV
sum of the two sign-off figures        1.636%             1.596%
=====================================  =================  =================

::

  model flat: 297.03 mW (4 partitions at 67.00 mW, their cells scaled by 0.9914)
  VDD worst drop 11.430 mV (1.633% of 0.70 V) at u_reader1/u_replay.u_bank0_lo.u_macro (77.9120, 12.9600)
  VDD   in the top's own cells 9.607 mV (1.372% of 0.70 V) at u_reader0_clk_core_delay_17955 (70.8750, 1.3500)
  VSS worst drop 10.473 mV (1.496% of 0.70 V) at u_reader2/u_replay.u_bank0_hi.u_macro (187.3360, 12.5760)
  VSS   in the top's own cells 7.067 mV (1.010% of 0.70 V) at bus_repeater_1626892 (68.9310, 25.3800)

The whole block's drop in the flat run, 1.63%, lies within the 2.5% that the
two levels share, and about equals the sum of the two sign-off figures. The
abstract model, though, puts the top's drop in the wrong place. Its worst point
is a table SRAM in the north strip (8.72 mV), which reads 7.86 mV flat. The
flat run's worst points are the replay SRAMs of banks 0 and 1 at the partitions'
south ends, and the top's own cells in the south strip below them. The clock
delay buffer of u_reader0 at (70.9, 1.4) reads 9.61 mV flat and 5.27 mV in the
abstract model.

The cause is where the partition draws its current. 79% of its 67.5 mW is drawn
in its southern half, which holds the eight replay SRAMs (44.3 mW with their
1.5 mW each), and 37% in its southernmost 27 um. The cut abstract draws the same
current from every 5.4 um piece, so the top's grid carries about twice the
assumed current into the partitions' south ends. Taking the partition's own drop
at the same SRAM pin (2.05 mV in its sign-off run) off the flat figure leaves
about 9.4 mV (1.34%) for the grid above it, where the abstract model gives
4.76 mV (0.68%) at the partition's pins. That split adds two analyses with
different feeds and is a rough figure.

So the 1.25% is not a faithful model of where the drop lies, and as the top's
share it is about 0.1 point low (1.37% at the top's own cells, about 1.34% at
the partitions' south ends). Every figure still lies within its share, so the
drop does not bind at this power. Sign-off's figure remains the one that counts,
and this run is a check of its model, not a sign-off result. Weighting the
abstract's pin pieces by the power beneath them, for example shorter pieces
over the replay banks, would bring the two closer. That was not tried.

Run time and memory
-------------------

Both sessions set four threads, and the solver used one core.

==========  ==================  ===========  ===========
run         instances           wall time    peak memory
==========  ==================  ===========  ===========
abstract    278,134             2 min 27 s   1.4 GB
flat        647,646             11 min 35 s  3.9 GB
==========  ==================  ===========  ===========

A partition power run with one SRAM's row removed stopped the flat run on the
first copy (``u_replay.u_bank3_hi.u_macro of the partition has no power in
sign-off's power run``), and a missing input stops ``make ir-flat`` before any
session starts.

Not modelled
------------

- Each copy draws the partition's currents from its own workload, scaled to
  67.0 mW, and not those of its own stream in the top's workload, so the four
  copies are alike.
- The drop is static, with ideal feeds. Decaps, dynamic drop, current density
  and the SoC's grid above the feed points are left out.
- We do not know how sign-off shapes a feed point. The 1.6 um square was kept
  because it reproduces sign-off's abstract figure. Squares of 1.0 and 2.0 um
  moved the abstract figures by under 0.06 mV. Squares of 2.4 um and more, tried
  only in the run that counted the SRAMs twice, lowered its VDD figure by about
  1.2 mV.
- The router's own drop analysis was not used. On the abstract input it read
  6.6%, where OpenROAD, which sign-off runs, reads 1.25%, and it does not take
  the partition's layout beside the top in one session.
