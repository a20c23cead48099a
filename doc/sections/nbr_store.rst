nbr_store
=========

The neighbor store keeps what context selection needs from the macroblocks to the left of and above the current one.
The bottom edge of every macroblock is kept for the pair row below in four 256x64 banks addressed by the pair column.
The right edge of the left pair, the current pair and the above pair are held in flops, and the MBAFF remap of the
standard's neighbor table (H.264, clause 6.4.12.2, Table 6-4) is a mux on those flops.

Above-pair record
-----------------

Each macroblock leaves one record of 128 bits, split into a low word (bank ``*_lo``) and a high word (bank ``*_hi``).
It holds the macroblock fields of ``nbr_mb_t`` without ``avail``, and the bottom 4x4 row of ``nbr_blk_t`` at four
positions together with the chroma coded block flags of the bottom chroma row.

Reference index flags are kept once per 8x8 half, because ``ref_idx`` is coded per 8x8 partition and positions 0 and 1
(and 2 and 3) of an edge always lie in the same partition. Half 0 covers positions 0 and 1, half 1 covers positions 2
and 3. On unpacking, each half is copied to both of its positions. Keeping the flags per position would take 135 bits.

Every ``mvd`` field has list 0 in the lower six bits and list 1 in the upper six bits of its 12-bit group, which is
the order of ``nbr_blk_t``. Bit 63 is written as 0 and ignored on reading.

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
