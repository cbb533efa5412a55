=========================
Granadilla-TR interfaces
=========================

This page gives what is seen at the ports of ``tr_top`` and ``tr_reader`` and
at the AXI4-Lite registers. The function behind them, the number formats, the
beat format and the parameter entry are in the specification. LANES is 5 in
the examples.

Every input of a partition goes into a register first, except ``clk_core``,
``scan_en``, ``scan_in`` and ``dl_ready``, and every output comes straight from
a register, except ``scan_out``, which is tied to 0 in the RTL and rewired by
scan stitching. The top connects ``fe_s<n>_*`` and ``dl_s<n>_*`` straight to
partition n without registers of its own, so the cycle timing at the top's
pins is that of the partition's pins.

Ports of tr_top
===============

``<n>`` is the stream, 0 to 3. Stream n is partition ``u_reader<n>``, and its
head is n / 2.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 10 8 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - 1.45 GHz from the front end
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``fe_s<n>_sample``
     - in
     - 7 x LANES
     - clk_core
     - south
     - sample i at [7i+6:7i], i = 0 oldest, two's complement
   * - ``fe_s<n>_gate``
     - in
     - 1
     - clk_core
     - south
     - sector gate for all samples of the cycle
   * - ``dl_s<n>_data``
     - out
     - 112
     - clk_core
     - north
     - link beat
   * - ``dl_s<n>_valid``
     - out
     - 1
     - clk_core
     - north
     - beat valid
   * - ``dl_s<n>_ready``
     - in
     - 1
     - clk_core
     - north
     - downstream detector ready
   * - ``dl_s<n>_replay``
     - in
     - 1
     - clk_core
     - north
     - replay request, one per cycle high
   * - ``clk_cfg``
     - in
     - 1
     -
     - north
     - clk_core divided by two, rising edges aligned at the pins
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - north
     - AXI reset, active low
   * - ``s_axi_awaddr``
     - in
     - 12
     - clk_cfg
     - north
     - write address, bytes
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - clk_cfg
     - north
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - clk_cfg
     - north
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - clk_cfg
     - north
     - write strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - clk_cfg
     - north
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - clk_cfg
     - north
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - clk_cfg
     - north
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - clk_cfg
     - north
     - read address, bytes
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - clk_cfg
     - north
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - clk_cfg
     - north
     - read data, 0 with SLVERR
   * - ``s_axi_rresp``
     - out
     - 2
     - clk_cfg
     - north
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - clk_cfg
     - north
     - read data handshake
   * - ``clk_buf``
     - in
     - 1
     -
     - west
     - 1.0 GHz, asynchronous
   * - ``rst_buf_n``
     - in
     - 1
     - async
     - west
     - pass-through reset, active low
   * - ``bm_in_data``
     - in
     - 288
     - clk_buf
     - west
     - buffer manager data
   * - ``bm_in_valid``
     - in
     - 1
     - clk_buf
     - west
     - data valid
   * - ``bm_out_data``
     - out
     - 288
     - clk_buf
     - east
     - ``bm_in_data`` two cycles later
   * - ``bm_out_valid``
     - out
     - 1
     - clk_buf
     - east
     - ``bm_in_valid`` two cycles later
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 36
     - per chain
     - south
     - chains 8n to 8n + 7 of partition n, 32 and 33 clk_core, 34 clk_cfg,
       35 clk_buf
   * - ``scan_out``
     - out
     - 36
     - per chain
     - north
     - as ``scan_in``

Ports of tr_reader
==================

.. list-table::
   :header-rows: 1
   :widths: 16 6 10 8 60

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     - south
     - clock
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset from the top, active low
   * - ``fe_sample``
     - in
     - 7 x LANES
     - south
     - as ``fe_s<n>_sample``
   * - ``fe_gate``
     - in
     - 1
     - south
     - as ``fe_s<n>_gate``
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - south
     - chain inputs
   * - ``dl_data``
     - out
     - 112
     - north
     - link beat
   * - ``dl_valid``
     - out
     - 1
     - north
     - beat valid
   * - ``dl_ready``
     - in
     - 1
     - north
     - not registered, goes straight to the FIFO's pop logic
   * - ``dl_replay``
     - in
     - 1
     - north
     - replay request
   * - ``prm_valid``
     - in
     - 1
     - north
     - parameter beat valid
   * - ``prm_beat``
     - in
     - 2
     - north
     - beat index 0 to 3
   * - ``prm_data``
     - in
     - 32
     - north
     - entry bits [32k+31:32k] of beat k
   * - ``st_clear``
     - in
     - 1
     - north
     - one-cycle pulse, clears ``st_overflow``, ``st_drops`` and
       ``st_refused``
   * - ``st_overflow``
     - out
     - 1
     - north
     - sticky, a beat was dropped at the FIFO input
   * - ``st_drops``
     - out
     - 8
     - north
     - dropped beats, saturating at 255
   * - ``st_refused``
     - out
     - 1
     - north
     - sticky, a replay request was refused
   * - ``st_replaying``
     - out
     - 1
     - north
     - the stream behind the select is the replay stream, 0 from the
       second cycle after an accepted ``dl_replay`` until its replayed
       samples arrive
   * - ``st_freq``
     - out
     - 18
     - north
     - the loop frequency register ``f_q``
   * - ``scan_out``
     - out
     - 8
     - north
     - chain outputs

All partition ports except the scan ports are on clk_core.

Front end
=========

A sample set is taken in every clk_core cycle without backpressure, LANES
samples and one gate. The gate is 1 for the samples of a sector and 0 in the
gaps between sectors. The first cycle with the gate at 1 after a cycle with it
at 0 starts a sector for the replay buffer and for parameter activation.

Detector link
=============

``dl_data`` carries one beat in the format of the specification, section Link
packer and FIFO. A beat is transferred in every cycle with ``dl_valid`` and
``dl_ready`` both high at the pins. While ``dl_valid`` is high and
``dl_ready`` low, ``dl_data`` and ``dl_valid`` hold. A beat whose entries
were decided at E10 is on the pins at E13 when the FIFO is empty, 13 cycles
after the sample set that completed it was at ``fe_sample``.

The downstream detector must keep two rules. ``dl_ready`` may be low for at
most 24 consecutive cycles, and after it has been low, it must stay high
until ``dl_valid`` falls. Within these rules no beat is lost at any LANES from
2 to 5.

Every cycle with ``dl_replay`` high is one replay request. It is examined in
the next cycle, and when accepted the first replayed samples are in the window
5 cycles after the request was at the pin (6 when the first read meets a write
to one of its banks). A refused request sets ``st_refused`` and has no other
effect. The acceptance rule is in the specification, section Replay buffer.

A live sector that is being read when a request is accepted ends with the
sample set that was at ``fe_sample`` in the cycle of the request, and its last
beat carries sector end. The replay then sends the entries of the requested
sector from its first gated sample on, and those of any later sectors in
order, all in beats with the replayed bit set. The samples before the sector
start are replayed only to fill the window and give no entries. In a gap, once
the replay has caught up with the live input, the stream returns to live in
the cycle that the specification's rule gives, ``st_replaying`` falls and live
beats follow.

Parameter and status ports
==========================

The top sends a parameter entry to both partitions of a head as four beats in
consecutive cycles, with ``prm_valid`` high and ``prm_beat`` 0, 1, 2, 3. A
beat at the pins in cycle k is in the shadow registers from cycle k + 2. A beat
with index 0 marks the shadow incomplete, and the beat with index 3 marks it
complete and new. Beats in any other order are not sent by the top.

``st_clear`` is a one-cycle pulse. Every ``st_*`` output is a level from a
register.

Pass-through
============

``bm_out_data`` and ``bm_out_valid`` in clk_buf cycle c + 2 are
``bm_in_data`` and ``bm_in_valid`` of cycle c. There is no backpressure. Only
the valid path has a reset.

AXI4-Lite slave
===============

The slave runs on clk_cfg, with 32-bit data and word addresses (``awaddr`` and
``araddr`` bits [1:0] are ignored). Writes and reads are independent, and each
has one transaction outstanding. ``awready`` and ``wready`` are high while the
write side is idle. The address and the data can come in either order or
together, and each ready falls once its channel is taken. The write is carried
out when both are taken. ``arready`` is high while the read side is idle.
``awready`` and ``wready`` rise at the clk_cfg edge after the one that
completes the B handshake, and ``arready`` at the edge after the one that
completes the R handshake. The number of cycles to a response is not fixed.

A write with ``wstrb`` = 0 to a writable register has no effect and answers
OKAY. Any other ``wstrb`` writes the whole word. Bits not listed read as 0 and
are ignored on writes. An address that is not in the map, a write to a
read-only register and a read of a write-only register answer SLVERR with no
effect and read data 0.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4754_0105
     - [31:16] 0x4754, [15:8] layout revision, [7:0] LANES
   * - 0x004
     - CTRL_STATUS
     - RO
     -
     - [0] core out of reset, [1] table busy, [2] zone load pending for
       head 0, [3] for head 1
   * - 0x010
     - TBL_INDEX
     - RW
     - 0
     - [7:0] entry index, {head, zone[6:0]}
   * - 0x020 + 4i, i = 0 to 3
     - TBL_WDATA0 to 3
     - RW
     - 0
     - staged entry bits [32i+31:32i]
   * - 0x030
     - TBL_CMD
     - WO
     -
     - [0] write the staged entry at TBL_INDEX, [1] read the entry at
       TBL_INDEX into TBL_RDATA
   * - 0x040 + 4i, i = 0 to 3
     - TBL_RDATA0 to 3
     - RO
     - 0
     - bits [32i+31:32i] of the last entry read
   * - 0x050
     - ZONE_H0
     - RW
     - 0
     - [6:0] zone of head 0. A write loads entry {0, zone} into readers 0
       and 1.
   * - 0x054
     - ZONE_H1
     - RW
     - 0
     - [6:0] zone of head 1. A write loads entry {1, zone} into readers 2
       and 3.
   * - 0x080 + 16n
     - ST_S0 to 3
     - RO
     -
     - [0] overflow, [1] refused, [2] replaying, [15:8] drops, [23:16]
       replays, of stream n
   * - 0x084 + 16n
     - FREQ_S0 to 3
     - RO
     -
     - [17:0] loop frequency register of stream n
   * - 0x0C0
     - ST_CLEAR
     - WO
     -
     - [n] = 1 clears the sticky status of stream n
   * - 0x0C4
     - ST_ALL
     - RO
     -
     - [n] overflow or refused of stream n, [4 + n] replaying of stream n,
       n = 0 to 3

CTRL_STATUS bit 1 is 1 while the table controller works on a command. Bits 2
and 3 are 1 while a ZONE_H0 or ZONE_H1 write waits for the core. ST_S, ST_ALL
and FREQ_S are sampled directly from the copies of the partitions' status
registers beside the register block, which are levels on the related clk_core.
A read samples CTRL_STATUS, ST_S, ST_ALL and FREQ_S in the clk_core cycle that
ends at the clk_cfg edge after its address handshake, the edge that raises
``s_axi_rvalid``.

The fields of ID are fixed for a build. The layout revision is 0 in releases
1.0 to 1.2 and 1 from release 1.3 (the specification, section Status, lists
each release's). It is set in the RTL, and release 1.4, laid out from the RTL
with new masks, did not raise it, so ID does not tell release 1.4 from 1.3. The reset value of ID that the register table gives is
the one at LANES = 5.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Bits
     - Field
     - Value
   * - [31:16]
     - design code
     - 0x4754 (ASCII "GT")
   * - [15:8]
     - layout revision
     - 1
   * - [7:0]
     - LANES
     - 5

ST_S bits [23:16] count the replays that stream n has started since the last
clear or core reset, that is the rising edges of the partition's
``st_replaying``. The count is a register on clk_core beside the copy of
``st_replaying`` that bit 2 shows, and it takes each rise in the same cycle as
that copy, so a read that shows bit 2 newly set also shows the count with that
replay. The count stops at 255 and stays there until it is cleared. Each
accepted ``dl_replay`` gives one rise, when its replayed samples arrive. A
request accepted during a running replay restarts it, and ``st_replaying`` is
0 from cycle 2 of the cutover until the new replayed samples arrive
(specification, section Cutover), so the restart counts again. Requests
accepted within one cutover count once together, and a refused request does
not count.

ST_CLEAR bit n clears the count together with the stream's sticky bits. With
``st_clear`` at the partition's pin in cycle k, the partition clears its sticky
bits at the end of cycle k + 1, and ST_S shows them cleared from cycle k + 3.
The count reads 0 from the same cycle k + 3, unless ``st_replaying`` rose at
the start of cycle k + 2 (1 in cycle k + 2, 0 in cycle k + 1). That rise meets
the clear and is kept, as an event in the cycle of a clear is kept in the
sticky bits, and the count reads 1.

ST_ALL gathers the status bits of the four streams in one read. Bit n is
ST_Sn bit 0 OR bit 1, bit 4 + n is ST_Sn bit 2, and every other bit reads 0.
It is taken from the same status copies as ST_S, in the same cycle, so a read
of ST_ALL shows in bits n and 4 + n exactly what a read of ST_Sn that sampled
the status in that cycle would show in bits [2:0]. ST_CLEAR, resets and new
events therefore reach ST_ALL in the cycles given for ST_S, which section
Where requests meet spells out. A read of ST_ALL answers OKAY and a write
answers SLVERR with no effect, as at every read-only register. Before release
1.3 the address 0x0C4 was not in the map, and a read there answered SLVERR
with data 0.

Core commands
-------------

A write to TBL_CMD, ZONE_H0, ZONE_H1 or ST_CLEAR is a command for the core.
It crosses to clk_core as a toggle, the core returns the toggle when the
command is done, and only then is the B response sent. The response therefore
means:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Write
     - Done when OKAY arrives
   * - TBL_CMD [0]
     - the staged entry is in the table
   * - TBL_CMD [1]
     - the entry is in TBL_RDATA
   * - TBL_CMD [1:0] = 3
     - the entry was written and then read back
   * - ZONE_H0, ZONE_H1
     - all four beats have been sent to both readers of the head
   * - ST_CLEAR
     - ``st_clear`` has been sent to the selected streams

ZONE_H0 and ZONE_H1 read back the zone of the last load that answered OKAY,
and TBL_RDATA changes only when a table read answers OKAY.
If the core is in reset when a command arrives, or enters reset before it
returns the toggle, the response is SLVERR and the request is cancelled. A
write of TBL_CMD or ST_CLEAR with no bit set, and a write with ``wstrb`` = 0
to TBL_CMD, ZONE_H0, ZONE_H1 or ST_CLEAR, is no command: it does nothing and
answers OKAY, also while the core is in reset.

To set up zone 5 of head 0, for example, firmware writes 0x05 to TBL_INDEX,
the entry to TBL_WDATA0 to 3 and 1 to TBL_CMD, and waits for OKAY. It then
writes 5 to ZONE_H0. Readers 0 and 1 activate the entry at their next sector
start.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Table write or read and a zone load
     - The write side has one transaction outstanding and answers a command
       only when the core has done it, so commands reach the table
       controller in the order of their AXI writes and never overlap. A zone
       load reads the entry as it is at that moment, so it sees every table
       write answered before the zone write.
   * - TBL_CMD with both bits set
     - The write comes first, then the read, so TBL_RDATA holds the entry
       just written.
   * - An AXI read of a register and a write to it that is not yet answered
     - Order free: the read returns the old or the new value. For TBL_RDATA
       during a table read, each word is old or new, so firmware reads it
       after the response.
   * - A rising gate flag and a zone load whose last beat is not yet in the
       shadow
     - Before the load's first beat is in the shadow, a complete earlier load
       that is still waiting is activated. From that beat on, the active set
       stays as it is, and the new load is activated at the next rising gate
       flag once it is complete. A mix of two entries is never active.
   * - A second zone load before the first was activated
     - The latest complete load wins, and the first one is never activated.
   * - A zone load during a replay
     - The replayed sector keeps the set it was first read with. The new set
       is activated at the next rising gate flag behind the select, that is
       a later sector in the replay stream or the next live sector.
   * - The first read of a replay and a write to one of its two banks in the
       same cycle
     - The write goes first and the read a cycle later, so the first replayed
       samples are in the window 6 cycles after the request.
   * - A prefetch read during a replay and a write to the same bank
     - The read goes first and the word waits one cycle to be written.
       Nothing is seen at the ports.
   * - ``dl_replay`` during a replay, or before the first replayed samples
       of an accepted request have arrived
     - The same rule as any request. If accepted, it restarts from the start
       of the latest sector behind the select, which is the sector being
       replayed unless the replay stream reached a later one before the
       cycle in which the request is examined. A live sector that started
       meanwhile does not count. If refused, the replay goes on unchanged.
   * - ``dl_replay`` before any sector since reset, or for a sector that
       started within the first 16 samples after reset
     - Refused, ``st_refused`` set.
   * - ``dl_replay`` when the sector's oldest needed sample, WIN samples
       before its start, is fewer than 64 or at least 8128 samples behind the
       writer
     - Refused, ``st_refused`` set. Once 8128 has been reached, every later
       request for that sector is refused, until a new sector starts behind
       the select.
   * - ``fe_gate`` rises during a replay
     - The samples are recorded as always. The sector is replayed from the
       buffer in order after the current one.
   * - ``dl_ready`` low for more than 24 cycles, or low again before
       ``dl_valid`` fell
     - Beats that arrive at a full FIFO are dropped whole at its input, also
       in a cycle in which a beat leaves. Beats already in the FIFO are sent
       unchanged. ``st_overflow`` is set and ``st_drops`` counts each lost
       beat.
   * - ``st_clear`` and a dropped beat or refused request in the same cycle
     - The event is kept: the sticky bit reads 1 and ``st_drops`` reads 1.
   * - ``st_clear`` at a partition's pin in cycle k, and its
       ``st_replaying`` rising at the start of cycle k + 2
     - The rise is kept: from cycle k + 3 the replay count reads 1.
   * - A read of ST_ALL and ``st_clear`` of stream n at the partition's pin
       in cycle k
     - Bit n shows the old value until cycle k + 2 and reads 0 from cycle
       k + 3, as the sticky bits of ST_Sn do. An overflow or refused
       request that meets the clear is kept, as in ST_Sn, and bit n then
       reads 1. Bit 4 + n is not sticky and the clear does not change it,
       nor the bits of any stream that was not selected.
   * - A read of ST_ALL and a new overflow, refused request or replay of
       stream n
     - Bit n rises in the cycle in which ST_Sn bit 0 or 1 rises, and stays
       1 if it was already 1. Bit 4 + n rises and falls with ST_Sn bit 2,
       so it rises in the cycle in which the replay count takes that
       replay. A read shows the new bit exactly when a read of ST_Sn that
       sampled the status in the same cycle would show it.
   * - A read of ST_ALL while the core is in reset alone
     - OKAY. The copies of the partitions' status beside the register block
       have no reset and take the partitions' cleared status one clk_core
       edge after the partitions clear it, so a read that samples the status
       in the cycle that begins at that first edge can still show, in ST_ALL
       and in ST_S bits [2:0], the overflows, refusals and replays from
       before the reset, while the replay counts and CTRL_STATUS bit 0
       already read 0. From the next clk_core edge on, ST_ALL reads 0, as
       ST_S reads its reset values (section Resets).
   * - A read of ST_ALL whose address is taken in the first cycle out of a
       core reset
     - 0, and ST_S reads 0 in bits [2:0] there as well. The partitions'
       status was reset, no replay can start before a sector has been
       recorded, and a request refused in that cycle sets bit n only for a
       later read.
   * - A read of ST_ALL during a reset of clk_cfg alone
     - No read is taken or completed, since every ready and
       ``s_axi_rvalid`` are low. The core keeps its status and flags
       overflows, refusals and replays during the reset as usual.
   * - The first read of ST_ALL after a reset of clk_cfg alone (AXI readies
       up at edge 3)
     - The bits as the core holds them when the read samples them, every
       overflow and refusal flagged before or during the reset included
       unless a clear has acted since, as ST_S returns the replay counts
       after such a reset.
   * - A write to ST_ALL
     - SLVERR with no effect, also with ``wstrb`` = 0. It clears nothing
       (ST_CLEAR does), and a read of 0x0C4 meanwhile answers OKAY.
   * - A core command and a core reset
     - SLVERR. A table write that the core did before the reset stays
       written, so after SLVERR for TBL_CMD [0] the entry holds the old or
       the new contents.

Resets
======

Each reset can be asserted alone, in the middle of traffic. Each side sends
its in-reset state to the other as a level, and the level stays asserted at
least through the cycle in which its side leaves reset. While either level is
asserted, the command toggles in both domains are held equal at 0, no command
starts in the core, and a pending command ends with SLVERR. So a reset of one
domain alone neither creates nor repeats a command.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - What it does
     - Ports while the logic behind them is in reset
   * - ``rst_core_n``
     - Resets the four partitions and the table controller and status. The
       partitions return to the default parameter set with the shadow
       incomplete, forget their sector start, empty their FIFO and packer,
       and restart their loop. A zone load in progress stops. The AXI
       registers and the table contents are kept, but a zone is not loaded
       again until ZONE_H0 or ZONE_H1 is written.
     - ``fe_s<n>_*`` ignored. ``dl_s<n>_valid`` low, also when a beat was
       waiting, which is then lost. ``dl_s<n>_ready`` and ``dl_s<n>_replay``
       ignored. The AXI slave answers core commands with SLVERR, CTRL_STATUS
       bit 0 reads 0, and ST_S, ST_ALL and FREQ_S read the reset values
       (0 for ST_ALL) from the second clk_core edge of the reset on; a read
       that samples in the cycle that begins at the first one can still show
       the status bits from before (section Where requests meet). The
       replay counts are reset to 0.
   * - ``rst_cfg_n``
     - Clears the AXI registers (TBL_INDEX, TBL_WDATA, TBL_RDATA and the
       ZONE read-back). The partitions keep their parameters and run on, and
       the table is kept. A command not yet started in the core is never
       carried out. One that the core had already started finishes (a zone
       load sends all four beats), and its toggle is discarded. The replay
       counts are kept and go on counting.
     - All ``s_axi_*ready`` low, ``s_axi_bvalid`` and ``s_axi_rvalid`` low.
   * - ``rst_buf_n``
     - Clears the valid bits of both pass-through stages.
     - ``bm_in_valid`` ignored, ``bm_out_valid`` low. ``bm_out_data`` is
       not reset.

The first transfer after each reset is the one in the first cycle out of
reset, given in the specification, section Resets. At the top that is cycle 4
after the release of ``rst_core_n``, edge 3 of clk_cfg for the AXI readies,
and cycle 2 of clk_buf. A ``dl_replay`` in the first cycle out of a core reset
is refused, because no sector has been recorded. A core command that the AXI
slave accepts once CTRL_STATUS bit 0 reads 1 is carried out. Bit 0 reads 1
from clk_core cycle 6 after the release of ``rst_core_n``.

An AXI read of ST_S whose address is taken in the first cycle out of a core
reset returns 0 in bits [23:16], because no replay can start before a sector
has been recorded. After a reset of clk_cfg alone, the first read that the
slave accepts returns the counts as the core holds them, every replay counted
before and during that reset included, since the counts are on clk_core.

A core reset takes effect in the same cycle at all four partitions and at the
top's core logic. Counting edges as for the release, the logic is reset at
edge 5 after ``rst_core_n`` falls at the pin, so ``dl_s<n>_valid`` is low from
cycle 5 (cycle 6 when the pin falls close to an edge).
