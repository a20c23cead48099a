nbr_store
=========

The neighbor store keeps what context selection needs from the macroblocks to the left of and above the current one.
The bottom edge of every macroblock is kept for the pair row below in four 256x64 banks addressed by the pair column.
The right edge of the left pair, the current pair and the above pair are held in flops, and the MBAFF remap of the
standard's neighbor table (H.264, clause 6.4.12.2, Table 6-4) is a mux on those flops.

Ports
-----

All ports are synchronous to ``clk``, the gated clock of the neighbor region. ``srst`` resets the flops that drive
the macro control and address pins, and ``rst_n`` all other flops that have a reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Type or width
     - Meaning
   * - ``slice_param``
     - in
     - ``slice_param_t``
     - uses ``mbaff`` (MbaffFrameFlag), ``width_mbs_minus1`` and ``first_mb``
   * - ``pair_start``
     - in
     - 1
     - pulse, a pair starts (a macroblock outside MBAFF)
   * - ``pair_col``, ``pair_row``
     - in
     - 8 each
     - position of the pair (or macroblock) in pair (or macroblock) units, sampled with ``pair_start``
   * - ``cur_field``
     - in
     - 1
     - field flag of the current pair, inferred until decoded
   * - ``cur_bottom``
     - in
     - 1
     - the current macroblock is the bottom one of its pair; also qualifies ``mb_done``
   * - ``mb_done``
     - in
     - 1
     - pulse, the current macroblock is finished
   * - ``mb_bottom_row``, ``mb_right_col``
     - in
     - ``nbr_edge_t`` each
     - bottom row and right column records of the finished macroblock, sampled with ``mb_done`` (``mb.avail``
       is ignored)
   * - ``nbr_ready``
     - out
     - 1
     - every neighbor output below is valid for the present ``cur_field`` and ``cur_bottom``
   * - ``nb_left_luma[3:0]``
     - out
     - ``nbr_pos_t``
     - per luma 4x4 row of the current macroblock: the chosen left macroblock and the entry of the mapped row
   * - ``nb_left_chroma[1:0]``
     - out
     - ``nbr_cpos_t``
     - the same per chroma 4x4 row
   * - ``nb_above``
     - out
     - ``nbr_edge_t``
     - bottom row record of the macroblock above
   * - ``nb_left_pair_avail``, ``nb_left_pair_field``
     - out
     - 1 each
     - left pair is in the slice, and its field flag
   * - ``nb_above_pair_avail``, ``nb_above_pair_field``
     - out
     - 1 each
     - above pair is in the slice, and its field flag
   * - ``active``
     - out
     - 1
     - the unit needs its clock in the next cycle
   * - ``NAME_bist_en``, ``_men``, ``_wen``, ``_ren``, ``_addr``, ``_din``
     - in
     - 1, 1, 1, 1, 8, 64
     - BIST port of each bank, NAME being ``nbr_ram_top_lo``, ``nbr_ram_top_hi``, ``nbr_ram_bot_lo`` and
       ``nbr_ram_bot_hi``
   * - ``NAME_rdata``
     - out
     - 64
     - read register of each bank

When an ``avail`` bit is 0, the other fields of that output are undefined and must not be used. The field flag
outputs are undefined while the matching pair flag ``avail`` is 0.

Above-pair record
-----------------

Each macroblock leaves one record of 128 bits, split into a low word (bank ``*_lo``) and a high word (bank ``*_hi``).
It holds the macroblock fields of ``nbr_mb_t`` without ``avail``, and the bottom 4x4 row of ``nbr_blk_t`` at four
positions together with the chroma coded block flags of the bottom chroma row.

Reference index flags are kept once per 8x8 half, because ``ref_idx`` is coded per 8x8 partition and positions 0 and 1
(and 2 and 3) of an edge always lie in the same partition. Half 0 covers positions 0 and 1, half 1 covers positions 2
and 3. On unpacking, each half is copied to both of its positions. Keeping the flags per position would take 135 bits.

The motion vector fields of a position take 24 bits, ``mvd_x`` and ``mvd_y_class`` of list 0 followed by those of
list 1. Positions 0 and 1 are in the low word and positions 2 and 3 in the high word. Bit 63 is written as 0 and
ignored on reading.

.. list-table:: Record bit map
   :header-rows: 1

   * - Bits
     - Field
     - Width
   * - [5:0]
     - ``blk[0].mvd_x[0]``
     - 6
   * - [11:6]
     - ``blk[0].mvd_y_class[0]``
     - 6
   * - [17:12]
     - ``blk[0].mvd_x[1]``
     - 6
   * - [23:18]
     - ``blk[0].mvd_y_class[1]``
     - 6
   * - [29:24]
     - ``blk[1].mvd_x[0]``
     - 6
   * - [35:30]
     - ``blk[1].mvd_y_class[0]``
     - 6
   * - [41:36]
     - ``blk[1].mvd_x[1]``
     - 6
   * - [47:42]
     - ``blk[1].mvd_y_class[1]``
     - 6
   * - [50:48]
     - ``mb.kind``
     - 3
   * - [51]
     - ``mb.field``
     - 1
   * - [55:52]
     - ``mb.cbp_luma``
     - 4
   * - [57:56]
     - ``mb.cbp_chroma``
     - 2
   * - [58]
     - ``mb.t8x8``
     - 1
   * - [59]
     - ``mb.chroma_pred_nz``
     - 1
   * - [60]
     - ``mb.cbf_dc_y``
     - 1
   * - [61]
     - ``mb.cbf_dc_cb``
     - 1
   * - [62]
     - ``mb.cbf_dc_cr``
     - 1
   * - [63]
     - reserved
     - 1
   * - [69:64]
     - ``blk[2].mvd_x[0]``
     - 6
   * - [75:70]
     - ``blk[2].mvd_y_class[0]``
     - 6
   * - [81:76]
     - ``blk[2].mvd_x[1]``
     - 6
   * - [87:82]
     - ``blk[2].mvd_y_class[1]``
     - 6
   * - [93:88]
     - ``blk[3].mvd_x[0]``
     - 6
   * - [99:94]
     - ``blk[3].mvd_y_class[0]``
     - 6
   * - [105:100]
     - ``blk[3].mvd_x[1]``
     - 6
   * - [111:106]
     - ``blk[3].mvd_y_class[1]``
     - 6
   * - [115:112]
     - ``blk[3:0].cbf_y``
     - 4
   * - [117:116]
     - ``cbf_cb[1:0]``
     - 2
   * - [119:118]
     - ``cbf_cr[1:0]``
     - 2
   * - [121:120]
     - ``ref_gt0`` of half 0 (lists 1, 0)
     - 2
   * - [123:122]
     - ``ref_gt1`` of half 0 (lists 1, 0)
     - 2
   * - [125:124]
     - ``ref_gt0`` of half 1 (lists 1, 0)
     - 2
   * - [127:126]
     - ``ref_gt1`` of half 1 (lists 1, 0)
     - 2

The bits add up as follows.

.. list-table:: Record size
   :header-rows: 1

   * - Part
     - Count
     - Bits
   * - macroblock fields (``kind`` 3, ``field`` 1, ``cbp_luma`` 4, ``cbp_chroma`` 2, five flags)
     - 1
     - 15
   * - ``mvd_x`` and ``mvd_y_class``, two lists, 12 bits each
     - 4 positions
     - 96
   * - ``cbf_y``
     - 4 positions
     - 4
   * - ``cbf_cb``, ``cbf_cr``
     - 2 chroma positions
     - 4
   * - ``ref_gt0``, ``ref_gt1``, two lists
     - 2 halves
     - 8
   * - reserved
     -
     - 1
   * - total
     -
     - 128

Motion vector difference classes
--------------------------------

The horizontal field ``mvd_x`` holds ``Min(Abs(mvd), 33)``. The vertical field ``mvd_y_class`` holds one of 51
classes of the magnitude m:

.. list-table::
   :header-rows: 1

   * - m
     - ``mvd_y_class``
   * - 0 to 33
     - m
   * - 34 to 65
     - 34 + (m - 34) / 2, that is 34 to 49
   * - 66 and above
     - 50

Context selection turns a class c back into absMvdCompN of H.264, clause 9.3.3.1.1.7, clipped at 33. Only this clipped
value is needed, because the increment depends on the sum of the two neighbors only through the limits 3 and 32.

.. list-table::
   :header-rows: 1

   * - Current and neighbor macroblock
     - absMvdCompN (vertical)
   * - both frame or both field, or no MBAFF
     - c for c up to 33, else 33
   * - current frame, neighbor field
     - 2c for c up to 16, else 33
   * - current field, neighbor frame
     - c / 2 for c up to 33, c - 17 for c from 34 to 49, 33 for c = 50

``model/check_nbr_record.py`` packs and unpacks records by this map and compares the increment given by the classes
with the standard's rule for every field and frame, top and bottom combination and magnitudes 0 to 200.

Banks
-----

The four banks are read and written together at one address, the pair column. ``u_nbr_ram_top_lo`` and
``u_nbr_ram_top_hi`` hold the low and high words of the top macroblock of each pair, ``u_nbr_ram_bot_lo`` and
``u_nbr_ram_bot_hi`` those of the bottom macroblock. A column always holds the last pair decoded in it, which is the
above pair of the next pair in that column.

Outside MBAFF (frame pictures without MBAFF, and field pictures) every macroblock is handled as a pair of its own with
a top macroblock only. Its record goes to the top banks at the macroblock column, and the bottom banks are never
enabled. Every macroblock row then acts as a pair row.

Reads and writes are plain single-port accesses (``A_REN`` low on a write), so a write leaves the read registers
unchanged.

Registers
---------

Records are held in flops in the packed form of the bit map, without the reserved bit (127 bits each).

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Content
   * - ``left_top_q``, ``left_bottom_q``
     - 127 each
     - right column records of the left pair (outside MBAFF, ``left_top_q`` only)
   * - ``above_top_q``, ``above_bottom_q``
     - 127 each
     - bottom row records of the above pair
   * - ``din_top_q``, ``din_bottom_q``
     - 127 each
     - bottom row records of the current pair, also the write data of the banks
   * - ``right_top_q``
     - 127
     - right column record of the current top macroblock, until the pair ends
   * - ``col_q``, ``row_q``, ``mbaff_q``
     - 8, 8, 1
     - position and mode of the current pair, loaded at ``pair_start``
   * - ``first_q``, ``first_below_q``
     - 16, 17
     - first pair address f of the slice, and f + ``width_mbs_minus1``, loaded at ``pair_start``
   * - ``left_avail_q``, ``above_avail_q``
     - 1 each
     - availability of the left and above pairs
   * - ``men_top_q``, ``men_bottom_q``, ``wen_q``, ``ren_q``, ``addr_q``
     - 1, 1, 1, 1, 8
     - bank control and address, reset by ``srst``

The data flops that drive the ``A_DIN`` pins have no reset, because the banks ignore them while ``A_MEN`` is low.

Pair sequence
-------------

Cycle 0 is the cycle in which ``pair_start`` is high.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Neighbor store
   * - 0
     - ``pair_start`` sampled with the position and the slice's first pair address
   * - 1
     - availability computed from the position, prefetch requested
   * - 2
     - ``nbr_ready`` high, pair flags valid, ``bin_seq`` infers the field flag from them; prefetch read on the bank
       pins
   * - 3
     - neighbors valid for the inferred ``cur_field`` if ``bin_seq`` registered it at the end of cycle 2
   * - 4
     - prefetched records in the read registers

The neighbor outputs are a mux on registers selected by ``cur_field`` and ``cur_bottom``, so they follow a change of
either input in the same cycle. The budget of three cycles from ``pair_start`` to remapped neighbors therefore
holds for the inferred and for the decoded field flag.

The prefetch reads the column of the next pair in decoding order: ``pair_col`` plus one, or column 0 after the last
column. When the current pair ends (``mb_done`` with ``cur_bottom`` high, or any ``mb_done`` outside MBAFF), the
following happens at the same clock edge:

* the bank write of the pair's bottom row records at ``col_q`` is placed on the pins for the next cycle,
* the left pair flops take the pair's right column records,
* the above pair flops take the prefetched records from the read registers.

If the prefetch has not yet reached the read registers at the pair end, the above pair flops are loaded when it
arrives, and ``nbr_ready`` of the next pair waits for them when its above pair is available. This cannot occur in
decoding, where the first bin of a pair comes in cycle 6 at the earliest, but it keeps the unit correct for any
sequence that meets the rules below.

The bank port is used at most twice per pair, once for the prefetch and once for the write.

Same-column ordering
--------------------

A write and a read never share a cycle on the bank port. If a pair end and a pending prefetch fall on the same edge,
the write goes first and the read follows in the next cycle.

The write of a pair and the prefetch for the next pair address the same column only in a picture one pair wide. The
ordering there is write first: the prefetch read is not issued, and at the pair end the above pair flops take the
records being written (``din_top_q`` and the incoming bottom record in MBAFF, the incoming record otherwise).

In a picture two pairs wide, the column read by a prefetch was written by the pair before the current one, whose
write is on the pins before the prefetch is issued.

Remap
-----

The left neighbor is chosen per 4x4 row from the sample at the upper-left corner of the row (xN = -1, yN = 4i),
which gives the macroblock A (top of the left pair) or A+1 (bottom) and the row of yM in it. Only even yN occur.

.. list-table:: Left neighbor, luma row i (0 to 3)
   :header-rows: 1

   * - Current pair
     - Left pair
     - Top macroblock
     - Bottom macroblock
   * - frame
     - frame
     - A, row i
     - A+1, row i
   * - frame
     - field
     - A, row i / 2
     - A, row 2 + i / 2
   * - field
     - frame
     - A for i < 2, else A+1, row 2 (i mod 2)
     - the same as the top macroblock
   * - field
     - field
     - A, row i
     - A+1, row i

.. list-table:: Left neighbor, chroma row j (0 or 1)
   :header-rows: 1

   * - Current pair
     - Left pair
     - Top macroblock
     - Bottom macroblock
   * - frame
     - frame
     - A, row j
     - A+1, row j
   * - frame
     - field
     - A, row 0
     - A, row 1
   * - field
     - frame
     - A for j = 0, else A+1, row 0
     - the same as the top macroblock
   * - field
     - field
     - A, row j
     - A+1, row j

.. list-table:: Above neighbor (always the bottom 4x4 row of the chosen macroblock)
   :header-rows: 1

   * - Current pair
     - Top macroblock
     - Bottom macroblock
   * - frame
     - B+1
     - the top macroblock of the current pair
   * - field
     - B if the above pair is field, else B+1
     - B+1

B and B+1 are the top and bottom macroblocks of the above pair. Outside MBAFF the left neighbor is the left
macroblock, row for row, and the above neighbor is the macroblock above.

The macroblock-level neighbor A of clause 6.4.11.1 is the one chosen for luma row 0.

Availability
------------

Slices are sets of consecutive macroblock addresses, so a neighbor pair belongs to the current slice when its address
is at least the slice's first, and to no slice when it lies outside the picture (H.264, clauses 6.4.9 and 6.4.10). The
unit computes the pair address p = ``row_q`` (``width_mbs_minus1`` + 1) + ``col_q`` and the first pair address f,
which is ``first_mb`` / 2 in MBAFF and ``first_mb`` otherwise.

* The left pair is available when ``col_q`` is not 0 and p - 1 is at least f.
* The above pair is available when ``row_q`` is not 0 and p - (``width_mbs_minus1`` + 1) is at least f.
* The top macroblock of the current pair, as the above neighbor of a frame bottom macroblock, is always available.

The first pair of a slice has neither neighbor, so its above pair flops are never used, and each later pair of the
slice finds the records that the pair before it prefetched.

Requirements on the pair sequence
---------------------------------

``bin_seq`` must keep to these rules, and the unit asserts the third in simulation.

* Pairs of a slice start in decoding order.
* ``pair_start`` comes at least one cycle after the ``mb_done`` that ends the previous pair, because ``cur_bottom``
  qualifies that ``mb_done``.
* ``mb_done`` is asserted only while ``nbr_ready`` is high.
* ``cur_bottom`` is 0 for a top macroblock and outside MBAFF.

The gated clock must run in every cycle in which ``pair_start`` or ``mb_done`` is high. Outside those cycles it may
stop whenever ``active`` is low, and every output then holds. ``active`` is high while availability is being computed,
a prefetch is pending or in flight, a bank access is on the pins, or the above pair flops wait for a prefetch.

Size
----

A trial synthesis of the unit alone at the slow corner gives 4220 standard cells and the four macros. Of the cells,
1225 are flops (256 of them the read registers in the bank wrappers) and 194 are clock gates. The constraints
gave ``bin_seq`` and ``ctx_select`` 2.5 ns on each side of the unit and the slice parameters 1.0 ns.

* The remap is eight cell levels from ``cur_field`` or ``cur_bottom`` to the neighbor outputs. It takes 2.17 ns by
  the synthesis estimate of the layout, and these budgets leave it 2.19 ns.
* The availability compare through the row product has 0.23 ns of slack.
* The pair end, from ``cur_bottom`` to the enables of the above pair flops, has 0.29 ns.

These are estimates without placement. The 2.5 ns budgets are ours, and the remap's margin grows by whatever
``bin_seq`` and ``ctx_select`` leave of them.

Verification
------------

``model/check_nbr_record.py`` checks the bit map (every bit assigned once, 128 bits), packs and unpacks 2000 random
records, and compares the mvd ctxIdxInc given by stored fields with the rule of H.264, clause 9.3.3.1.1.7, for frame,
field and MBAFF pictures, both macroblocks of a pair, both field flags of each neighbor pair, every position and list,
both components and magnitudes 0 to 200 of each neighbor (11.6 million cases). It exits with 1 on a mismatch, and
fails on a wrong unpacking of the vertical class or a wrong class decode.

The remap, availability, prefetch, forwarding and clock stops were checked with a unit testbench outside the
repository. It walks MBAFF pictures of random field and frame pairs, frame pictures and field pictures, 1, 2, 3, 4,
5, 7 and 256 pairs wide, cut into random slices, some of them abandoned after a top macroblock. For every 4x4 luma
and chroma row and the above neighbor it compares the chosen macroblock and row with a sample-by-sample
implementation of Table 6-4, once with the inferred and once with the decoded field flag, and checks that the
neighbors are ready within three cycles of ``pair_start``. The top-level testbench covers the unit in the decoder.
