===========================
Granadilla-TR specification
===========================

Granadilla-TR is the timing recovery and tentative detector of the read channel
in our dual-actuator hard-drive SoC. Each of the two heads has two readers, and
every reader stream runs in its own hardened partition, ``tr_reader``, which is
placed four times in the top level, ``tr_top``. A partition takes LANES samples
of 7 bits in every clk_core cycle from the front end, resamples them with
per-lane interpolators whose phase comes from a shared timing loop, equalizes
them and makes a tentative decision for every lane in every cycle. The
equalized samples and decisions leave over a valid/ready link to the downstream
detector. A replay buffer keeps the recent raw samples, so that a sector whose
sync mark was missed can be run through the loop a second time. The top holds
the per-head, per-zone parameter table, the AXI4-Lite registers and the buffer
manager's 288-bit pass-through.

The block is built in ASAP7 for 1.45 GHz at the slow corner (SS, 0.63 V,
100 C). The memory release that we build on has withdrawn the 256x128
single-port shape of the first architecture, so every memory is now the
128x64 shape, and every latency that the old shape gave is kept. Ports,
registers, the order of colliding requests and the effect of each reset are
given in the interface specification.

Names
=====

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - Levels (sign-off name and top module)
     - ``tr_top``, ``tr_reader``
   * - Partition instances
     - ``u_reader0`` and ``u_reader1`` (head 0), ``u_reader2`` and
       ``u_reader3`` (head 1). Stream n is reader n, and its head is n / 2.
   * - Clocks
     - ``clk_core``, ``clk_cfg``, ``clk_buf``
   * - Resets (active low)
     - ``rst_core_n``, ``rst_cfg_n``, ``rst_buf_n`` at the top, and the
       partition's synchronous ``rst_n``
   * - Modes
     - ``func``, ``shift``
   * - Top port prefixes
     - ``fe_`` front end, ``dl_`` detector links, ``s_axi_`` AXI4-Lite,
       ``bm_`` pass-through, ``scan_`` test
   * - Memory
     - ``fakeram7_128x64`` behind the wrapper ``sram_128x64``

Sizes and number formats
========================

The package ``tr_pkg`` holds every size. LANES is the only one meant to
change, every unit works for 2 to 5, and the top instantiates the partition
without overrides. The plan had 4 lanes. The first synthesis of the partition
at 4 lanes, without its replay buffer, gave about 16,000 cells against the
70,000 estimated, so LANES is 5, the value in the accepted range nearest the
estimate.

The planned size is the built one. Synthesis of the frozen RTL gives 31,694
cells for a partition at LANES = 5 and 4,084 for the top's own logic, as
sign-off counts them in run 010, or 130,795 counted flat over both levels. The
sign-off limits give each level a cell count of 140,000 and 40,000, twice the
requirements' estimates of about 70,000 and 20,000. That figure is a ceiling
for the size check, not a planned size, and it is set that high because
synthesis settings alone can move a cell count by about half.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Name
     - Value
     - Meaning
   * - LANES
     - 5
     - samples per cycle per stream (2 to 5)
   * - HIST, LOOK
     - 5, 5
     - window samples before and after the cycle's own samples
   * - WIN
     - LANES + 10
     - window length
   * - STEP_MAX
     - 4096
     - largest proportional step per cycle, in 2\ :sup:`-16` sample
       (1/16 sample)
   * - BEAT_ENTRIES
     - 15
     - entries per link beat
   * - FIFO_DEPTH
     - 16
     - link FIFO, in beats
   * - WORDS, WORD_SAMPLES
     - 512, 16
     - replay buffer words and samples per word
   * - REPLAY_MIN_LAG
     - 64
     - least distance, in samples, from the oldest sample that a replay
       needs to the writer
   * - PRM_BEATS
     - 4
     - 32-bit beats per parameter entry
   * - LOOP_HOLD
     - 11
     - cycles without loop updates after a restart

All arithmetic is exact integer arithmetic. ``>>>`` is an arithmetic shift to
the right, which rounds towards minus infinity, and ``clamp(x, lo, hi)``
saturates.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Quantity
     - Bits
     - Format
   * - raw sample
     - 7
     - two's complement
   * - interpolator coefficient
     - 8
     - two's complement, 64 stands for 1.0
   * - interpolator output ``y``
     - 8
     - two's complement
   * - equalizer coefficient ``c_e[m]``
     - 8
     - two's complement (64 maps ``y`` to ``y / 2``)
   * - equalized sample ``z``
     - 6
     - two's complement
   * - detector targets ``g0``, ``g1``, ``g2``
     - 6
     - two's complement, in units of ``z``
   * - threshold ``t(s)``, ideal sample ``d``
     - 8
     - two's complement
   * - error sum ``err_q``
     - 16
     - two's complement
   * - NCO position ``nco_u_q``
     - 20
     - two's complement, 16 fractional bits, in samples
   * - loop frequency ``f_q``
     - 18
     - unsigned, in 2\ :sup:`-24` sample per slot
   * - lane phase
     - 6
     - unsigned, in 1/64 sample
   * - lane sample index ``n``
     - 4
     - two's complement, -2 to LANES

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Clock
     - Period
     - Source and use
   * - clk_core
     - 689.65 ps
     - From the front end at the south edge. Partitions, parameter table,
       table controller and status.
   * - clk_cfg
     - 1379.3 ps
     - Own port on the north edge, divided by two from clk_core by the SoC's
       clock controller, with rising edges aligned at our pins. AXI4-Lite
       slave and its registers.
   * - clk_buf
     - 1000 ps
     - Own port on the west edge, asynchronous to the others. The two
       pass-through stages only.

clk_cfg is timed as a clock generated from clk_core, so the paths between the
two domains are ordinary timed paths without synchronizers. The core can not
tell which of its edges lines up with a clk_cfg edge, however. A pulse of one
clk_core cycle can fall between two clk_cfg edges, and a clk_cfg strobe is seen
by two clk_core edges. Every transfer between the two domains is therefore a
level, or a toggle that its sender holds until the other side has returned it.
No one-cycle strobe crosses. clk_buf shares no path with the other clocks.

The top's clock tree sees only the partitions' clock pins, and reaches them
far earlier than its own registers. Each partition's abstract therefore states
the mean latency from its clock pin to its port registers (229.9 ps at the slow
corner in run 010), and the top adds delay buffers at each partition's clock
pin until that latency, on top of the pin's arrival, is within half a buffer of
the mean latency of the top's own clk_core registers. The clk_cfg sinks are
then brought to the same mean, so that the top's AXI port registers and the
partitions' port registers agree within the port skew limit.

In ``func`` the three clocks run at their own periods. In ``shift`` the tester
drives all three clock ports at 5 ns (200 MHz) with ``scan_en`` = 1.

SRAM clocks
-----------

The kit's SRAM view charges 1.345 pJ at every rising and every falling clock
edge, whether ``ce`` is high or not. With free-running clocks the eight replay
macros drew 31.2 mW of a partition's 67.4 mW and the four table macros
15.6 mW of the top's own power (sign-off, run 016). Each SRAM therefore takes
its clock through a clock gate that opens only in the cycles that access it.

Each replay bank's pair of macros has one gate, enabled by the bank's enable
register ``bank_enable_q[b]`` (which also drives ``ce``) and ``scan_en`` = 0.
Each table macro has a gate of its own, enabled by its bank's ``mem_ce_q``.
The gate's latch is open while the clock is low, so the edge at the end of a
cycle in which the enable register holds 1 reaches the macro, and no other
edge does. A macro thus sees an edge exactly when it samples ``ce`` = 1. It
keeps ``rdata`` between reads in either case, so every read and every
latency is the same as with a free-running clock (loop latency 14, replay
latency 5, or 6 on a write collision), and so is the 4:1 select loop. The
enable registers reset to 0, so the gates are closed from the first edge
with the core reset low. The SRAM wrapper asserts in simulation that ``ce`` is
1 at every clock edge that reaches the macro.

In scan shift ``scan_en`` closes every SRAM gate, so the macros take no edge
and keep their contents. The scan shift check counts the clock edges at every
SRAM while it shifts every chain of the routed netlist, and fails on any. In capture a macro takes an edge when its enable
register, as the chain loaded it, holds 1, and may then read or write at the
loaded address, so the contents after a scan test are undefined. Writes held
off in shift were the other choice; it would have put logic on ``we``, which
is on the macro's setup path. With ``scan_en`` held at 1 the timer carries no
clock through the SRAM gates, so the shift mode leaves the macros' pins untimed
(sign-off counts 5,376 clock pins in ``func`` and 5,368 in ``shift`` at the
partition, run 018), as it should, since they take no edge there.

The gate's enable is a register beside its macros, so the path to the gate
has a whole cycle less the gate's setup. The clock tree sizes each gate to
ICGx3, places it beside its macros' clock pins, and puts a clock buffer at
each macro pin, since the pin's 25 fF is too much for the gate. It then taps
the gate's clock from the register tree where the macros' mean clock arrival
comes nearest to the mean arrival at the registers that their read data
reaches (the replay read register, the table's read-data and parameter
registers), so that the read path of the replay keeps its tenth of a period.

Resets
======

Each top reset pin is asynchronous and active low, and it is synchronized once,
in the top, by a two-flop synchronizer behind the ``reset_sync`` wrapper. The
pin feeds only the first flop. Every other flop has a synchronous reset or
none, because the ASAP7 scan flops have no asynchronous reset.

The core reset has a pipeline of equal depth to every user, so the four
partitions and the top's own core logic leave reset in the same cycle. The
synchronizer output drives one register in the top, placed in the south strip,
whose output is every partition's ``rst_n``. Each partition registers ``rst_n``
once more (``rst_q_n``) and uses that everywhere. The top's own core logic
takes a second register after the first one. The clk_cfg and clk_buf logic
uses its synchronizer output directly.

The table counts edges from a pin's release. Edge 1 is the first rising edge of
the domain's clock after the pin rises, and cycle k begins at edge k. A release
close to an edge can add one cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Domain
     - First cycle out of reset
     - First transfer taken
   * - clk_core, top pin ``rst_core_n``
     - cycle 4
     - the sample set and link signals at the pins in cycle 4
   * - clk_core, partition port ``rst_n``
     - one cycle after ``rst_n`` is first high
     - the sample set at the pins in that cycle
   * - clk_cfg, ``rst_cfg_n``
     - cycle 2
     - AXI ready signals rise at edge 3
   * - clk_buf, ``rst_buf_n``
     - cycle 2
     - ``bm_in_valid`` of cycle 2

What a reset of one domain alone does, and how every port behaves while the
logic behind it is in reset, is given in the interface specification, section
Resets.

Partition tr_reader
===================

Data flows north through a partition. Samples enter at the south edge, pass
the input register and the live or replay select, and fill a window that every
lane's interpolator reads. The equalizer, the detector and the timing error
detector follow, and the loop filter and NCO close the loop back to the lanes'
phase registers. The link packer at the north edge turns the decisions into
beats.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Unit
     - Lanes
     - Function
   * - input stage and window
     - shared
     - port registers for ``fe_sample`` and ``fe_gate``, live or replay
       select, window of WIN samples
   * - interpolator
     - per lane
     - 8 taps, fixed table of 64 phases x 8 coefficients
   * - equalizer
     - per lane
     - 8 taps over the sequence of valid interpolator outputs, per-zone
       coefficients
   * - detector
     - shared
     - four-state reduced-state detector with look-ahead and one 4:1 select
       per lane
   * - timing error detector
     - shared
     - Mueller and Mueller error against ideal samples, summed over the lanes
   * - loop filter and NCO
     - shared
     - second order, phase accumulator, per-lane phase and drop flag
   * - replay buffer
     - shared
     - 512 words of 16 samples and 16 gate flags, write packer, four banks,
       read unpacker, replay control
   * - link packer
     - shared
     - 7-bit entries into 112-bit beats, 16-beat FIFO, ``dl_valid`` and
       ``dl_ready``
   * - parameter registers
     - shared
     - shadow set loaded from the top, active set switched at a sector start

Every stage advances in every cycle and nothing stalls. Edge E\ *k* is the
*k*-th rising clk_core edge after a sample set is at the ``fe_sample`` pins in
cycle 0. The register names below are the ones that the RTL and the reference
model use.

Input stage and window
----------------------

At E1 the input register takes the samples and the gate (``in_sample_q``,
``in_gate_q``). Sample i of a cycle (i = 0 oldest) is ``fe_sample[7i+6:7i]``,
and ``fe_gate`` applies to all LANES samples of the cycle.

The stream behind the select carries, in every cycle, LANES samples, a gate
flag for each sample and one replay bit for the cycle. In live mode the samples
are ``in_sample_q``, every flag is ``in_gate_q`` and the replay bit is 0. In
replay mode samples and flags come from the replay unpacker and the replay bit
is 1.

The window ``win_q`` is a shift register of the last WIN samples of that
stream, with their flags, ``win_q[0]`` being the oldest. At E2 the LANES new
samples enter at the top (``win_q[WIN-LANES+i]``) and the rest move down by
LANES. The cycle's own samples are then ``win_q[HIST]`` to
``win_q[HIST+LANES-1]``, so window index w holds the sample at relative
position w - HIST. ``win_r_q`` takes the replay bit. Reset clears samples and
flags.

The window's length follows from the taps. A slot at whole sample n reads
samples n - 3 to n + 4, and n runs from -2 to LANES (see Loop filter and NCO),
so the window must reach from 5 samples before the cycle's own samples to 4
after its last one plus one more, which is HIST = 5, LOOK = 5 and
WIN = LANES + 10. Two of the five history samples are spare, for the loop
pulling the phase back.

In the same cycle each lane reads its coefficients from the fixed table with
the phase in its phase register, so the window and the coefficients that
belong to it are registered at the same edge::

   coef_q[j][m]   <= ROM[ph_phase_q[j]][m]
   slot_n_q[j]    <= ph_n_q[j]
   slot_valid_q[j] <= ph_valid_q[j]

Interpolator
------------

The table is fixed, 64 phases by 8 taps. For phase p and tap m, with
t = (m - 3) - p/64, the coefficient is a windowed sinc::

   h(t)      = sinc(t) * (0.5 + 0.5 * cos(pi * t / 4))
   ROM[p][m] = clamp(round(64 * h(t)), -128, 127)

where sinc(0) = 1 and ``round`` takes halves away from zero. A few rows:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Phase
     - Taps 0 to 7
   * - 0
     - 0, 0, 0, 64, 0, 0, 0, 0
   * - 16
     - 0, 3, -9, 57, 18, -5, 1, 0
   * - 32
     - 0, 3, -9, 39, 39, -9, 3, 0
   * - 63
     - 0, 0, 0, 1, 64, -1, 0, 0

The table is generated into the RTL by a script, and the model computes it
from the same formula. For lane j, with n = ``slot_n_q[j]`` and taps
x[m] = ``win_q[n + HIST - 3 + m]``::

   acc = sum over m of coef_q[j][m] * x[m]
   y   = clamp((acc + 32) >>> 6, -128, 127)

``y_q[j]`` is registered at E5 with the slot's valid flag ``yv_q[j]``, its gate
flag ``yg_q[j]`` (the flag of ``win_q[n + HIST]``, the sample at the instant's
whole part) and the replay bit ``yr_q``. How the three stages split the work is
free (Booth-recoded products at E3, reduction at E4, carry-propagate add at
E5). Invalid slots are computed like any other and ignored downstream.

Equalizer
---------

The equalizer runs over the sequence of valid interpolator outputs, in order
of time and of lane, so a dropped slot is skipped rather than filtered. For a
valid slot j, Y(0) is ``y_q[j]``, Y(1) the valid output before it, and so on to
Y(7)::

   v = sum over m = 0..7 of c_e[m] * Y(m)
   z = clamp((v + 64) >>> 7, -32, 31)

The earlier outputs come from the lower valid lanes of the same cycle and from
``eq_hist_q``, which holds the last 7 valid outputs of earlier cycles (entry 0
newest) and takes LANES or LANES - 1 values each cycle. Each tap is therefore
a 2:1 select between two neighbours in the sequence. ``z_q[j]`` is registered
at E8 with ``zv_q``, ``zg_q`` and ``zr_q``. Reset clears ``eq_hist_q``.

Detector
--------

A decision b is 0 or 1 and its symbol is a = 2b - 1. The state
s = (b1, b2) holds the two previous decisions of the sequence of valid slots,
b1 the newer, and sets the threshold::

   t(s) = g1 * a1 + g2 * a2

At E9 the look-ahead compares every lane's sample with the threshold of every
state::

   la_b_q[j][s] <= (z_q[j] >= t(s))      for s = 00, 01, 10, 11

At E10 the state runs through the lanes from the state register
``det_state_q``. A valid lane j picks b\ :sub:`j` = ``la_b_q[j][s_j]`` and
passes s\ :sub:`j+1` = (b\ :sub:`j`, b1 of s\ :sub:`j`). An invalid lane
passes its state unchanged, because its table is the identity. The last
lane's state is registered back into ``det_state_q``, and each lane's decision
into ``dec_b_q[j]`` with ``dec_z_q``, ``dec_v_q``, ``dec_g_q`` and
``dec_r_q``. The only logic from ``det_state_q`` back to itself is one 4:1
select per lane. Reset sets the state to 00.

Timing error detector
---------------------

The error detector is the Mueller and Mueller form against ideal samples. The
ideal sample of valid slot j is::

   d_j = g0 * a_j + g1 * a_j,1 + g2 * a_j,2

where a\ :sub:`j,1` and a\ :sub:`j,2` are the two previous valid decisions.
With p the previous valid slot (possibly the last valid one of an earlier
cycle, held in ``ted_prev_*``)::

   e_j   = z_j * d_p - z_p * d_j
   err_q <= sum of e_j over the valid slots whose gate flag is 1

``err_q`` is registered at E11. The sum can not overflow 16 bits, because
\|z\| <= 32 and \|d\| <= 96 give \|e\| <= 6144 and at most 30,720 for five
lanes. The predecessor registers follow every valid slot, gated or not. Reset
sets the predecessor's z and d to 0 and its decisions to 0 (a = -1).

Loop filter and NCO
-------------------

The loop filter is second order, with a proportional step and an integral
frequency::

   du      = clamp(err_q >>> kp_shift, -STEP_MAX, STEP_MAX)
   di      = err_q >>> ki_shift
   lf_du_q <= (hold == 0) ? du : 0
   f_q     <= clamp(f_q + ((hold == 0) ? di : 0), 0, 2^18 - 1)

The NCO works in units of 2\ :sup:`-16` sample. ``nco_u_q`` is the position
of lane 0's instant relative to the cycle's first own sample, and ``nco_f_q``
is the frequency that belongs to that position. Slot instants are spaced
T = 2\ :sup:`16` + (``nco_f_q`` >> 8), so the frequency covers a sample clock
from 0 to 1.56% faster than the bit rate, and the drive's range of 0 to 1%
lies inside it::

   T       = 2^16 + (nco_f_q >> 8)
   p_last  = nco_u_q + (LANES - 1) * T
   last_ok = p_last < LANES * 2^16
   adv     = last_ok ? LANES * T - LANES * 2^16
                     : (LANES - 1) * T - LANES * 2^16
   nco_u_q <= max(nco_u_q + adv + lf_du_q, -2 * 2^16)
   nco_f_q <= f_q

This is the drop rule. When the last instant of a cycle falls at or beyond the
next cycle's first sample, the last slot is marked invalid and the instant is
taken again as the first slot of the next cycle. Because the advance and the
phase registers below use the same position and spacing, the advance always
agrees with the last lane's valid flag. Only the last slot can be dropped. Because T is at least one sample and ``nco_u_q`` stays below
T + 1/16 sample (about 1.08 samples), the second-to-last instant is always
inside the cycle, and a dropped last instant lies below LANES + 1, so n never
exceeds LANES. The clamp keeps the first instant at most two samples back,
which the two spare history samples cover. At 1% offset a slot is dropped about
every 100/LANES cycles, every 20 cycles at LANES = 5.

The largest step per cycle is STEP_MAX, 1/16 sample, on the proportional path.
The bound enters the range of ``nco_u_q`` above, so the window length depends
on it. The bench runs both ends of the frequency range with the loop at this
step.

At E14 each lane's phase register takes its instant::

   p_j           = nco_u_q + j * (2^16 + (nco_f_q >> 8))
   ph_n_q[j]     <= p_j >>> 16
   ph_phase_q[j] <= p_j[15:10]
   ph_valid_q[j] <= (j < LANES - 1) ? 1 : (p_j < LANES * 2^16)

Reset is a restart (below) with ``nco_u_q`` = 0, ``f_q`` = ``nco_f_q`` = f0
of the active set, ``lf_du_q`` = 0 and every phase register at n = j, phase 0,
valid.

Loop latency
------------

A sample set at the pins in cycle 0 can change a phase at E14, the first edge
at which a change of that set reaches a phase register. The requirement allows
15 cycles, so one cycle is spare.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Stage
     - Registers
   * - E1
     - input register
     - ``in_sample_q``, ``in_gate_q``
   * - E2
     - live or replay select, window, coefficient read
     - ``win_q``, ``coef_q``, ``slot_*``
   * - E3
     - interpolator products
     -
   * - E4
     - interpolator sum of the taps
     -
   * - E5
     - interpolator rounding and saturation
     - ``y_q``
   * - E6
     - equalizer products
     -
   * - E7
     - equalizer sum of the taps
     -
   * - E8
     - equalizer rounding and saturation
     - ``z_q``
   * - E9
     - detector look-ahead
     - ``la_b_q``
   * - E10
     - detector select chain
     - ``det_state_q``, ``dec_*``
   * - E11
     - error per lane, sum over lanes
     - ``err_q``
   * - E12
     - loop filter
     - ``lf_du_q``, ``f_q``
   * - E13
     - NCO
     - ``nco_u_q``, ``nco_f_q``
   * - E14
     - lane instants into the phase registers
     - ``ph_n_q``, ``ph_phase_q``, ``ph_valid_q``

The phase registered at edge t is paired with the window loaded at edge t + 1.

The first change at E14 comes through the look-ahead taps, because the set
enters the window at its newest end. An instant needs four samples after it,
so a sample becomes the whole-sample position of an instant only LOOK samples
later. At LANES = 5 that is the window loaded at E3, and the phases of the
instants at the set's own samples are registered at E15 (at LANES = 4, E15 or
E16). Both figures are checked by the bench against the model.

A restart (reset, or the start of a replay) sets at one edge R ``nco_u_q`` to
0, ``f_q`` and ``nco_f_q`` to f0 of the active set, ``lf_du_q`` to 0 and
``hold`` to LOOP_HOLD (11). ``hold`` counts down by one per cycle, and the loop
filter adds nothing while it is not 0. The first loop filter update after a
restart is at R + 12, from the error of the window loaded at R + 2, which is
the first window paired with phases from the restarted NCO. Errors of the old
stream that are still in the pipeline are dropped that way.

Parameters and activation
-------------------------

A parameter entry has 128 bits. The partition keeps a shadow set (``shd_*``),
loaded over the parameter port, and an active set (``act_*``) that the units
read.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Bits
     - Field
     - After reset
   * - [63:0]
     - ``c_e[m]`` at [8m+7:8m], m = 0 to 7, signed
     - ``c_e[0]`` = 64, others 0
   * - [69:64]
     - ``g0``, signed
     - 16
   * - [75:70]
     - ``g1``, signed
     - 0
   * - [81:76]
     - ``g2``, signed
     - 0
   * - [85:82]
     - ``kp_shift``
     - 2
   * - [89:86]
     - ``ki_shift``
     - 6
   * - [107:90]
     - ``f0``, unsigned
     - 0
   * - [127:108]
     - reserved, kept in the table, ignored by the partition
     - 0

Beat k of a load carries entry bits [32k+31:32k]. A beat with index 0 clears
``shd_complete``, every beat writes its 32 bits, and beat 3 sets
``shd_complete`` and ``shd_new``. A new load overwrites a pending one, so the
latest complete load wins. A beat at the partition's pins in cycle k is in the
shadow from cycle k + 2.

The active set loads from the shadow at the edge at which a rising gate flag
(a flag of 0 followed by a flag of 1 between consecutive samples of the stream
behind the select) enters the window, provided ``shd_complete`` and
``shd_new`` are both 1 in the cycle before that edge. The load clears
``shd_new`` and also sets ``f_q`` to the new f0, leaving ``nco_u_q`` as it is.
The rising flag at the start of the sector being replayed does not activate
(``sel_activate`` is 0 for the replay's first gated sample, the start that the
replay was issued for), so a replayed sector keeps the set it was first read
with.

Each unit reads the active set at its own stage, the equalizer at E6, the
look-ahead at E9, the error detector at E11 and the loop filter at E12. The
set therefore changes for all of them at one edge, and gap samples that are
still in the pipeline at that edge use the new set. They carry gate flag 0 and
never reach the link or the error sum.

For a live sector the activation edge is E2 of the first gated sample set. Its
last parameter beat must be at the partition's pins by cycle -1.

The active set is clocked through clock gates, one for the common registers
and one for each lane's copy of the coefficient digits, since it loads so
rarely. Each gate is open while the core reset is asserted or ``shd_new`` is
1, which covers every edge at which the set can load.

Replay buffer
-------------

The buffer records every live sample, during a replay too, and keeps the start
of the latest sector. On a request from the downstream detector it feeds the
window from that start instead of the live input, and restarts the loop.

Storage
^^^^^^^

The buffer has 512 words of 128 bits. A word holds 16 samples (sample k at
[7k+6:7k], k = 0 oldest) and their 16 gate flags (flag k at bit 112 + k). The
words lie in four banks on the low address bits, bank = addr[1:0] and
row = addr[8:2], and each bank is two macros side by side that share address
and enable, and one clock gate. The bank map gives the bits and instance
names.

Writing
^^^^^^^

Every live sample has a 13-bit index S, wrapping at 8192, which is exactly the
buffer's size. S is 0 at sample 0 of the first sample set taken after a core
reset (the set at the pins in cycle 4 at the top). Sample S lies in word
S[12:4] at offset S[3:0]. The write packer collects the LANES samples of
``in_sample_q`` in each cycle, with ``in_gate_q`` as the flag of each. A word
is complete in the cycle that brings its last sample. At the edge that ends
this cycle the word goes into a one-word holding register and its row into the
bank's address register, and the macros write it at the next edge. A word
completes at most every 16 / LANES cycles (3.2 at LANES = 5), so there is at
most one write per cycle.

In each cycle at most one read (one bank, or two for a start or skip read) and
one write get banks. A prefetch or skip read of a running replay goes first,
and a write to one of its banks waits one cycle in the holding register. It
never waits a second cycle, because after a read the reader issues its next
one three cycles later at the earliest. A write goes before the start read of
a new replay (see Requests).

Sector start
^^^^^^^^^^^^

``sel_start`` is the index of the first gated sample of the latest sector in
the stream behind the select. It is recorded at the rising gate flag of that
stream, not at ``fe_gate``, and the replay stream carries every sample's index
for that purpose. A live ``fe_gate`` that rises during a replay therefore does
not replace the start of the sector being replayed, and a second request
restarts the same sector. At a switch of the select the flag before the
cycle's first sample is taken as 0, as in the window.

``sel_start_ok`` marks the recorded start as one that can be replayed. A
recorded start sets it only once the writer has completed its first word since
reset. The replay of a sector that starts in samples 0 to 15 would begin before
sample 0 and read words that were never written, so such a sector is not
replayed. ``sel_start_ok`` is cleared by reset, and at the edge after a cycle
in which the lag of the recorded start (see Requests) is 8128 or more. It then
stays cleared until the next recorded start, also when the lag wraps around to
small values. At LANES = 5 the lag reaches 8128 about 1,620 cycles (1.1 us)
after the sector start. At that lag the writer is still at least 49 samples
away from coming back to the word that holds ``sel_start - WIN``, so every word
of an accepted replay is read before it is overwritten.

Requests
^^^^^^^^

``dl_replay`` is registered at E1, and the registered request is examined in
the next cycle, cycle 1 below. It is accepted when ``sel_start_ok`` is 1 and::

   lag = (S_next - (sel_start - WIN)) mod 8192
   64 <= lag < 8128

where S_next is the index of ``in_sample_q[0]`` in cycle 1, the index that the
next live sample set to reach the write packer takes. Otherwise the request is
refused. ``refused`` is then a one-cycle pulse in cycle 1, ``st_refused`` is set
from the next edge, and nothing else changes. A request during a replay, or
between an accepted request and its first replayed samples, is treated the
same way, so an accepted one restarts from ``sel_start``. A rising flag on the
select in cycle 1 is recorded at the edge that ends cycle 1, so that request
is judged against, and replays, the earlier start. The lower bound,
REPLAY_MIN_LAG, keeps the words of the first read and of the prefetch that
follows written before they are read. The lag of one start grows by LANES in
every cycle, so the bounds are met in steps of LANES, at LANES = 5 for example
as 60 (refused) and 65 (accepted), and 8125 (accepted) and 8130 (refused).

An accepted request replays from ``rp = sel_start - WIN``, so the window's
history comes first and the first gated sample meets a full window. The replay
starts at offset rp[3:0] of its word. Indices count up from 0 in steps of
LANES, so at LANES = 2 only the even offsets occur and at LANES = 4 only 2, 6,
10 and 14. At odd LANES, and so at LANES = 5, every offset from 0 to 15
occurs.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Replay read path
   * - E1
     - ``dl_replay`` port register
   * - E2
     - the request is accepted in cycle 1, and the words w = rp[12:4] and
       w + 1, which always lie in different banks, go into the address and
       enable registers beside the macros
   * - E3
     - both macros of both banks read
   * - E4
     - two 4:1 bank selects into the 256-bit read register
   * - E5
     - samples rp to rp + LANES - 1, on the select in cycle 4, enter
       ``win_q``

The window at E5 holds the first replayed samples, which meets the
requirement's bound of 5 cycles. The first window can span two words at any
LANES (at LANES = 5 a start at offset 12 to 15 of a word always does), which
is why both words are read at once. The loop restart is at R = E3, two edges
before that window, as the loop section requires. ``loop_restart`` is high in
cycle 2, the cycle in which the start read's addresses are at the macros. It
is high also for a start that a newer request then cancels, and the loop
restarts once more for the newer one.

A write requested in cycle 1 to bank w[1:0] or (w + 1)[1:0] goes first, and the
whole start read goes one cycle later. The window is then loaded at E6 and the
restart is at E4. This is the only case in which 5 cycles are exceeded. The
start read never waits a second cycle, since no word completes in the cycle
after a write request.

Cutover
^^^^^^^

Cycle 1 still shows the old stream, live or replay. From cycle 2 until the
first replayed cycle the select passes the live samples with every gate flag
at 0 and the replay bit at 0. A live sector or a running replay therefore ends
with the samples of cycle 1, and the packer ends the sector as at a fall of
the gate. ``sel_switch`` is 1 in cycle 2 when cycle 1 was a replay cycle, and
in the first replayed cycle (cycle 4, or 5 after a lost bank), which has the
replay bit at 1. ``st_replaying`` is 0 from cycle 2 until the replayed samples
arrive. A request accepted during a cutover starts over from its own cycle 1.

At every switch of the select, live to replay or back, the gate flags of the
samples already in the window are cleared, so no window ever mixes the two
streams.

Replayed history
^^^^^^^^^^^^^^^^

The first WIN samples of a replay, ``sel_start - WIN`` to ``sel_start - 1``, are
the window's history and are delivered with gate flag 0, not with their stored
flags. The sector's first sample is then the replay's first rising flag, and
it does not activate a new parameter set (see Parameters and activation). We
need this for sectors that follow a gap shorter than WIN samples. There the
stored flags of the history hold the end of the previous sector, which would
otherwise rise at rp, record rp as the sector start and activate a waiting set
in the middle of the history.

Running replay
^^^^^^^^^^^^^^

The read register holds the current word c and the next word c + 1, and a
pointer o (0 to 31) into the pair. It takes its clock through a clock gate that
is open only while the reader is active or a read is landing, the only times
at which it loads. In every replay cycle the unpacker delivers
the LANES samples at o to o + LANES - 1, that is from index 16c + o on. A read
issued in cycle t is loaded into the read register at the edge that ends cycle
t + 2. With W = S_next[12:4], the word being packed, the distance from the
reader to the writer is d = (W - c) mod 512. In every replay cycle the reader
takes the first of these steps that applies:

1. In the two cycles after a skip read, o advances by LANES.
2. Skip read: when c and c + 1 are gap words (all 16 flags 0), c + 1 is in the
   read register, no read was issued in the two previous cycles and d >= 4,
   the reader reads c + 2 and c + 3 together and o advances by LANES. The two
   following cycles still deliver from c and c + 1, and at the edge that ends
   the second one the pair becomes c + 2 and c + 3 with o = 0. The samples of
   c and c + 1 not yet delivered are gap samples, and they are skipped.
3. Return to live: under the same conditions with d <= 3, the select returns
   to live in the next cycle when d = 2 or the last completed word (W - 1) is
   a gap word, no sample of word W received so far has its flag set, and
   ``in_gate_q`` is 0. The next cycle shows live samples with the replay bit
   at 0 and ``sel_switch`` at 1.
4. Otherwise o advances by LANES. When it reaches 16 or more, c + 1 becomes
   the current word, o drops by 16 and the word after it is prefetched. That
   word arrives in the third cycle, just when it can first be needed at
   LANES = 5.

With d >= 4, word c + 3 is complete. Its write can only wait for a reader read
of the two previous cycles, which the skip rule excludes, so the skip read
always finds it written. The skip and return rules meet at d = 4. A reader 4
words behind that could neither skip nor return would move with the writer for
as long as the gap lasts.

While skipping, the reader moves two words in every three cycles, 32 samples
against the writer's 15 at LANES = 5. A replay requested t cycles after the
sector start at LANES = 5 therefore returns to live about 1.9t + 11 cycles
after the sector's gate falls, if the gap is that long (85 cycles for t = 40).
A sector that starts during the replay is replayed after the current one, in
order, with the replay bit set. The replay bit is 1 in every cycle whose
samples come from the replay stream, and ``st_replaying`` shows it as a level.

Model check
^^^^^^^^^^^

The order of writes and reads in the buffer is model-checked with Murphi
(``make model``, outside CI). The model follows one reader cycle by cycle with
the registers of the RTL: the write packer and its holding register, the bank
arbitration, the start, prefetch and skip reads, the read register and its
pointer, the sector start record, the cutover and the select. In every cycle
the live gate and the request may take either value. It checks in every
reachable state that:

* every sample behind the select comes from the word written at its index and
  in index order, and no sample is needed before its word is in the read
  register,
* no bank is read and written in one cycle, no word is read before it was
  written, and no word that a replay still needs is overwritten,
* a word never completes while another waits in the holding register, and a
  write waits at most one cycle,
* the first replayed samples are on the select in cycle 4, or 5 after a write
  took one of the start read's banks,
* neither a skip nor the return to live passes a gated sample,
* a refused request leaves the state exactly as no request would,
* every replay ends in live mode (a liveness property).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - States
     - Result
   * - live gate held at least 3 cycles, with liveness
     - 818,465 (2,399,518 rules fired, 124 s on two threads)
     - no error, liveness proved
   * - live gate held at least 2 cycles, without liveness
     - 4,966,440 (136 s)
     - no error

The model is cut down so that its states stay few. A word has 6 samples and
the buffer 8 words in 4 banks of 2 rows, with 2 lanes, so a word completes
every 3 cycles, the shortest interval at LANES = 5. The history is 3 samples,
the index counts to 48, and a request is accepted for a lag of 16 to 31. Indices carry
one extra lap, so that a stale word can be told from a fresh one, and the
whole state is shifted back each time the writer completes one turn of the
banks. With a lower bound of 8 the model still passes, and with 6 the start
read takes a word before it is complete, so the RTL's 64 samples (four words)
keep a margin of about two words.

The model leaves out the sample values (it carries word tags and gate flags
only), the window, the loop, parameter activation and the link packer, any
reset after the first, the other sizes of LANES and of a word, and live gate
values held for less than three cycles (two in the second run). A gap shorter
than WIN samples before a sector, where the history flags matter, is
therefore covered by the rule above and by the bench, not by the model.
Since its LANES divides its word, a cycle's samples never straddle two words
in its writer, as they can at LANES = 3 and 5.

Writing the model fixed the points that the plan left open: the cycle in
which S_next is taken, the cutover, the flags of the replayed history, the
first-word rule, the skip and return distances and the lag bound. Five
counterexamples of earlier versions of these rules are now rules of the
design, and each is covered by a bench case.

.. list-table::
   :header-rows: 1
   :widths: 5 41 34 20

   * - Id
     - Counterexample
     - Rule
     - Bench case
   * - F1
     - A sector behind a gap shorter than the history was replayed. The
       previous sector's tail in the history rose at rp, recorded rp as the
       sector start and activated the waiting set.
     - The replayed history is delivered with gate flag 0.
     - replay_after_reset
   * - F2
     - With skip reads only from 5 words ahead and the return from 3, a
       reader 4 words behind in a gap moved with the writer, and the replay
       never ended.
     - Skip read when d >= 4, return to live when d <= 3.
     - zone_late_replay, replay_lag
   * - F3
     - With ``sel_start_ok`` cleared only at the overwrite, a request was
       accepted in the cycle in which the writer overwrote its start word.
       The write took the bank, and the start read a cycle later returned the
       new word.
     - A request is accepted only for lag < 8128, and ``sel_start_ok`` is
       cleared once the lag reaches 8128.
     - replay_lag
   * - F4
     - A replay accepted almost a whole buffer behind saw its distance to the
       writer wrap to 0, and it returned to live over a gated sector.
     - The rule of F3. The reader then stays less than one lap behind, so
       every distance is exact.
     - replay_lag
   * - F5
     - A sector that started right after reset was replayed from words never
       written.
     - A recorded start sets ``sel_start_ok`` only once the first word is
       written.
     - replay_after_reset

Link packer and FIFO
--------------------

Every valid slot with gate flag 1 gives an entry of 7 bits, the equalized
sample and its decision (entry[6:1] = z, entry[0] = b). Entries accumulate in
order, and a beat leaves the packer when 15 are held, or when the stream's gate
falls (a valid slot with flag 0 after gated entries), which flushes the partial
beat with sector end set. If no entry is pending at that moment, an empty beat
with count 0 and sector end set is sent. A change of the replay bit inside a
sector ends it as a fall of the gate does, and every end beat, empty or not,
carries the replayed bit of the sector that it ends. The packer takes one cycle's
slots in one step, so a full beat closed in the same cycle as the gate's fall
holds the sector's last entry and carries sector end itself. At most one beat
per cycle leaves the packer. When one cycle closes two beats, a full one and
the sector's partial last beat, the second follows a cycle later.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Beat bits
     - Field
   * - [7e+6:7e]
     - entry e, e = 0 to 14, entry 0 first in time, unused entries 0
   * - [108:105]
     - count of valid entries, 0 to 15
   * - [109]
     - sector start: the beat holds the sector's first entry
   * - [110]
     - replayed: the entries come from the replay stream (in an end beat, the
       sector that it ends)
   * - [111]
     - sector end: the beat holds the sector's last entry

A sector of 40 entries, for example, gives beats of 15 (sector start), 15 and
10 (sector end) entries. A sector of 45 entries whose gate falls a cycle after
its last entry gives three full beats and then an empty beat with sector end.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Link path
   * - E10
     - decision registers ``dec_*``
   * - E11
     - packer appends the entries
   * - E12
     - a completed beat is written into the FIFO
   * - E13
     - the beat is on ``dl_data`` with ``dl_valid`` if the FIFO was empty

The FIFO holds 16 beats and its head register drives ``dl_data`` and
``dl_valid``. The places hold the beats in order of arrival, and a beat taken
from the head shifts the others down one place, so the head register loads
only from the first two places. ``dl_ready`` goes straight from the pin to the
FIFO's pop logic, so a beat leaves exactly in a cycle with ``dl_valid`` and
``dl_ready`` high at the pins. It reaches only the clock gates of the places and
of the head register and the count: each place's gate enable is worked out for
either value of ``dl_ready`` from registers alone and the pin picks one, and the
places' data selects do not depend on it, since a place at or above the last
held one loads the incoming beat whether or not it is written there. A beat that arrives while the FIFO holds 16 beats is dropped whole,
even if a beat leaves in the same cycle. ``st_overflow`` is then set and
``st_drops`` counts up, saturating at 255.

The depth follows from the stall bound that the downstream detector keeps:
``dl_ready`` low for at most 24 consecutive cycles, and after a stall high
until ``dl_valid`` falls. A beat written into the FIFO at edge X is on the pins
from X + 1 and leaves at X + 2 at the earliest. When ``dl_ready`` goes low,
the FIFO can therefore still hold the beats written at the edge that begins
the first low cycle and at the edge before it, and nothing leaves until the
first high cycle. So the FIFO must hold every beat written at 26 consecutive
edges, for any gate pattern and any sequence of accepted replay requests.

A beat closes when it holds 15 entries or when its sector ends. In the stream
behind the select, every run of gate flags at 1 or at 0 is at least LANES
samples long, because the front end's gate holds for whole cycles, the replay
stream carries the same flags, a skip leaves at least two cycles of a gap, and
a cutover gives two cycles and the history at 0. A replayed sector cut short by
a new request is followed by these too. Falls of the flags are therefore at
least two cycles of samples apart, so the sets of 27 consecutive cycles hold
at most 14 falls. A slot comes out of the interpolator in the cycle of its set
or in the next, so at most 14 sector ends reach the packer in 26 consecutive
cycles. Full beats do not raise that rate. A sector of g gated cycles and the
gap after it take g + 1 cycles and give floor(g x LANES / 15) + 1 beats, never
more than (g + 1) / 2 at LANES of 5 or less (at LANES = 5, a sector of three
cycles gives a full beat and an empty end beat in four). On top of these, the
up to 14 entries that the packer holds when the stall begins can complete one
more full beat, and the spill register can hold one beat from the cycle
before. At most 14 + 1 + 1 = 16 beats are therefore written at 26 consecutive
edges, at every LANES from 2 to 5, and the FIFO holds 16.

After a stall the 16 beats drain in at most 32 cycles, since one leaves
in every cycle and at most one arrives in every second. The second part
of the rule matters: a pattern of 24 cycles low, one high and 24 low lets only
one beat out between the stalls and overflows.

Top tr_top
==========

AXI4-Lite slave and registers
-----------------------------

The slave runs on clk_cfg with a 12-bit address and 32-bit data. Through it
firmware writes and reads the parameter table indirectly (four 32-bit words per
128-bit entry), sets each head's zone, which loads that entry into both readers
of the head, and reads the status of the four streams. Commands that need the
core cross to clk_core as toggles and are answered only after the core has
returned them. The register map is in the interface specification.

Parameter table and zone loads
------------------------------

The table holds 256 entries of 128 bits, indexed by {head, zone[6:0]}. It is
four 128x64 macros, one bank per head, each bank two macros wide (bits [63:0]
and [127:64]). The table controller on clk_core serves zone loads, table
writes and table reads, starting at most one per cycle in the fixed priority
zone load of head 0, zone load of head 1, table write, table read. A zone load
reads the entry (one cycle of macro read) and then sends beats 0 to 3 in four
consecutive cycles to both readers of the head at once, over the partitions'
``prm_*`` ports. A table read or write of the entry of a zone load that starts
in the same cycle comes after it, so the load sees the old contents. The table
contents survive every reset.

Status
------

Each partition drives its status as levels from flops (``st_overflow``,
``st_drops``, ``st_refused``, ``st_replaying`` and ``st_freq``), the top
registers them once in its status copies, and the slave samples the copies
directly, because clk_cfg is a related, timed clock. Clearing the
sticky fields is a core command that sends a one-cycle ``st_clear`` to the
partitions selected.

From release 1.2 the top also counts the replays that each stream starts, the
rising edges of its ``st_replaying``, in an 8-bit count on clk_core beside the
status copies (``status_regs``). The count stops at 255, is cleared by the
same ``st_clear`` pulse as the stream's sticky fields, and is reset with the
core. A rise that meets a clear is kept, as an event that meets a clear is kept
in the sticky fields, with the cycles that the interface specification gives
in section Registers. The slave reads the count in ST_S bits [23:16]. The
partitions are unchanged.

From release 1.3 the slave also answers at ST_ALL (0x0C4), which gathers the
four streams' status bits in one word. Bit n (n = 0 to 3) is the OR of ST_Sn
bits 0 and 1 (overflow or refused), bit 4 + n is ST_Sn bit 2 (replaying), and
every other bit is 0. ST_ALL is formed in the slave's read select from the
same status copies as ST_S, in the same cycle, and has no register of its own.
It therefore shows a new event, a clear and a reset in exactly the cycle in
which ST_S does, and while the core is in reset it reads as ST_S reads. A read
at 0x0C4 answers OKAY, where it answered SLVERR as an unmapped address before,
and a write answers SLVERR, as at every read-only register. The outcome of a
read that meets a clear, an event or a reset is given in the interface
specification, section Where requests meet.

ID (0x000) holds 0x4754 in bits [31:16], the layout revision in bits [15:8]
and LANES in bits [7:0]. The layout revision of each release is in the table
below. The other two fields are the same in every release, so at LANES = 5 ID
reads 0x4754_0105 from release 1.3 on and 0x4754_0005 before. The revision
is set in ``rtl/``. Release 1.4 is laid out from ``rtl/`` with every mask new
and keeps revision 1, because its freeze was lifted for the partition's
repairs alone, so ID does not tell it from release 1.3. Release 1.4.1 has
release 1.4's masks.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Release
     - Layout revision
     - ID at LANES = 5
   * - 1.0
     - 0
     - 0x4754_0005
   * - 1.1
     - 0
     - 0x4754_0005
   * - 1.2
     - 0
     - 0x4754_0005
   * - 1.3
     - 1
     - 0x4754_0105
   * - 1.4
     - 1
     - 0x4754_0105
   * - 1.4.1
     - 1
     - 0x4754_0105

Pass-through
------------

The buffer manager's 288 data bits and valid cross the block west to east on
clk_buf through exactly two register stages, stage 1 (``bm_s1_*``) in the west
column and stage 2 (``bm_s2_*``) in the east column. Only the valid bits have a
reset, from the synchronized ``rst_buf_n``. Data at ``bm_in_*`` in clk_buf cycle
c is at ``bm_out_*`` in cycle c + 2.

Memories
========

The set of SRAM macros is derived at build time by a script that lists the
memory views of the installed kit and removes the withdrawn 256x128 shape. A
check searches the RTL, the constraints and the flow for the withdrawn
macro's name, and any reference to it fails the build.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Store
     - Macros
     - Arrangement
     - Address
   * - replay buffer, each partition
     - 8
     - four banks, two macros wide
     - bank = addr[1:0], row = addr[8:2]
   * - parameter table, top
     - 4
     - two banks, two macros wide
     - bank = head, row = zone

That is 36 macros in all. Each macro is single-port with a registered read of
one cycle: the data of a cycle with ``ce`` = 1 and ``we`` = 0 is on ``rdata``
after the next edge and stays there until the next read. After a write
``rdata`` is not specified (our model keeps it). The macro is 16.72 um wide
and 21.6 um tall, with all its pins on M4 along its west edge, and it needs
50 ps of hold on its inputs. Its read access is 218 ps in the kit's typical
view, taken as 240 ps with a 10% derate because the kit gives only the typical
view, so every figure that rests on it is an estimate.

Timing budgets
==============

One clk_core stage, with an LVT scan flop (78 ps clock to output, 27 ps setup),
20 ps of setup uncertainty and 5% OCV on the clock-to-output and the logic,
leaves L of logic where::

   1.05 * (78 + L) + 27 <= 689.65 - 20,   so L <= 534 ps

We plan with about 525 ps and keep the rest for OCV on the clock paths below
their common point. RVT flops would leave about 490 ps, so flops and clock
buffers are LVT.

In the SRAM read stage the macro's 240 ps take the place of the flop's clock to
output, which leaves about 366 ps for the bank select and the wires to the read
register (372 ps by the same sum).

A filter's adder tree reduces 16 partial-product vectors in six full-adder
levels (16, 11, 8, 6, 4, 3, 2), about 500 to 650 ps at the slow corner in LVT,
before the carry-propagate add. Neither fits one stage, so each filter has
three stages with the reduction spread evenly, and the coefficient read runs
in parallel with the window select. That gives the 14 cycles of the loop and
keeps one spare.

The port budgets are in the integration notes.

Floorplan
=========

The die is sized so that every standard cell of both levels and every macro,
counted flat, fills the requirement's starting utilization of 63% of the core.
Core and die coincide, and the long side runs east-west at 1.4:1. The sizes
below come from the netlists of release 1.4 (run 022), and outlines sit on the
0.27 um row grid and the 0.054 um site grid. When synthesis changes the areas,
``flow/floorplan_size.py`` redoes the arithmetic and the steps stay the same.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 12 18

   * - Level
     - Cells
     - Cell area (um²)
     - Macros
     - Macro area (um²)
   * - partition, each
     - 35,616
     - 4,896.8
     - 8
     - 2,889.2
   * - top, own
     - 4,267
     - 685.4
     - 4
     - 1,444.6
   * - block, flat
     - 146,731
     - 20,272.4
     - 36
     - 13,001.5

The die follows in these steps:

1. The flat area is 4 x (4,896.8 + 2,889.2) + 685.4 + 1,444.6 =
   33,273.9 um², so the die needs 52,816 um² at 63%, a first cut of
   271.9 x 194.2 um.
2. The west and east columns and the three channels are 4.32 um wide. A
   channel holds one pair of the top's M5 straps and one of M3 straps in its
   middle. Columns as wide as the channels keep their own pairs on the same
   strap pitch.
3. The partition pitch (width plus channel) is a multiple of 0.432 um, the
   least common multiple of the site and the M1, M3 and M5 pitches, so that
   a partition's tracks meet the top's. Rounding (271.92 - 2 x 4.32 + 4.32) / 4
   to that step gives 66.96 um, so a partition is 62.64 um wide and the die
   2 x 4.32 + 4 x 62.64 + 3 x 4.32 = 272.16 um.
4. The height is 272.16 / 1.4 = 194.4 um, which is on the row grid
   (1.400:1).
5. The partitions start at y = 2.16 um, the least common multiple of the row
   and the M4 pitch, which is why the south strip is 2.16 um rather than
   about 3. Their height is the largest multiple of 0.27 um that leaves a
   north strip of at least 26 um, 166.05 um, and the north strip is 26.19 um.
6. The starting utilization is 33,273.9 / (272.16 x 194.4) = 62.89%.

A partition's outline of 62.64 x 166.05 um holds its cells and macros at
74.9%, or 65.2% of the area beside the macros. The partitions start denser
than the die because the top's strips, columns and channels hold little. The
partition origins are at x = 4.32, 71.28, 138.24 and 205.2 um.

::

    north    dl_s0     dl_s1   s_axi   dl_s2     dl_s3
    +-----------------------------------------------------+
    | top strip 26.19 um: AXI, table (4 macros),          |
    | parameter and status logic, link port buffers       |
    |W|reader0  |c|reader1  |c|reader2  |c|reader3  |E|
    |W|62.6 x   |c|         |c|         |c|         |E|
    |W|166.1 um |c|         |c|         |c|         |E|
    | south strip 2.16 um: port buffers, clock root       |
    +-----------------------------------------------------+
    south    fe_s0     fe_s1  clk_core fe_s2     fe_s3
    west: clk_buf, bm_in_*                 east: bm_out_*

The four partitions stand in one row from the south strip to the north strip,
so samples enter at their south edges and links leave at their north edges.
W and E are the top's columns for the two pass-through stages, and c are the
channels for the bus's repeaters and the clock trunks. Soft blockages keep the
strips' logic out of the channels in global placement, and the top's cells on
a reader pin's net are fenced into the strip that the pin faces: the driver of
a reader input, or the loads of a reader output. Without them the placer had
moved status registers 40 um down a channel and one into the south strip, away
from the reader's north pins that they serve.

.. figure:: images/tr_top_density.png
   :width: 600
   :alt: placement density of the top

   Placement density of the placed top, drawn by ``flow/picture.tcl`` from run
   022. The partitions are blocks and read as full. The north strip holds the
   table macros and the AXI and table logic, the columns and channels the
   pass-through and its repeaters.

The plan's first cut assumed about 70,000 cells of about 0.11 um² in each
partition. The netlist has far fewer, so the die came out smaller:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan's estimate
     - As built
   * - cells of a partition
     - about 70,000
     - 35,616
   * - cell area of a partition
     - about 7,700 um²
     - 4,896.8 um²
   * - die
     - about 320 x 229 um
     - 272.16 x 194.4 um
   * - partition
     - 74 x 200 um
     - 62.64 x 166.05 um
   * - partition utilization with macros
     - about 71%
     - 74.9%
   * - columns, channels
     - 4 and 5 um
     - 4.32 and 4.32 um
   * - south, north strip
     - 3 and 26 um
     - 2.16 and 26.19 um
   * - replay column height
     - 86.4 um
     - 87.84 um

At the plan's die size the 36 macros at 1.5 mW each came to 0.74 W/mm².

The north strip is at least 26 um because a table macro is 21.6 um tall. The four table
macros stand in two facing pairs (R0 and MY) around the table controller, with
room at their pin edges for the hold buffers. Rows in the channels and columns
are too narrow for the stock tap insertion, so the floorplan script places
their taps itself.

Spare cells
-----------

From release 1.2 both levels hold spare cells, so that a later change of
function can be made in metal alone. They stand in groups, one group at each
point of a grid over the standard-cell rows, and a group holds one cell of each
kind below. The kit has no 2-to-1 multiplexer cell, so an AO22 with one of the
group's inverters on its select stands in for one.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Kind
     - Cell
     - In a group
   * - scan flop
     - SDFHx1
     - 1
   * - NAND
     - NAND2x1
     - 2
   * - NOR
     - NOR2x1
     - 2
   * - AOI, OAI
     - AOI22x1, OAI22x1
     - 1 each
   * - inverter
     - INVx2
     - 2
   * - buffer
     - BUFx4f
     - 1
   * - multiplexer
     - AO22x1
     - 1
   * - tie
     - TIEHIx1, TIELOx1
     - 1 each

The grid has a pitch of about 20 um. Each region is cut into
round(w / 20) by round(h / 20) equal cells, at least one each way, with a
point at each cell's centre. In a partition the region is the whole outline,
three columns by eight rows, 24 groups. At the top the regions are the north
and south strips (14 points each) and the two columns and three channels (8
each), 68 groups. A point goes to the nearest place, along x plus y, on a free
stretch of row, 2.5 um inside the stretch's ends, where a free stretch is
clear of macros, halos, partitions, blockages and the row edges kept for fill.
The groups go in after the second global placement, each group's cells side
by side around its point, and the legalizations of the placement stage take
them in with the other cells. A group whose point lies in a pass-through column
joins the column's placement region whole, since its line of cells is wider
than the column. At the end of the placement stage the spares are fixed, so
that the legalizations of the clock tree and the repairs do not push them away
from their points. The spares are RVT, the flavour of most of both levels' logic
once power recovery has run. Every input of a spare is tied to its group's TIELOx1 (the
flop's clock, scan enable and scan input too), its outputs are left open, and
it is in no scan chain.

The reach of a kind is the largest distance, along x plus y, from any point of
the standard-cell rows to the nearest spare of that kind. ``checks/spare_reach.py``
measures it on each level's routed DEF (``make spares-tr_reader`` and
``make spares-tr_top``), and holds it to 30 um, or 45 um for the partition's
scan flops, which stood up to 40.2 um from some rows in release 1.2
(run 020).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure (run 022)
     - Partition, each
     - Top
   * - groups, cells, area
     - 24, 312, 35.0 um²
     - 68, 884, 99.1 um²
   * - reach of the scan flop
     - 23.1 um
     - 27.6 um
   * - reach of the other kinds
     - 21.0 to 23.5 um
     - 26.1 to 27.5 um

A stretch of row with no row above or below it, along the die's north and
south edges and along the macros and their halos, holds only taps and fillers
(DR22). The kit's cells end their gates at three heights past the row, and two
different ones side by side there break the kit's gate pitch rule; fillers and
taps all end at the same height. The floorplan finds these stretches site by
site and blocks them to placement until the fill: 8 stretches and 32.8 um² in
a partition, 55 and 274.7 um² in the top.

Inside a partition the eight macros stand in two columns of four along the
west and east edges from the south edge up, flush with the edges and with
pins facing inward (the west column mirrored), bank b in row b. Stacked macros
stand 0.48 um (ten M4 tracks) apart, so that the lowest pin of one keeps its
spacing to the macro below and every pin stays on track. A column is
4 x 21.6 + 3 x 0.48 = 87.84 um tall, and the two leave about 27 um between
them for the input stage, write packer, bank select and unpacker. Above them
are the lanes' interpolators and equalizers side by side, then the detector,
error detector, loop filter and NCO, and at the north edge the link packer and
the parameter and status registers.

.. figure:: images/tr_reader_routed.png
   :width: 250
   :alt: routed partition with its macros and M5 supply straps

   The routed partition of run 022 (release 1.4), drawn by
   ``flow/picture.tcl`` with its
   cells, the eight replay macros and the M3 and M5 supply straps, without
   signal wires, rails or fill. The pins are too small to show at this scale.
   The 47 south pins lie between the replay columns, from 17.9 to 43.1 um, and
   the 188 north pins across the north edge (``flow/tr_reader.pin_order.csv``).

.. figure:: images/tr_reader_density.png
   :width: 250
   :alt: placement density of the partition

   Placement density of the placed partition, run 022. The cells between the
   replay columns are the input stage, write packer and unpacker.

The plan put the replay columns in the southern half of a partition, to keep
the replay read wires from the macros to the interpolators short. A column of
four macros is 87.84 um tall, 52.9% of the partition's 166.05 um, so bank 3
reaches above the half and the rule can not hold as written. It stands instead
for the path it was meant to protect. At the slow corner on the routed
partition, each of the two stages from a macro to the window must keep at least
a tenth of the clock period (69.0 ps) of setup slack. The flow reports both
stages with their wire (``reports/replay_path.rpt``) and the targets check
holds them to that margin.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Stage, worst path
     - Slack
     - Wire
     - Span
     - Start and end
   * - macro clock to read register
     - 162.0 ps
     - 82.3 um
     - 62.4 um
     - bank 3 (hi) ``rd_out[27]`` to ``current_q[91]``
   * - replay unit to window
     - 88.0 ps
     - 134.2 um
     - 41.9 um
     - ``pointer_q[0]`` to ``win_q[59]``

The figures are those of run 018, with the SRAMs' clocks gated and the read
register behind its own gate (run 016's were 172.5 and 91.7 ps, run 015's
167.6 and 94.2 ps). The wire is
the routed length of every net along the path, and the span the distance between
its first and last cell. The second stage starts at every register of the replay
unit, its control among them. The first stage starts at the northernmost bank
and still keeps more than twice the margin. The second stage is the tighter one,
and its length comes from the unpacker's select across the window rather than
from the macros' position.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Partition edge
     - Pins
     - Count at LANES = 5
   * - south
     - ``clk_core``, ``rst_n``, ``fe_sample``, ``fe_gate``, ``scan_en``,
       ``scan_in``
     - 47
   * - north
     - ``dl_*``, ``prm_*``, ``st_*``, ``scan_out``
     - 188

The bus enters on M6 and M4 at the west edge beside the partitions, crosses
them on M6 and is buffered in each channel. Its pins, and the columns that hold
the two stages, reach only as far north and south as the partitions, so that
no bit is routed through a strip. Each bit has one repeater in each of the
three channels, at the height midway between its two stages, and the nets
between the repeaters are kept from the resizer, which would otherwise buffer
them through the strips. At every second M6 track (0.128 um) the 288 bits need
about 37 um of the partitions' 166.05 um.

Power
-----

Partitions have M1 and M2 rails and M3 and M5 straps, with M5 as their supply
pins. The top has the same below M5 where it has its own cells, M6 and M7
straps that reach the partitions' M5 straps, and an M8 and M9 mesh. The top is
fed at groups of points, a group every 40 um in each direction spread along
16 um of an M9 strap, standing for the via arrays of the SoC's grid. Of the
2.5% static IR drop, 0.7% is the partitions' and 1.8% the top's, because the
top carries the whole block's current through M9 and M8 to the partitions'
pins.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Layer
     - Width
     - Pitch, each net
     - Where
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails on every row
   * - M3
     - 0.09 um
     - 5.4 um
     - partitions; top cells, stopped 0.135 um short of the partitions'
       north and south edges
   * - M5
     - 0.312 um
     - 5.4 um
     - partitions (their supply pins); top cells, stopped 1.08 um short of
       the partitions' pin edges
   * - M6
     - 0.288 um
     - 5.4 um
     - top, with one more pair in the south strip
   * - M7
     - 0.544 um
     - 5.4 um
     - top
   * - M8, M9
     - 2.0 um
     - 10 um
     - top

The kit gives M6 to M9 the same sheet resistance (about 0.4 ohm a square), so
the thick-metal mesh that a top grid would usually rely on is not there. At
about 300 mW in 0.05 mm² the current density is some four times what the plan
assumed, so M7 repeats at the partitions' own strap pitch and M8 and M9 are as
wide as the rules allow, at a 10 um pitch.

The top's drop analysis reads a partition as its abstract and draws the
partition's current at the middle of each of its supply pin shapes. Written as
one shape per M5 strap, that puts each partition's 67 mW on its middle row,
which the partition's cells never do: the top then read 9.55%. The abstract
therefore writes each M5 supply strap as pieces one grid square (5.4 um) long,
each standing for the cells under it, so that the current is drawn along the
straps as the cells draw it. The partition's own drop, 0.7% at most, is
checked on its full layout.

The south strip is only 2.16 um tall, and the M5 band at the partitions'
south pins leaves its M5 straps 1.08 um long. The extra M6 pair ties them to
the grid above, since otherwise the strip's cells are fed only along their
rails.

Test
====

The design has full scan. Flops are swapped to scan flops after the floorplan
and stitched by location after global placement. ASAP7's scan flops have only
an inverted output, so chains invert. Each partition has 8 chains on clk_core.
The top has 4, so that no chain mixes clocks: chains 32 and 33 on clk_core,
34 on clk_cfg and 35 on clk_buf. Top scan bits 8n to 8n + 7 are partition n's
chains. Clock gates are ICG cells behind the ``clock_gate`` wrapper, with their
test enable on ``scan_en``, and ``scan_en`` has a buffer tree. The gates of
the active parameter set and of the replay read register are of that kind.
The SRAMs' gates are the exception: their test enable is tied low and ``scan_en`` closes them,
so that no macro takes an edge in shift (section SRAM clocks).

Engineering change of release 1.2
=================================

This section and the next record the two releases that were changes in metal.
From release 1.4 both levels are laid out from synthesis on ``rtl/`` again.
The scripts, patches and checks of the two changes stay in ``eco/`` and
``tests/eco/``, outside the build and CI, and run in a checkout of release
1.3's commit, f025675, whose make includes them.

Release 1.2 added the replay count (section Status) to the top as an
engineering change on release 1.1's routed layouts. This section describes
the tree at release 1.2's commit, 0b3a652, whose make builds the base of
release 1.3. Release 1.1's RTL, benches, constraints and layout scripts stayed
in that tree as they were, so its make rebuilt their layouts exactly, and the
change stood apart from them:

* ``eco/`` held the change to the RTL, the model and the top's bench as
  patches, which make applied to a copy of the sources in ``build/eco/src``.
* The start is release 1.1's routed database of each level, built by the
  normal flow. A check compares each start DEF with the checksum of run 018's,
  which sign-off passed for release 1.1.
* The change is a sequence of scripted stages on copies of the start
  databases in ``build/eco``, each saving its database. Sign-off judges the
  result with a configuration of its own for each level, which includes the
  same locked limits and a ``[frozen]`` table whose start is that level's start
  database.

Functional patch
----------------

No tool computes the patch, so it is taken from synthesis. The patched RTL of
the top is synthesized by the same script as the release and against the same
partition views, so that the two netlists differ only where the RTL does.
``eco/cones.py`` pairs their registers by the synthesis register record and
compares each register's fan-in cone (the gates, and the names of the
registers, ports and pins at its leaves). Synthesis rearranges unchanged logic
in the table controller and the slave, so 442 cones differ in structure. For
each of them the two cones are compared again as functions of the same leaves,
with decision diagrams, and a register is cleared only when that proof
succeeds. That leaves the 40 new registers (the 32 count bits and the clear's
two delay stages) and ``u_axi.rdata_q[23:16]``. The selection is held to the
list in ``eco/changed_registers.txt`` and fails on any other register, on one
that it can't pair, and on an unreadable netlist line.

The changed registers' cones are copied from the new netlist into the top's
routed database as new cells and nets with the prefix ``eco_`` (293 gates,
joined at 147 leaves by name: 143 register outputs and the four partitions'
``st_replaying`` pins). The start's flops are scan flops with an inverted
output, as the new netlist's are, so no inverter is needed at a leaf. Only the
D pins of the changed registers are disconnected, and the sweep goes back from
those pins alone, removing each gate that then drives nothing. A port counts as
a load, and taps, fill, clock cells and spares are never removed. The sweep
removed 54 cells in the run of release 1.2, listed in the stage's report
``e1_swept.txt``.

The new flops become scan flops as at the scan swap, with their ``SE`` on the
nearest leaf of the ``scan_en`` tree. The top's clk_core leaves already drive
20 to 24 clock pins, so the new flops get two leaf buffers of their own, taken
from the net that feeds the nearest leaf buffer, and land at 365 to 370 ps of
latency, inside the 339 to 370 ps of the other registers. Each is stitched into
the top's chain of its clock next to the nearest flop of the chain, so the top
keeps four chains and no chain mixes clocks. Chains 32 and 33 grow from 257 and
258 flops to 291 and 264, and the stage writes the new chains file that the
scan shift check and the hand-off read.

The new cells are placed with every cell of the start locked: the fill is
taken out, the row edges kept for fill are closed again, the new cells go to
the free sites nearest the cells that they connect to, and the start's cells
are placed again where they were. Setup is repaired over the whole design,
because the clock pin trim moves the partitions' paths, with new buffers and
new cells' sizes. Hold is repaired only at ends below the flow's 5 ps margin. A
repair of every end to that margin would have padded 183 ends of release 1.1
that sign-off had passed. The wires of every net whose pins changed are then
removed and routed again in an incremental global and detailed route, and the
fill goes back.

.. figure:: images/tr_top_changes.png
   :width: 600
   :alt: the top's cells added by the change

   The cells that release 1.2's change added to the top, drawn by
   ``flow/picture.tcl`` (view ``changes``, release 1.2's ``make
   eco-pictures``) from the
   layout of run 020 with every other standard cell left out: the patch's
   cells (``eco_``) in the north strip between the table macros, and the 66
   spare groups (``spare_``) in the strips and columns around the
   partitions.

.. figure:: images/tr_reader_changes.png
   :width: 250
   :alt: the partition's spare cells

   The partition's 24 spare groups in the same view, run 020: three columns
   of eight groups.

Clock pin trim
--------------

At each partition's clock pin, the top's last delay buffer is resized (BUFx2
to BUFx12) to the size that brings the partition's port registers nearest the
mean latency of the top's own clk_core registers at the slow corner, and one
more buffer of the suitable size is added only if that comes nearer still. The
latencies are taken with the start's extracted parasitics. A size that does not
fit the free sites at the buffer's place is not taken, since every cell of the
start keeps its place, and the rule can not take a buffer out.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Partition
     - Start (ps)
     - Routed (ps)
     - Trim
   * - u_reader0
     - 361.8
     - 362.8
     - BUFx4 kept
   * - u_reader1
     - 387.0
     - 381.7
     - BUFx4 to BUFx3 (BUFx6f would have come nearer, but is wider than the
       free sites beside it)
   * - u_reader2
     - 360.1
     - 361.1
     - BUFx4 kept
   * - u_reader3
     - 386.6
     - 376.9
     - BUFx4 to BUFx6f

The figures are the port registers' latency at the slow corner, from the
stage's report in run 020, against a mean of 368.9 ps on the routed layout.
Readers 1 and 3 keep two delay buffers each, and stay 8 to 13 ps above the
mean. Over all clk_core port registers of both levels, the targets check gives
26.3 ps from their mean at the slow corner, where release 1.1 had 30.9 ps.

What sign-off holds
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Level
     - Kept, as sign-off's frozen check compares them
     - Changes allowed
   * - partition
     - placement, pins, pin order, outline, clock tree
     - spare cells and their tie nets, fill
   * - top
     - placement, pins, pin order, outline
     - patched cones, new flops and their scan and clock nets, the clock pin
       trim, repair buffers, spare cells, fill, and the 54 swept cells,
       which the frozen check lists as exceptions

Equivalence is proved at both levels against the new synthesis and against the
patched RTL.

Engineering change of release 1.3
=================================

Release 1.3 adds the layout revision in ID and the ST_ALL register (section
Status) to the top, made in metal alone on release 1.2's routed layouts. The
partition did not change. From this release on, ``rtl/``, the model and the
benches hold the latest release's function. Release 1.3's layouts were its base
release's layouts followed by its own change:

* The base is release 1.2's layouts, built by release 1.2's own make in a
  checkout of its commit, 0b3a652, under ``build/base``. A check holds their
  DEFs to run 020's checksums. That build took 4.6 minutes in run 021.
* The partition of release 1.3 is the base's, copied unchanged. A check holds
  its DEF equal to run 020's byte for byte. Its sign-off configuration has no
  ``[frozen]`` table, since sign-off refuses a start that equals the final
  layout ("frozen.start is the final layout itself"); the byte check holds
  every item that the table would keep.
* The top's change is one scripted stage on the base top, which saves the
  database that the flow's finish, extraction and GDS rules then take.

Changed registers
-----------------

The new RTL of the top is synthesized on release 1.1's partition views, as
the base top's netlist was, and ``eco/cones.py`` compares the two netlists
cone by cone. It finds exactly the registers of ``eco/changed_registers.txt``:
``u_axi.rdata_q[8:0]`` and ``u_axi.rresp_q[1]``, and proves 447 cones of other
structure unchanged in function. No register is new.

Patch
-----

The old next state of each changed register is kept and widened. At the base,
a read of 0x0C4 is unmapped, so it loads ``rdata`` 0 and ``rresp`` SLVERR, and
a read of ID loads bit 8 as 0. Each changed D pin therefore takes its old next
state ORed with the new term, or ANDed with its complement for the response.
The new term is 0 at every other address:

=================  ====================================================
Register           Next state at release 1.3
=================  ====================================================
rdata_q[n], n<4    old | st_all_load & (overflow[n] | refused[n])
rdata_q[4+n]       old | st_all_load & replaying[n]
rdata_q[8]         old | id_load
rresp_q[1]         old & ~st_all_load
=================  ====================================================

``st_all_load`` and ``id_load`` are the slave's read load (``ar_held_q`` out of
the clk_cfg reset) at addresses 0x0C4 and 0x000. The decode compares all
twelve address bits, as the RTL does: bits [1:0] of the address register
always load as 0, but they have no reset. The status bits are the copies in
``status_regs`` that ST_S reads, so ST_ALL follows ST_S in every cycle.

The patch is written in the spare cells' own kinds in ``eco/patch_gates.tcl``:
46 gates. Each spare group holds one AO22, AOI22 and OAI22, so bits [7:4] take
an OAI22 on the inverted old state and bit 8 an AOI22 and an inverter. Where a
group's NAND2, NOR2 or inverter is taken, an AOI22, OAI22, NAND2 or NOR2 with
doubled inputs stands in, at a cost of 20 um in the choice.

The old next state of ``rdata`` comes late, since ST_S and FREQ read the
clk_core status copies with one clk_core period to the clk_cfg edge (about
180 ps of slack at the base). Every gate on that leg is pinned to its
register and chooses its spare first, the register with the least slack
first. The status copies' outputs lie on that leg too, so they are tapped
through a NAND2 or buffer pinned beside each copy, which adds one pin's load
to the old path. Other gates take the free spare nearest the mean place of
what they connect to.

A leaf signal is tapped on the register's output net or on a buffered or
inverted copy of it, the one fewest cells from the register, and only on a net
whose wire lies on M1 to M4. The tapped net is routed again, so a net with
wire on M5 or above would change those masks. The slave's ``ar_held_q`` and
the clk_cfg reset have wire on M5 at their outputs, so the patch reads their
inverted copies, which stay on M4 and below.

Masks
-----

The target is to change nothing above M4, so that the masks from V4 to M9 are
reused. The stage routes the changed nets alone, on M2 to M4. It writes the
patched DEF, and a scratch session reads it, turns the wiring of every other
net into special wiring, which the router neither moves nor reroutes, and
routes the nets that the patch left without wire. Their wiring is then
spliced into the patched DEF, and the database is read back from it. The
router reaches each cell pin with a V1 cut and its M1 landing. In the DEF the
landings count as M1 wiring, but in the GDS they lie inside the cells' M1
pins, so the M1 mask does not change.

.. figure:: images/tr_top_metal.png
   :width: 600
   :alt: the nets that release 1.3's change made, over the north strip

   The 46 nets that release 1.3's change made (``eco13_``) and the 56 cells
   that they join, drawn by ``flow/picture.tcl`` (view ``metal``, release
   1.3's ``make eco-pictures``) from the layout of run 021 with every other wire and
   standard cell left out: the north strip between two table macros, above
   readers 1 and 2. The vertical wires run down the channels between the
   readers to groups 36 and 28.

``eco/changed_layers.py`` compares the base's and the change's DEFs: every
component, pin and special net must be equal, and only the layers M1, V1, M2,
V2, M3, V3 and M4 may differ. ``flow/gds_layers.py`` then compares the two
GDS files layer by layer as merged geometry, and only V1, M2, V2, M3, V3 and
M4 may differ there, so six masks change and every other mask, M1 and V0
included, is release 1.2's. Sign-off's ``[frozen]`` table keeps
``base_layers``, pins, pin order and outline, and holds the layers V4 to M9,
V9 and Pad as they were.

Timing
------

Sign-off of run 021 gives the changed registers at least 87.5 ps of setup
slack at the slow corner (``rdata_q[1]``, from ``u_status.refused[0]``
through the old read multiplexer and the AO22), against 125.5 ps for the worst
clk_cfg path of release 1.2, and leaves the top's hold at +7.0 ps. The top's
worst setup path is still release 1.2's replay count, from
``u_status.replays[28]`` to itself, which fell from +38.6 to +25.8 ps with no
cell of it changed: the new wires on M2 to M4 run beside the count logic and
add 0.1 to 0.6 fF to each of its nets.

Spares
------

The top holds 66 spare groups of 13 cells (one SDFHx1, two NAND2x1, two
NOR2x1, one each of AOI22x1, OAI22x1 and AO22x1, two INVx2, one BUFx4f, one
TIEHIx1 and the TIELOx1 that ties the rest). The change uses 46 spares in
8 groups near the slave and the status copies, every one of their inputs
taken off the group's tie net, and leaves the spare flops, every TIEHIx1 and
the 58 other groups as they were. The release record lists each spare used,
its group and the length of each new net.

The change takes most of what the groups near the slave held: groups 59 and
60 keep only their SDFHx1 and TIEHIx1, and group 58 those and its BUFx4f. The reach check
(``eco/spare_reach.py``) counts a spare only while it is free, so over the
slave the nearest free NAND2x1 now stands 65.2 um away and every other logic
kind 43 to 56 um, against the 30 um that the spares were placed for. A next
change at the slave will need longer wires or a layout from synthesis. The
partition's 312 spares are untouched and its reach is as at release 1.2. The
left-over count of each kind at the top is 119 NAND2x1, 123 NOR2x1, 125 INVx2,
60 BUFx4f, 62 AO22x1, 63 AOI22x1, 62 OAI22x1 and 66 SDFHx1.

RTL freeze
==========

The RTL was frozen at commit 36486fb, then the last change to ``rtl/``: the
handshake assertions of the cfg/core link and the shared Booth and filter-sum
logic. From there on, a change to ``rtl/`` needs a reason from a sign-off or
check report, a review case or a failing test, and its commit names that
reason. Benches, constraints and layout scripts are not frozen.

The freeze was lifted once, for clock gates, because sign-off's power report
of run 016 put 31.2 mW of a partition's 67.4 mW on the free-running clock pins
of its SRAMs and 10.2 mW in its flip-flops, mostly on their clock pins. The
SRAM clock gates (section SRAM clocks), the gates of the active parameter set
and of the replay read register, their ports and the SRAM wrapper's assertion
changed, and nothing else. The RTL is frozen again from that change on.

For release 1.2 the freeze was lifted again, for the replay count alone,
because the change of function was asked for. The change stood as a patch of
``status_regs``, ``axi_slave`` and ``tr_top`` in ``eco/``, while ``rtl/`` kept
release 1.1's sources, from which the start layouts were built. The patched
RTL is frozen from release 1.2's commit, 0b3a652, on.

For release 1.3 the freeze is lifted for that release's change only, the
layout revision in ID and the ST_ALL register (section Status). From release
1.3 on, ``rtl/``, the model and the benches hold the latest release's
function, so release 1.2's patches are folded into them together with release
1.3's change. A release's layouts are built as its base release's layouts,
from the base release's own commit by that commit's make, followed by the
change's stages. The full flow from synthesis on ``rtl/`` kept building as
the derivative path. The RTL was frozen again from release 1.3's commit on.

For release 1.4 the freeze is lifted for two repairs of the partition's
function: the first sample set after a core reset is the one at the pins in
the first cycle out of it (section Resets), and the link FIFO holds 16 beats
(section Link packer and FIFO), with its selects arranged so that
``dl_ready`` reaches only its clock gates and count. The FIFO adds 672 flops
to each partition, far more than the spares can make, so release 1.4 is laid
out from synthesis, on an outline sized again for 63% (section Floorplan). The RTL is frozen again
from release 1.4's commit on.
