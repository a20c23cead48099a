ctx_select
==========

``ctx_select`` is combinational. For the job that ``bin_seq`` is about to start it gives ctxIdx of the first bin as
ctxIdxOffset plus ctxIdxInc (H.264, clause 9.3.3.1.1), the external condition flags of coded_block_pattern, and the
inferred field flag of a new pair. Neighbors at the macroblock edge come from the neighbor store after the MBAFF remap.
Neighbors inside the current macroblock come from its own decoded values, which ``bin_seq`` keeps per 4x4 block.

Increments
----------

condTermFlagA uses ``nb_left_luma[0].mb`` for macroblock-level elements and ``nb_left_luma[y]`` for a block in luma
row y. condTermFlagB uses ``nb_above``. A neighbor that is not available gives 0 unless stated.

.. list-table::
   :header-rows: 1

   * - Element
     - ctxIdxInc
     - condTermFlagN is 1 when
   * - mb_skip_flag
     - A + B
     - N is not skipped
   * - mb_field_decoding_flag
     - A + B
     - pair N is a field pair (``nb_*_pair_avail`` and ``nb_*_pair_field``)
   * - mb_type (I slices)
     - A + B
     - N is not I_NxN
   * - mb_type (B slices)
     - A + B
     - N is neither skipped nor B_Direct_16x16
   * - intra_chroma_pred_mode
     - A + B
     - N is intra, not I_PCM, with a mode other than 0
   * - transform_size_8x8_flag
     - A + B
     - N has the flag set
   * - mb_qp_delta
     - 0 or 1
     - the previous macroblock of the slice has a nonzero mb_qp_delta
   * - ref_idx
     - A + 2B
     - refIdxZeroFlagN is 0: refIdx > 0, or refIdx > 1 for a field neighbor of a frame macroblock in MBAFF
   * - mvd
     - 0, 1 or 2 for absMvdComp sums below 3, 3 to 32, above 32
     - sum of absMvdCompA and absMvdCompB
   * - coded_block_flag
     - A + 2B
     - the neighbor block's flag; an unavailable neighbor counts 1 for an intra macroblock

The mvd, ref_idx and coded_block_flag rows take the block left of and above the partition's or block's upper-left
4x4 block: inside the macroblock from the current values, at the edge from the remapped records. For chroma AC blocks
the left and above chroma 4x4 blocks are used in the same way.

Records reduce most of the standard's special cases to one flag. A skipped, intra or direct partition stores
reference flags and mvd of 0, an I_PCM macroblock stores every coded block flag as 1, and a block not covered by the
coded block pattern stores 0. The coded block flags of an Intra16x16 DC block and of the chroma DC blocks are kept per
macroblock (``cbf_dc_y``, ``cbf_dc_cb``, ``cbf_dc_cr``).

Vertical mvd across field and frame
-----------------------------------

The neighbor's vertical class is turned back into absMvdCompN clipped at 33. In MBAFF a field neighbor of a frame
macroblock counts double and a frame neighbor of a field macroblock counts half (clause 9.3.3.1.1.7):

.. list-table::
   :header-rows: 1

   * - Current and neighbor
     - absMvdCompN from class c
   * - same kind, or no MBAFF
     - c, at most 33
   * - frame current, field neighbor
     - 2c for c up to 16, else 33
   * - field current, frame neighbor
     - c / 2 for c up to 33, c - 17 for c from 34 to 49, 33 for c = 50

Horizontal values are used as stored (``Min(Abs(mvd), 33)``).

coded_block_pattern conditions
------------------------------

The four luma bins depend on earlier bins of the same element, so ``ctx_select`` gives only the flags from outside the
macroblock and ``seq_elem`` adds the inner ones. A left neighbor's 8x8 block is the one that holds yM of the left
macroblock for yN = 0 (luma 8x8 block 0) and yN = 8 (block 2), after H.264, Table 6-4:

.. list-table::
   :header-rows: 1

   * - Current macroblock
     - Left pair
     - 8x8 row for yN = 0, 8
   * - no MBAFF, or frame and frame, or field and field
     -
     - 0, 1
   * - frame top
     - field
     - 0, 0
   * - frame bottom
     - field
     - 1, 1
   * - field
     - frame
     - 0, 0

.. list-table:: ``cbp_ext`` bits
   :header-rows: 1

   * - Bit
     - Condition
   * - 0, 1
     - above macroblock available with luma 8x8 block 2 (bit 0) or 3 (bit 1) not coded
   * - 2, 3
     - left macroblock of luma 8x8 block 0 (bit 2) or 2 (bit 3) available with that 8x8 block not coded
   * - 4, 5
     - above (bit 4) or left (bit 5) macroblock available with chroma coded block pattern not 0
   * - 6, 7
     - above (bit 6) or left (bit 7) macroblock available with chroma coded block pattern 2

Field inference
---------------

``infer_field`` is the left pair's field flag when the left pair is available, else the above pair's, else 0 (clause
7.4.4). ``bin_seq`` loads it into ``cur_field`` at the top of every MBAFF pair, so mb_skip_flag of the top macroblock,
and of the bottom macroblock after a skipped top, use the inferred flag.
