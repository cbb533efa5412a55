========
Bank map
========

The memory release withdrew the 256x128 single-port macro. Its two stores in
this block now use fakeram7_128x64, with the same words, the same ports and
the same latencies. Each old 128-bit word becomes two 64-bit macros side by
side that share address and enable, ``lo`` for bits [63:0] and ``hi`` for bits
[127:64].

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Store
     - Old banks
     - New banks
     - Macros
   * - replay buffer, each partition
     - 2 x 256x128
     - 4 banks of 128 rows, on addr[1:0]
     - 8 x 128x64
   * - parameter table, top
     - 1 x 256x128
     - 2 banks of 128 rows, by head
     - 4 x 128x64

Replay buffer
=============

The buffer has 512 words, addressed by a 9-bit word address ``addr``. A word
holds 16 samples of 7 bits and their 16 gate flags. The old pair of macros was
interleaved on the lowest address bit, so that words w and w + 1 lie in
different macros and the first read of a replay gets both at once. The new
banks keep that property on two bits.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Word address
     - Old macro, row
     - New bank
     - New row
   * - ``addr``
     - addr[0], addr[8:1]
     - addr[1:0]
     - addr[8:2]
   * - example 0x0D7
     - 1, 0x6B
     - 3
     - 0x35

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Word bits
     - Macro
     - Contents
   * - [63:0]
     - ``lo``
     - samples 0 to 8, and bit 0 of sample 9
   * - [127:64]
     - ``hi``
     - bits 6 to 1 of sample 9, samples 10 to 15, gate flags 0 to 15 (bits
       112 to 127)

A sample that straddles the two macros is harmless, because both macros of a
bank are always written and read together.

Parameter table
===============

The table has 256 entries of 128 bits, indexed by ``{head, zone[6:0]}``. The
old single macro took the index as its row. The new table splits it by head.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Index
     - Old row
     - New bank
     - New row
   * - ``{head, zone}``
     - index[7:0]
     - index[7] (head)
     - index[6:0] (zone)
   * - example {1, 0x05}
     - 0x85
     - 1
     - 0x05

Entry bits [63:0] go to ``lo`` and [127:64] to ``hi``.

Instances
=========

The names below are the macro instances that the floorplan script finds by
bank and half. Each bank half is an ``sram_128x64`` wrapper that holds one
macro, ``u_macro``. Paths are given from the top. In the partition's own
layout the replay macros' paths begin at ``u_replay``.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Macro instance
     - Bank
     - Half
     - Placement
   * - ``u_reader<n>/u_replay/u_bank0_lo/u_macro``
     - 0
     - lo
     - west column, row 0
   * - ``u_reader<n>/u_replay/u_bank0_hi/u_macro``
     - 0
     - hi
     - east column, row 0
   * - ``u_reader<n>/u_replay/u_bank1_lo/u_macro``
     - 1
     - lo
     - west column, row 1
   * - ``u_reader<n>/u_replay/u_bank1_hi/u_macro``
     - 1
     - hi
     - east column, row 1
   * - ``u_reader<n>/u_replay/u_bank2_lo/u_macro``
     - 2
     - lo
     - west column, row 2
   * - ``u_reader<n>/u_replay/u_bank2_hi/u_macro``
     - 2
     - hi
     - east column, row 2
   * - ``u_reader<n>/u_replay/u_bank3_lo/u_macro``
     - 3
     - lo
     - west column, row 3
   * - ``u_reader<n>/u_replay/u_bank3_hi/u_macro``
     - 3
     - hi
     - east column, row 3
   * - ``u_table/u_bank0_lo/u_macro``
     - head 0
     - lo
     - north strip
   * - ``u_table/u_bank0_hi/u_macro``
     - head 0
     - hi
     - north strip
   * - ``u_table/u_bank1_lo/u_macro``
     - head 1
     - lo
     - north strip
   * - ``u_table/u_bank1_hi/u_macro``
     - head 1
     - hi
     - north strip

Rows in a partition count from the south, and the west column is mirrored so
that its pins face inward.
