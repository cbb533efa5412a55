=============
Design review
=============

The plan was reviewed before any design work, against the requirements alone,
for faults that a concrete case could show: ordinary operation, limits, errors
and mode changes, and the budgets. DR1 to DR14 are the findings of that review.
The plan was then fixed, and the changed plan was reviewed in the same way,
which gave DR15 to DR19. The changes of run 014 (the replay rule, the pin order
files, the abstracts, the extraction and the hand-off constraints) were
reviewed once more, which gave DR20 and DR21. DR22 came from a run of the kit's DRC
deck over each whole die (run 011), not from a review. The SRAM clock gates,
which sign-off's power report of run 016 asked for, were reviewed before the
RTL changed, which gave DR23 to DR27. The gates of the active parameter set and of the
replay read register were reviewed in the same way, which gave DR28. The plan of
release 1.2, a replay count added as an engineering change on release 1.1's
routed layouts, was reviewed in the same way, which gave DR29 to DR39. The
plan of release 1.3, the layout revision and ST_ALL made in metal alone on
release 1.2's layouts, was reviewed once its first layout had been built and
sign-off's equivalence, RTL and frozen checks had passed on it, which gave
DR40 to DR47. The make targets that DR40 to DR47 name belong to the metal
changes, which run in a checkout of release 1.3's commit, f025675 (the
specification, section Engineering change of release 1.2). DR48 and DR49 are
faults at the partition's ports that cases built after release 1.3 showed,
each against the interface specification. Each row names the bench run or the
flow run that covers the case. A case is one of the reference model's cases, which the
bench replays in its case run of the group given.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - The first replayed window can span words w and w + 1. With the banks
       on addr[8:7] both words lie in one single-port bank, so the second
       is read a cycle late and the first sample reaches the interpolator in
       cycle 6 with no contention at all. At LANES = 5 that happens for
       start offsets 12 to 15, a quarter of all sectors, and at LANES = 3
       for offsets 14 and 15.
     - serious
     - The banks are interleaved on addr[1:0], so words w and w + 1 always
       lie in different banks. Both are read in the same cycle and go
       through two 4:1 bank selects into a 256-bit read register.
     - partition bench, run test=latency (sixteen replays whose starts walk
       through every offset 0 to 15 at LANES = 5); case
       reader_replay_offsets (group 3), latency checked each cycle against
       the model; the model's own test at LANES 2 to 5
   * - DR2
     - A loop step that pulls the phase back puts two bit instants into one
       sample interval, and a bit is lost in the next cycle. At 0% offset a
       step of 2/64 sample does it, and at 1% offset any step beyond
       2.56/64 just after a wrap.
     - serious
     - Each slot has its own whole-sample index, from -2 to LANES, over a
       window with two spare history samples. Only the last slot of a cycle
       can be dropped, and the proportional step is at most 1/16 sample per
       cycle.
     - partition bench, run test=offset (0% and 1%); cases
       reader_offset0_step and reader_offset1_step (group 2) with the loop
       at its largest step, no bit lost or repeated against the model
   * - DR3
     - The per-lane equalizer and the error detector run across a dropped
       lane. At 1% offset and LANES = 4 a drop comes every 25 cycles or so
       and corrupts the next seven equalized samples and one error term.
     - serious
     - The drop flag travels with the sample. Every equalizer tap and the
       error detector's predecessor select over the sequence of valid
       outputs.
     - partition bench, run test=offset; case reader_offset1_step
       (group 2), beats compared with the model each cycle
   * - DR4
     - With a four-beat FIFO and no backpressure on the front end,
       ``dl_ready`` low for about 20 cycles (16 at LANES = 5) drops or
       alters a beat without notice.
     - serious
     - The integration notes bound ``dl_ready`` low at 24 consecutive
       cycles. Past that, whole beats are dropped at the FIFO's input, with
       a sticky overflow bit and a drop count, and a waiting beat holds
       while ``dl_valid`` is high. The depth is now 16 beats (DR17, DR48).
     - partition bench, run test=stall; cases reader_stall24 (no loss) and
       reader_stall40 (overflow flagged, whole beats lost, no beat changed
       while valid), both group 5
   * - DR5
     - clk_cfg is clk_core divided by two, and the core can not tell which
       of its edges is aligned. A one-cycle core pulse falls between two
       clk_cfg edges, so a table read delayed by a zone load never raises
       RVALID. A one-cycle cfg strobe is seen twice and starts a zone load
       twice.
     - serious
     - Every transfer between the two domains is a level or a toggle held
       until it is returned. No one-cycle strobe crosses.
     - top bench, run test=axi (table accesses right behind zone loads,
       core reset released at both phases of clk_cfg); cases
       top_axi_zone_p0 and top_axi_zone_p1 (group 2); in every run of the
       top bench, the assertions of ``cfg_core_link``: ``a_request_held``
       (a request keeps its toggle, kind and data until the core
       acknowledges it, unless either side is in reset) and
       ``a_ack_answers`` (the core acknowledges only a waiting request)
   * - DR6
     - Shadow parameters applied at the port's rising ``fe_gate`` change the
       equalizer in the middle of a replayed sector, because the loop runs
       tens of words behind the port during a replay.
     - serious
     - The active set is loaded at the rising gate flag of the stream behind
       the live or replay select.
     - partition bench, run test=replay; case reader_zone_late_replay
       (group 4), beats checked each cycle against the model
   * - DR7
     - The partitions start at about 72% of their outline with macros, above
       63%, and scan, hold buffers, the clock tree and repair add more.
     - serious as reported
     - Not adopted as stated. The 63% is the die's starting utilization,
       counted flat over every cell and macro. A die sized for 63% in each
       partition would break it. The top's strips, columns and channels are
       kept small, so the partitions start at 64.8% beside their macros.
     - run 005 (placement): the partition at 81% with its macros and
       72.5% beside them, no global-route overflow
   * - DR8
     - The two filters' adder trees (16 vectors in six full-adder levels,
       500 to 650 ps in LVT at the slow corner, then the carry-propagate
       add) do not fit one stage of about 525 ps.
     - serious
     - Three stages per filter with the reduction spread evenly,
       Booth-recoded coefficients in the table, and the coefficient read in
       parallel with the window select. The loop takes 14 of its 15 cycles,
       and the spare cycle goes to whichever filter still misses after a
       slow-corner synthesis of one lane.
     - run 005 (placement), +18.2 ps at the slow corner with scan, clock
       gates, OCV and uncertainty; run 006 (partition sign-off), +13.2 ps;
       partition bench, run test=latency (loop latency 14)
   * - DR9
     - A top fed at single points every 40 um drops about 1.9 to 2.0% at the
       expected power density (the SRAMs alone give 0.74 W/mm²), above a
       1.5% share, while a partition's own drop is small.
     - moderate
     - The 2.5% are split 0.7% to the partitions and 1.8% to the top, and
       the feeds are modelled as groups of points along 16 um of M9 strap,
       one group every 40 um.
     - run 010 (sign-off of both levels): partition 0.53%, limit 0.7%;
       top 1.25%, limit 1.8%, with the partitions' supply pins drawn along
       their straps and a denser M7 to M9 grid (specification, section
       Power)
   * - DR10
     - A north strip of 20 um can not hold a table macro, which is 21.6 um
       tall, or its hold buffers.
     - moderate
     - The strip is 26 um, and the four table macros stand in two facing
       pairs (R0 and MY) around the table controller.
     - run 005 (placement), whose floorplan check passed the table macros'
       facing pairs in the north strip
   * - DR11
     - The stage budget of 525 ps holds only with LVT flops. RVT flops leave
       about 490 ps.
     - minor
     - Flops and clock buffers are LVT, and they are counted in the Vt
       budget.
     - run 005 (placement): SLVT 13.6% of the partition's cells and none
       of the top's, against at most 28%
   * - DR12
     - A partition that synchronizes ``rst_core_n`` itself can leave reset a
       cycle apart from the top and from the other partitions.
     - moderate
     - One synchronizer per domain, in the top. Partitions take a
       synchronous ``rst_n`` through pipeline registers of equal depth.
     - top bench, run test=reset_core (all four streams start a sector in
       the first cycle out of reset and match cycle for cycle); case
       top_core_reset (group 3)
   * - DR13
     - A ``dl_replay`` right after reset finds no recorded sector start and
       would replay stale words. A 112-bit beat of 16 entries leaves no bit
       to mark a sector start, replayed data or a partial beat.
     - moderate
     - Such a request is refused and flagged in the status. A recorded start
       becomes replayable only once the writer has completed its first word,
       so a sector that starts in the first 16 samples is refused as well
       (found by the model check). A beat holds 15 entries, a count and three
       flags within its 112 bits.
     - partition bench, run test=replay; case reader_replay_after_reset
       (group 4), and the beat flags checked in every run
   * - DR14
     - clk_cfg and clk_core are rooted on opposite edges of the die with no
       target for balancing them.
     - minor
     - The top's clock tree brings the clk_cfg sinks to the mean latency of
       the clk_core sinks, after delay buffers at the partitions' clock pins
       have brought their port registers to the same mean.
     - run 010 (flat timing and targets): the top's AXI port registers at
       365.3 ps and the partitions' port registers at 375.8 ps at the slow
       corner, 10.5 ps apart against 34.5 ps
   * - DR15
     - A sector is read live with zone A's parameters, and firmware then
       loads zone B for the next sector. When the sector is replayed, the
       rising gate flag at its own start in the replay stream activates B,
       so the whole replayed sector is equalized and detected with the wrong
       set.
     - serious
     - The rising flag at the start of the sector being replayed does not
       activate (``sel_activate`` is 0 for the replay's first gated sample,
       the start that the replay was issued for), so a replayed sector keeps
       the set it was first read with. The replayed history before the
       sector carries gate flag 0, so the tail of a previous sector in it
       can not rise and activate either (found by the model check). A
       further zone load does not wait, and the latest complete load wins
       (see below).
     - partition bench, run test=replay; cases reader_zone_late_replay and
       reader_replay_after_reset (group 4), beats checked each cycle against
       the model; top bench, run test=replay
   * - DR16
     - The sector start is recorded at the port's rising ``fe_gate``. A
       live sector that starts during a replay moves it, so a second
       request replays the new live sector instead of restarting the one
       being replayed, and the overwrite check watches the wrong address.
     - serious
     - The start is recorded at the rising gate flag of the stream behind
       the select. The lag that limits acceptance, and that replaces the
       overwrite check, is counted from that start. A second request
       restarts the same sector.
     - partition bench, run test=replay; case reader_replay_twice
       (group 4), a further request made during the replay after a live
       sector has begun
   * - DR17
     - With beats of 15 entries and flags, a stall of 24 cycles at
       LANES = 5 that contains a sector end needs ten places, and the
       eight-beat FIFO loses two beats within the rules. The rules also
       allowed 24 cycles low, one high and 24 low again, which no depth
       covers.
     - serious
     - The FIFO was made ten beats deep, and 16 since DR48 (the derivation
       is in the specification, section Link packer and FIFO), and after a
       stall ``dl_ready`` must stay high until ``dl_valid`` falls.
     - partition bench, run test=stall (stalls of 24 cycles back to back
       under the rule with no loss, then stalls of 40 cycles and stalls of
       24 cycles one high cycle apart, each at four phases of the beat
       rhythm, with overflow flagged and whole beats lost); cases
       reader_stall24 and reader_stall24_split (group 5), the second
       compared with the model in every cycle
   * - DR18
     - A reset of one clock domain alone, while a command is pending,
       returns that side's toggle to 0 and leaves the other side's at 1.
       The core then sees a request that was never made, or carries out the
       last command a second time.
     - serious
     - Each domain's reset state goes to the other as a level. While either
       side is in reset and in the cycle it leaves it, both sides hold their
       toggles equal at 0 and nothing is carried out. Pending requests end
       with SLVERR.
     - top bench, runs test=reset_core, test=reset_cfg and test=reset_buf
       in mid-traffic, each followed by an access in the first cycle after
       the reset; cases top_core_reset and top_cfg_buf_reset (group 3)
   * - DR19
     - A gate flag that rises while a zone load is half sent activates a set
       made of the new entry's first beats and the old entry's last ones.
     - serious
     - A beat with index 0 clears a shadow-complete flag and beat 3 sets it.
       Activation needs the flag, so an incomplete load is never activated
       and waits for the next rising gate flag.
     - partition bench, run test=params (a gate rising inside a load, an
       incomplete load); case reader_gate_mid_load (group 4), with the gate
       rising one, two and three cycles into a load and just after it; top
       bench, run test=axi, the gates of all four streams rising 0 to 15
       cycles after a zone write that follows a complete load still waiting

   * - DR20
     - The partition took its front end and ``scan_in`` at 309.65 ps after
       its clock, while the SoC alone takes 345 ps at the top's pins. A
       pin-to-register path of 340 ps passes the partition's sign-off with
       20 ps to spare and misses at the top by 15 ps before any top wire.
       The built path is about 195 ps, so nothing fails today.
     - serious
     - The partition's front end and ``scan_in`` are constrained at 370 ps
       outside its pins (the SoC's 345 ps and 25 ps for the top's port
       buffer and south strip wire). The links already left the top
       104.65 ps.
     - sign-off of both levels, run 015 (the partition's port budgets in
       its sdc check), flat timing of the top
   * - DR21
     - The integration notes said that everything in the top's LEF but its
       pins is obstruction, while the abstract leaves M9 open between the
       supply straps.
     - minor
     - The notes state which layers are blocked and that M9 is open between
       the straps.
     - hand-off check, obstruction item
   * - DR22
     - The kit's cells end their gates at different heights past the row:
       fillers, taps and NAND2x1 at 275 nm, inverters and buffers at
       275.5 nm, scan flops at 273.5 nm. Where a row has no row above or
       below it (the die's north and south edges, the macros and their
       halos), two such cells side by side leave a step in the gate ends,
       which breaks the kit's exact gate pitch rule GATE.S.1: 44 markers on
       the partition and 209 on the top in run 010's layouts. Sign-off does
       not judge the rule, since stock blocks break it.
     - minor
     - The floorplan keeps each such stretch of row, site by site, for taps
       and fillers (hard placement blockages until the fill), so that every
       exposed gate end lies at 275 nm.
     - whole-die DRC of run 016 (no GATE.S.1 marker on either level); the
       routed check's row-edge item, which fails on any logic cell there
   * - DR23
     - The SRAM gates are ICGx1 cells behind the wrapper, and nothing sizes
       a clock net's cells later. One gate driving a replay pair's two
       25 fF clock pins 27.5 um apart is past the cell's 46 fF limit, with
       about 250 ps of delay and 530 ps of transition at the slow corner.
       Clocked some 200 ps late, the macros would miss the replay read
       stage's setup by about 40 ps and need about 195 ps more hold at
       each of their 73 inputs.
     - serious
     - The clock tree sizes each SRAM gate to ICGx3, puts a clock buffer at
       each macro pin, and taps the gate's clock where the macros' mean
       arrival comes nearest to that of their read registers.
     - clock tree log and replay path report of run 017; sign-off clocks,
       electrical and timing of both levels
   * - DR24
     - Before the core reset reaches the enable registers, the gate passes
       an unknown level, so a four-state simulator sees a rising edge with
       ``ce`` unknown, and an assertion that ``ce`` is 1 at every edge fails
       at power-up.
     - minor
     - The wrapper's assertion judges only edges to 1, and wants ``ce``
       exactly 1 there.
     - bench runs of both levels; four-state check; the bench fault with
       the replay gates held open fails every partition run on the assertion
   * - DR25
     - The clock tree script took every SRAM clock pin off the tree and
       hung it on the register tree through a buffer of its own. Left so,
       it would route each macro around its gate, and the power would fall
       back to that of free-running clocks without any error.
     - minor
     - The script takes the gates' clock pins off the tree instead, and
       fails on an SRAM clock pin that no gate drives. The routed check
       fails on an SRAM clock pin that hangs on no gate, or on a gate whose
       enable is tied.
     - routed check, item gated, and its two test cases; sign-off power
   * - DR26
     - The top's sign-off counted each partition at a typed 67.0 mW (run
       006's figure, while run 016 measured 67.40 mW), so four partitions
       alone came to 268 mW, past the top's goal of 195 mW whatever the
       partition saved. With its own power at about 13 mW once the table
       is gated, the top meets its goal only with each partition at about
       45.4 mW or less, below the partition's own goal of 46.0 mW.
     - minor
     - The top takes each partition's power from the partition's own whole
       run. The partition's figure is recorded against both goals.
     - sign-off power of the top, run 017
   * - DR27
     - The test section and the shift constraints still said that every
       clock gate stays open in shift. The review also held that the
       gate's clock arc, having no condition on its enable, would keep the
       macros clocked in the shift mode's timing; the run showed otherwise.
     - minor
     - The texts say that ``scan_en`` closes the SRAMs' gates. Sign-off's
       clock check counts 5,376 clock pins in ``func`` and 5,368 in
       ``shift`` at the partition, so the shift mode's timing clocks no
       macro, as intended.
     - specification, sections SRAM clocks and Test; sign-off clocks, run
       018
   * - DR28
     - The gates of the active parameter set take the reset tree into their
       enables, which the shadow's gates avoid by a delayed copy of the
       reset. Enabled by that copy, they would block the edge that ends a
       reset of one cycle, and the set would keep its old value instead of
       the defaults. With the reset itself, the gate's check is about 95 ps
       tighter than a register's in the same place, and the reset reaches
       the parameter registers 523 to 589 ps after the edge (run 016).
     - minor
     - The gates take the reset itself, and the RTL says why. Their setup
       is timed as a clock gating check.
     - bench runs test=reset and test=params of the partition; sign-off
       slack, run 017
   * - DR29
     - An accepted ``dl_replay`` cancels the running reader, so
       ``st_replaying`` falls in cycle 2 and rises again with the replayed
       samples (specification, section Cutover). A request that restarts a
       running replay is therefore a rise and the top counts it, while the
       interfaces say it is not counted. The top sees only ``st_replaying``
       and can not tell a restart from a new replay. Two requests accepted
       within one cutover give one rise and one count.
     - serious
     - The interfaces say that a request counts once when its replayed
       samples arrive, a restart of a running replay included, and that
       requests accepted within one cutover count once together.
     - top bench, run test=replay_count: restarts counted (one of them at
       255), second requests 1 and 2 cycles into a cutover counted once,
       refused requests not counted, 262 replays of one stream for the stop
       at 255; model case top_replay_count
   * - DR30
     - The plan does not say which release netlist the cones are compared
       with. Against the routed top every cone differs (hold buffers at the
       D pins, sized and repair gates, SDFH cells), so every register would
       be copied. Against release 1.1's synthesis, a changed module
       (``axi_slave``, ``status_regs``) is mapped again by slack, so its
       unchanged registers, such as the other 24 bits of
       ``u_axi.rdata_q`` beside the shared read decode, can come out with
       other gates. On a routed database such a copy is not harmless: it
       drops the register's sizing and hold buffers and removes start
       cells. Instance names also carry the inferred type (``$_DFF_P_``,
       ``$_SDFFE_PP0P_``), which changes when a register gains a reset or
       an enable, and a release 1.1 register that the new netlist lacks is
       not dealt with.
     - serious
     - The new synthesis is compared with release 1.1's own synthesis, both
       read against release 1.1's partition Liberty, and registers are
       paired by the source names of the synthesis register record. The
       registers expected to change (the 32 counts, the clear's delay
       registers and ``u_axi.rdata_q[23:16]``) are listed in ``eco/``, and
       the selection fails on any other, and on a release 1.1 register
       without a pair.
     - ``eco/test_cones.py`` (a changed register missing from the list
       fails, a restructured but equal cone passes); the stage's list in
       run 020 equals ``eco/changed_registers.txt``; sign-off equiv and rtl
       of the top, run 020
   * - DR31
     - As written, the sweep also takes cells with no output (3,493 taps in
       the top), port buffers whose only load is a port (``scan_out``,
       ``dl_s<n>_data``), and the spare cells and their TIEHIx1, whose
       outputs are open by design, if the spares go in first. Disconnecting
       the whole old cone of ``u_axi.rdata_q[16]`` would also cut the read
       decode that the unchanged bits share.
     - serious
     - Only the D pins of the changed registers are disconnected. The sweep
       walks back from those pins alone and removes a gate only when none
       of its output nets has a cell pin or a port. Taps, fill, clock tree
       cells, dont_touch cells and spares are never candidates, and the
       spares go in after the sweep. The removed cells are written to a
       list that the frozen table reads.
     - the sweep's list (54 cells of the old cones of
       ``u_axi.rdata_q[23:16]``), which the top's frozen table names cell by
       cell, so any further removed cell fails it; sign-off frozen and
       equiv of the top, run 020; ``tests/faults/eco_sweep.sh`` runs the
       sweep on a small layout in which a port buffer and a gate that still
       feeds a flop must stay, and fails it with either rule taken out
   * - DR32
     - Sign-off's frozen check counts a removed start cell against
       placement and an added flop against the clock tree. The top keeps
       placement and loses the swept cells. The partition keeps its clock
       tree and gains 24 SDFHx1 spares. Both checks fail on planned
       changes, and so do the fillers under new cells, if the check counts
       fill.
     - serious
     - The partition's configuration excepts the spares by their prefix
       (``spare_``), and the top's names the 54 swept cells, each with the
       reason. The top does not keep its clock tree, so its new flops need
       no entry, and the check did not count the fill.
     - sign-off frozen of both levels, run 020 (without the spares' entry
       the partition's check failed on clock_tree in a trial). The case with
       a start cell moved by hand was dropped: it would test sign-off's own
       check, which the project does not test.
   * - DR33
     - In release 1.1's top, u_reader1's last delay buffer (BUFx4, 0.378 um
       wide) stands between a tap and ``clkbuf_leaf_0_clk_core``, and
       u_reader2's abuts ``clkbuf_leaf_1_clk_core`` on its right. Run 019
       gave u_reader1 a BUFx8 (0.648 um). With every start cell locked a
       larger size does not fit in place, so the buffer moves and sign-off's
       placement item fails, or legalization fails. The added buffer's net
       has no routed parasitics, so its choice rests on estimates, not on
       the routed figures as stated.
     - serious
     - Each buffer takes the best size that fits the free sites at its own
       place once the fill is out, and no buffer moves: u_reader1 took BUFx3
       where BUFx6f would have come nearer. The latencies are read again
       after the ECO's extraction and recorded against run 019's.
     - the trim's log (size and latency at each pin); sign-off frozen and
       placement of the top's ECO; port register skew in the targets
       check
   * - DR34
     - The trim moves the partitions' port registers by -6 to +18 ps at the
       slow corner (runs 018 and 019: u_reader2 from 372.9 to 390.4 ps,
       u_reader1 from 394.1 to 388.3 ps), so hold into a partition and setup
       out of it change on nets that the patch does not touch, while the
       plan repairs only new and touched cells. The flow's constraints leave
       ``scan_en`` free. Release 1.1 already has 16 buffers and inverters
       between the port and u_reader0's ``scan_en`` and 17 before
       u_reader1's. After the same change run 019 had 36 and 37, and the
       hand-off check failed on its trace of at most 32.
     - serious
     - The trim comes before the repair, and setup is repaired over the
       whole design. Hold is repaired only at ends below the flow's margin,
       since a repair of every end padded 183 ends that sign-off had passed.
       The repair added no buffer on ``scan_en`` (16 and 17 between the port
       and readers 0 and 1, as in release 1.1), and the hand-off trace now
       stops on a loop rather than at a depth. The trim reads the
       partition's views written after its spares are routed.
     - hand-off check and flat timing on the ECO layouts; sign-off timing
       of the top's ECO
   * - DR35
     - The scan shift check takes each chain's length and inversion from
       the level's ``scan_chains.json``, and every SDFH inverts once. About
       40 new flops (the counts and the clear's delay registers) go into
       chains 32 and 33, of 257 and 258 flops in release 1.1. Against the
       release's record the check expects the old lengths, and the wrong
       inversion where an odd number is added, so it fails, and the SoC's
       test would get the old order. "Next to the nearest flop" also leaves
       the order open where several new flops share that neighbour.
     - serious
     - The restitch puts each new flop after its nearest chain flop, in
       order of distance, and writes a new ``scan_chains.json`` beside the
       ECO's database, which the check and the hand-off read.
     - scan shift check of the top's ECO netlist (36 chains as listed, no
       SRAM clock edge)
   * - DR36
     - The row-edge blockages are taken away before the fill, so the start
       databases no longer hold them. A spare point on a macro or its halo
       moves to the nearest free row, which is the row edge along that
       halo, and the ECO's placement can put new cells and repair buffers
       there too. A logic cell there fails the routed check's row-edge item
       and brings back the GATE.S.1 markers of DR22.
     - serious
     - The ECO puts the row-edge blockages back before any placement and
       takes them away before the fill, and spare points skip row-edge
       sites.
     - routed check, item edge, of both ECO layouts (run 020); the
       whole-die DRC ran on the partition's after run 020 (markers in the
       same 9 rules as run 016, GATE.S.1 not among them), not on the top's
   * - DR37
     - NAND2xp5, NOR2xp33, AOI22xp5 and OAI22xp5 are among the layout's
       barred cells (``*xp*_ASAP7*``), so a later metal change would put
       barred cells into the function, where no repair can size them.
       ``eco/spare_reach.py`` only reports the reach, so no layout can fail
       it.
     - minor
     - The groups use NAND2x1, NOR2x1, AOI22x1 and OAI22x1. The reach of
       each kind gets a bound in the ECO's targets, derived from the grid's
       pitch, and a fault case.
     - targets check with the spare reach, and its fault case
   * - DR38
     - The top's clk_core leaves are built full: 22 of the 26 drive 20 to
       24 clock pins against the tree's cluster size of 24, and the copies in
       ``status_regs`` sit on 11 of them. Each new flop, placed beside its
       source, joins the nearest of those leaves and delays every register
       on it by a load that the plan neither bounds nor checks. Their SE
       pins on the ``scan_en`` port net would bypass its buffer tree.
     - minor
     - The new flops get a leaf buffer of their own, driven from the net
       above the nearest leaf, so that no existing leaf's load changes (two
       buffers of 20 flops each). Their SE pins join the scan enable net of
       the nearest flop, a leaf of the ``scan_en`` tree.
     - sign-off clocks (slew, port register skew) of the top's ECO
   * - DR39
     - The specification, section Status, says that a clear and a rise in
       the same cycle leave 1, while the interfaces give the rise two
       cycles after ``st_clear`` at the pin. A bench written from the first,
       with both at the pin in one cycle, expects 1 where the design reads
       0.
     - minor
     - The specification gives no cycle and refers to the interfaces,
       section Registers, where the rule stands once.
     - top bench, run test=replay_count, with the rise swept from k - 3 to
       k + 4 after ``st_clear`` (k + 1 reads 0, k + 2 reads 1)
   * - DR40
     - The spare reach check reads placement alone, so it counts the spares
       that the change has used. It passes at 27.65 um, while with the 46
       used spares taken out the nearest free NAND2x1 over the slave stands
       65.2 um away and every other logic kind 43 to 56 um, against the
       30 um bound. Groups 58 to 60 keep only their flops and one buffer.
     - serious
     - ``eco/spare_reach.py`` counts a spare only while no pin of it is on
       a net other than its group's tie net, and a fault case plants a used
       spare. The check now fails at the top, and the miss stays listed
       with its figures (specification, section Engineering change of
       release 1.3, Spares). Spares cannot be added in metal.
     - ``make eco-spares`` (fails at the top, listed), ``make
       test-spare-reach`` (used spare)
   * - DR41
     - The new paths' margin is not shown beside the start's, and 44 nets
       that the patch taps (address, status copies, old next states, tie
       nets) are routed again whole, which changes paths that do not end at
       a changed register. The router's own extraction and sign-off's give
       different figures for the same path.
     - minor
     - The stage reports the slack of each changed register at the start
       and after the route. Sign-off's slack and electrical checks judge
       every path; the release record gives sign-off's figures, and the
       setup loss on paths that end elsewhere with its cause.
     - sign-off slack and electrical of the release run
   * - DR42
     - The status copies in ``status_regs`` have no reset and take the
       partitions' cleared status one clk_core edge after the partitions.
       A read that samples the status at that edge shows the flags from
       before the core reset in ST_ALL and ST_S bits [2:0], while the
       interfaces said that ST_ALL reads 0 throughout the reset.
     - minor
     - The interfaces give that cycle (sections Where requests meet and
       Resets). The RTL is not changed: the copies are cells of the base
       and have no reset pin to wire in metal.
     - top bench, run test=count_resets and case ``top_status_all`` (both
       read at the first core cycle out of the reset, not at the first
       edge inside it; that edge stays unread)
   * - DR43
     - The integration notes advised polling ST_ALL and reading ST_S only
       when a bit is set. Bit 4 + n is a level, so a replay that starts and
       ends between two polls never shows, while the replay count takes it.
     - minor
     - The notes say that bit 4 + n is not sticky and that replay counts
       are read from ST_S.
     - documentation only
   * - DR44
     - The mask claim was checked on the DEF, not on the GDS that the masks
       come from. In the DEF the router's V1 landings count as M1, so M1
       reads as changed although it is not.
     - minor
     - ``flow/gds_layers.py`` compares the two GDS files layer by layer as
       merged geometry and allows only V1, M2, V2, M3, V3 and M4. Sign-off's
       frozen layers also take V9 and Pad.
     - ``make eco`` (its last step), ``tests/eco/gds_cases.py`` (an M5 shape
       moved fails)
   * - DR45
     - The splice neither copies nor compares the DEF's VIAS section, so a
       via that only the routing session defined would reach the patched
       DEF undefined. Tie nets and old next-state nets had their wire
       destroyed without the check that tapped nets get for wire above M4.
     - minor
     - The splice fails when the VIAS sections differ, and the patch fails
       on any touched net with wire above the routing layers before it
       destroys the wire.
     - ``make test-splice`` (a via of the routing session)
   * - DR46
     - The layout revision cannot tell release 1.3's metal change from a
       layout that the full flow builds from ``rtl/``, which also reads 1,
       and the ID reset value in the register table holds only at
       LANES = 5.
     - note
     - The interfaces and the specification say that the revision names a
       release's masks, that a layout from the full flow is not a release,
       and that the table's value is the one at LANES = 5. Release 1.4,
       laid out from the full flow, keeps revision 1 (specification,
       section Status).
     - documentation only
   * - DR47
     - Only the base's two DEFs were checksummed, while the change also
       takes the base's top database, netlists, partition views, synthesis
       record, chains and feed points. A tool or kit change that left the
       DEFs equal would pass unseen.
     - minor
     - The base check holds 18 files, each equal in two builds of release
       1.2's commit (the SPEF and GDS files carry their write time and are
       left out).
     - ``make test-base`` (a changed LEF view fails)
   * - DR48
     - One-cycle sectors behind one-cycle gaps close a beat with sector end
       in every second cycle at any LANES. Under the stall rule (24 cycles
       low, then high until ``dl_valid`` falls) the ten-beat FIFO drops
       about 450 beats in 3,000 cycles, since its sizing assumed sectors and
       gaps longer than a stall.
     - serious
     - The sizing now counts the sector ends that any gate pattern and any
       sequence of accepted requests can bring into one stall, and the FIFO
       holds 16 beats.
     - cases reader_stall_short_sectors, reader_stall_random_sectors and
       reader_stall_replays (group 5); partition bench, run test=stall
   * - DR49
     - In the first cycle out of a core reset the port register still held
       the sample set of the last reset cycle, which entered the window and
       took sample indices 0 to LANES - 1. Every later index was LANES too
       high, so a request for a sector that started at sample 15 was
       accepted, the start read's collision and the skip and return rules
       moved by one cycle, and the first entries depended on samples that
       the front end sent during reset.
     - serious
     - The sample port register is cleared in reset, and the write packer's
       index starts at -LANES, so that sample 0 is the first sample of the
       set at the pins in the first cycle out of reset.
     - cases reader_reset_window, reader_reset_first_word,
       reader_reset_start_read and reader_reset_skip_return (group 4) and
       top_reset_window (top group 3)

For DR15 the design differs from one obvious fix, which is to hold a further
zone load until the pending set has been activated. A held load would need a
path back from every partition to the AXI slave, and it would keep the write
channel busy until the next sector start, which may be a whole sector away or
never come while the gate is low. It would also not be needed. The replayed
sector is already protected by the missing activation at its own start, and
the complete flag of DR19 rules out a mix. So a further load replaces a
pending one, and only a set that firmware itself has replaced is never used.
