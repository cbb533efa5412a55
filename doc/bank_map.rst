========
Bank map
========

The memory release withdrew the 256x128 single-port SRAM, so both stores of the
block now use ``fakeram7_128x64`` behind the wrapper ``sram_128x64``, with the
same words, ports and latencies. Each old 128-bit word becomes two macros side
by side that share address and enable, ``lo`` for bits [63:0] and ``hi`` for
bits [127:64].

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 14 30

   * - Store and address
     - Old macro and row
     - New bank
     - New row
     - New macros (RTL path)
   * - replay buffer of each partition, 512 words, word address ``addr[8:0]``
     - two 256x128, macro ``addr[0]``, row ``addr[8:1]``
     - ``addr[1:0]``
     - ``addr[8:2]``
     - ``u_replay/u_bank<b>_lo/u_macro`` and ``u_bank<b>_hi``
   * - parameter table in the top, 256 entries, index ``{head, zone[6:0]}``
     - one 256x128, row ``index[7:0]``
     - ``index[7]`` (head)
     - ``index[6:0]`` (zone)
     - ``u_table/u_bank<h>_lo/u_macro`` and ``u_bank<h>_hi``

The old pair of replay macros took alternate words, so words w and w + 1 were
always in different macros and the first read of a replay got both at once.
The four new banks keep that on the two low address bits.

A replay word holds sample k at bits [7k+6:7k] and its gate flag at bit
112 + k. ``lo`` therefore holds samples 0 to 8 and bit 0 of sample 9, and
``hi`` holds bits 6 to 1 of sample 9, samples 10 to 15 and the 16 flags. The
split through sample 9 is harmless, because both macros of a bank are always
written and read together. A table entry splits the same way, so parameter
beats 0 and 1 come from ``lo`` and beats 2 and 3 from ``hi``.

Replay bank b stands in row b counted from the partition's south edge, with
``lo`` in the west column (mirrored) and ``hi`` in the east column. Head h's
table pair stands in the north strip over the channel between its two
readers, with ``lo`` mirrored to the west. The delivered netlists are flat at
each level and write an RTL path as one escaped name, for example
``\u_replay.u_bank3_lo.u_macro`` inside ``u_reader2`` and
``\u_table.u_bank1_hi.u_macro`` in ``tr_top``.

Example
=======

Word 0x0D7 of reader 2's buffer is binary 0_1101_0111. It was row 0x6B of
the old macro 1. It is now row 0x35 of bank 3, with bits [63:0] in
``u_reader2/u_replay/u_bank3_lo/u_macro`` and bits [127:64] in
``u_reader2/u_replay/u_bank3_hi/u_macro``. The next word, 0x0D8, was row
0x6C of the old macro 0 and is now row 0x36 of bank 0, so a replay that
starts in word 0x0D7 reads both words in the same cycle, as before.
