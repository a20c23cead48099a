#####################################
Nampula-CABAC interface specification
#####################################

This specification gives what is seen at the ports and registers of ``cabac_dec``, fully enough to verify the block
from it. Where two requests can meet on one address or resource, it gives the outcome or says that the order is free.
Syntax element names and clause numbers are those of ITU-T Rec. H.264, Advanced video coding for generic audiovisual
services.

*****
Ports
*****

Every input is captured in a flop next to its pin and every output comes straight from a flop. Inputs are driven by
the equivalent of ``sg13g2_buf_4`` and outputs are loaded with 10 fF. Minimum input and output delays are 0 ns.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ns)
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - south centre
     - core clock, 133 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - south centre
     - core reset, active low
   * - ``bs_data``
     - in
     - 64
     - ``clk``
     - 3.0
     - west
     - slice data, first bit in bit 63
   * - ``bs_last``
     - in
     - 1
     - ``clk``
     - 3.0
     - west
     - the word is the last of a slice
   * - ``bs_valid``
     - in
     - 1
     - ``clk``
     - 3.0
     - west
     - word valid
   * - ``bs_ready``
     - out
     - 1
     - ``clk``
     - 3.0
     - west
     - word accepted when ``bs_valid`` and ``bs_ready`` are both high at a rising edge
   * - ``se_data``
     - out
     - 64
     - ``clk``
     - 3.4
     - east
     - output record
   * - ``se_last``
     - out
     - 1
     - ``clk``
     - 3.4
     - east
     - the word is the SLICE_END record
   * - ``se_valid``
     - out
     - 1
     - ``clk``
     - 3.4
     - east
     - record valid
   * - ``se_ready``
     - in
     - 1
     - ``clk``
     - 3.4
     - east
     - record taken when ``se_valid`` and ``se_ready`` are both high at a rising edge
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - south
     - ring clock, 25 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     -
     - south
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_sop``, ``ring_in_data[31:0]``
     - in
     - 34
     - ``ring_clk``
     - 20
     - south
     - ring packets in
   * - ``ring_out_valid``, ``ring_out_sop``, ``ring_out_data[31:0]``
     - out
     - 34
     - ``ring_clk``
     - 20
     - south
     - ring packets out
   * - ``ring_irq``
     - out
     - 1
     - ``ring_clk``
     - 20
     - south
     - interrupt, the OR of the enabled pending status bits
   * - ``tck``
     - in
     - 1
     -
     -
     - south
     - test clock, 20 MHz
   * - ``trst_n``
     - in
     - 1
     - async
     -
     - south
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - in
     - 2
     - ``tck``
     - 25
     - south
     - TAP inputs, sampled on the rising edge
   * - ``tdo``
     - out
     - 1
     - ``tck`` falling
     - 25
     - south
     - TAP output, changes on the falling edge
   * - ``scan_en``
     - in
     - 1
     - ``tck``
     - 25
     - south
     - scan shift enable
   * - ``scan_in[15:0]``
     - in
     - 16
     - ``tck``
     - 25
     - south
     - chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - ``tck``
     - 25
     - south
     - chain outputs, 0 unless ``scan_mode`` is set

***************
Bitstream input
***************

Slice data enters as 64-bit words, the first bit of the slice in bit 63 of the first word. The word flagged
``bs_last`` ends the slice, and bits after the slice's ``rbsp_stop_one_bit`` in that word are ignored. The block
accepts words as long as its buffer has room, also ahead of the slice-start command. ``bs_last`` is the slice
boundary: after every slice end the block discards input through the next word flagged ``bs_last``, so a slice that
ends early (a damaged slice, or cabac_zero_words after the stop bit) never leaves words at the head of the next slice,
and a slice whose data run out before end_of_slice_flag ends with an error record at ``bs_last``.

**************
Output records
**************

Every record is one 64-bit word. The kind is in bits 63:60, except for the payload words that an MB record announces.
``se_last`` is set on the SLICE_END record only. Unused bits are 0, and signed fields are two's complement.

.. list-table::
   :header-rows: 1

   * - Kind
     - Record
     - Fields
   * - 0x1
     - MB
     - [59:44] mb_addr (CurrMbAddr), [43] mb_skip_flag, [42] field (mb_field_decoding_flag, decoded or inferred;
       field_pic_flag outside MBAFF), [41:36] mb_type as the standard numbers it for the slice type (I 0 to 25; P 0 to
       4 and intra 5 to 30; B 0 to 22 and intra 23 to 48; 0 when skipped), [35] transform_size_8x8_flag of an I_NxN
       macroblock, else 0
   * - payload
     - MODES
     - one word after an MB record of I_NxN: nibble k (bits 4k+3:4k) for 4x4 block k, or for 8x8 block k (k 0 to 3,
       upper nibbles 0): bit 3 prev_intra_pred_mode_flag, bits 2:0 rem_intra_pred_mode (0 when the flag is 1)
   * - payload
     - PCM
     - 48 words after an MB record of I_PCM (32 when monochrome): the pcm sample bytes in stream order, the first byte
       in bits 63:56
   * - 0x4
     - SUB
     - [15:0] sub_mb_type of partition k in bits 4k+3:4k
   * - 0x5
     - REF
     - [56] list, [23:0] ref_idx of partition k in bits 6k+5:6k (0 where not parsed); one record per list that has at
       least one parsed ref_idx
   * - 0x6
     - MVD
     - [56] list, [55:54] mbPartIdx, [53:52] subMbPartIdx, [31:16] horizontal mvd, [15:0] vertical mvd (16-bit
       signed, saturated)
   * - 0x7
     - CODED
     - [5:0] coded_block_pattern (luma in 3:0, chroma in 5:4, derived from mb_type for Intra16x16), [6]
       transform_size_8x8_flag, [8:7] intra_chroma_pred_mode, [16:9] mb_qp_delta, [17] mb_qp_delta parsed; one for
       every macroblock that is neither skipped nor I_PCM, after its last header element
   * - 0x8
     - BLOCK
     - [59:56] ctxBlockCat (0 to 5), [55:48] block index (luma4x4BlkIdx for categories 1 and 2, luma8x8BlkIdx for 5,
       iCbCr for 3, 4 iCbCr + blk for 4, 0 for 0), [47:40] number of nonzero coefficients; only for blocks whose
       coded_block_flag is 1, decoded or inferred
   * - 0x9
     - LEVEL
     - [55:50] index i of coeffLevel[i] in residual_block_cabac, [23:0] level (signed); the BLOCK record's count of
       LEVEL records follows, in decoding order (highest index first)
   * - 0xE
     - SLICE_END
     - [56] error, [55:53] cause (0 none, 1 data ran out before end_of_slice_flag, 2 macroblock address beyond the
       picture, 3 value out of range), [15:0] address of the next macroblock; ``se_last`` is 1

Within a macroblock the order is: MB, then MODES, PCM or SUB, REF of list 0, REF of list 1, MVD records in stream
order, CODED, then BLOCK and LEVEL records in stream order. A skipped macroblock gives one MB record.

Records are emitted as soon as their last syntax element is decoded:

.. list-table::
   :header-rows: 1

   * - Record
     - Emitted after
   * - MB
     - mb_type, or transform_size_8x8_flag of an I_NxN macroblock when transform_8x8_mode_flag is set
   * - MODES
     - the last intra prediction mode
   * - SUB
     - the fourth sub_mb_type
   * - REF
     - the last ref_idx of its list
   * - MVD
     - the vertical component
   * - CODED
     - mb_qp_delta, or when that is absent, coded_block_pattern or transform_size_8x8_flag
   * - BLOCK
     - the significance map
   * - LEVEL
     - coeff_sign_flag
   * - PCM
     - the eighth byte of the word

In MBAFF a skipped top macroblock takes the field flag of its pair, which is known only after the bottom macroblock's
mb_skip_flag and, when the bottom is not skipped, its mb_field_decoding_flag. The top macroblock's MB record is emitted
then, just before the bottom's first record. Until the flag is decoded, the context increments of both mb_skip_flag
bins use the inferred flag (left pair, else above pair, else frame).

A slice ends with an error in these cases, and SLICE_END then carries the address of the macroblock in which decoding
stopped (for cause 2, the address beyond the picture). The records completed before the failing bin precede it, and a
skipped top macroblock still waiting for its field flag is not emitted. A normal SLICE_END carries CurrMbAddr + 1 of the
last macroblock.

.. list-table::
   :header-rows: 1

   * - Cause
     - Condition
   * - 1
     - a bin whose decoding, renormalization included (clause 9.3.3.2), reads a bit beyond the last bit of the word
       flagged ``bs_last``, or a PCM byte or the 9-bit initialization needs such a bit; that bin is not counted
   * - 2
     - end_of_slice_flag is 0 (or a top macroblock in MBAFF ends) and the next address is PicSizeInMbs or more, or the
       first macroblock address is already beyond the picture
   * - 3
     - ref_idx gets more 1 bins than its largest value (2 num_ref_idx_lX_active_minus1 + 1 for field macroblocks in
       MBAFF), mb_qp_delta decodes outside -26 to 25 or gets a 53rd 1 bin, or an Exp-Golomb suffix (mvd or
       coeff_abs_level_minus1) gets a 17th 1 bin; the offending bin is counted

Levels beyond 24 bits and mvds beyond 16 bits are saturated in the records. The bin count of a slice (SLICE_BINS)
counts regular, bypass and terminate bins, end_of_slice_flag included; PCM bytes and the 9 bits read at initialization
are not bins.

*********
Registers
*********

The registers are 32 bits wide at 12-bit word addresses, reached over the ring (packet format under Ring node below).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ID
     - R
     - 0x0CABAC01
   * - 0x001
     - CONTROL
     - W
     - bit 0 SLICE_START, bit 1 LOAD_BEGIN (clears ``tables_valid`` and starts a table load)
   * - 0x002
     - STATUS
     - R, W1C
     - bit 0 tables_valid, bit 1 slice_busy, bit 2 slice_done, bit 3 slice_error, bit 4 start_refused, bit 5
       load_cancelled, bit 6 write_lost; bits 2 to 6 are cleared by writing 1
   * - 0x003
     - IRQ_ENABLE
     - RW
     - enables for STATUS bits 2 to 6, at the same positions
   * - 0x010
     - SLICE_CFG0
     - RW
     - [1:0] slice_type (0 P, 1 B, 2 I), [3:2] cabac_init_idc, [9:4] SliceQPY, [10] MbaffFrameFlag, [11]
       field_pic_flag, [12] bottom_field_flag, [13] transform_8x8_mode_flag, [14] direct_8x8_inference_flag, [15]
       monochrome (chroma_format_idc 0), [20:16] num_ref_idx_l0_active_minus1, [25:21] num_ref_idx_l1_active_minus1
   * - 0x011
     - SLICE_CFG1
     - RW
     - [15:0] first macroblock address (first_mb_in_slice times 1 + MbaffFrameFlag), [23:16] PicWidthInMbs - 1,
       [31:24] PicHeightInMbs - 1 of the frame or field
   * - 0x020
     - SLICE_BINS
     - R
     - bins decoded in the last slice
   * - 0x021
     - SLICE_CYCLES
     - R
     - core cycles from the first bin to the slice end; cycles in which the core waits for slice data are not counted
   * - 0x022
     - INIT_CYCLES
     - R
     - [15:0] core cycles from the slice-start command to the first bin; cycles in which the core waits for slice
       data are not counted; bits 31:16 read 0
   * - 0x023
     - PAIR_START_MAX
     - R
     - [7:0] largest pair-start latency of the last slice, in cycles, as defined below; bits 31:8 read 0
   * - 0x024
     - SLICE_MBS
     - R
     - [15:0] macroblocks of the last slice that were decoded completely, as defined below; bits 31:16 read 0
   * - 0x025
     - SLICE_STATUS
     - R
     - [0] error, [3:1] cause, [31:16] the address field of the SLICE_END record; bits 15:4 read 0
   * - 0x400 to 0x7FF
     - TABLE
     - W
     - table t (0 for I slices, 1 to 3 for cabac_init_idc 0 to 2), word w (0 to 229) at 0x400 + 256 t + w; word w
       holds contexts 2w and 2w + 1 as [7:0] m(2w), [15:8] n(2w), [23:16] m(2w+1), [31:24] n(2w+1), signed

A table load is a write of LOAD_BEGIN followed by the 920 table words in order, table 0 word 0 first. The load
completes when the core has written the 920th word, and ``tables_valid`` is then set. A core reset or an out-of-order
word cancels the load and sets load_cancelled. A ring reset cancels it too, and leaves every STATUS bit clear (see
Resets). SLICE_START is refused (start_refused) while ``tables_valid`` is clear. Entry to scan mode or BIST mode
clears ``tables_valid``.

A slice is decoded by writing SLICE_CFG0 and SLICE_CFG1, then SLICE_START. The parameters are latched at the start, so
they can be rewritten for the next slice while one decodes. A SLICE_START while a slice is busy waits in the ring FIFO
until the slice ends, and the writes into the core that follow it wait behind it. A write that finds the FIFO full is
dropped and sets write_lost (the ring node section gives what a driver may queue). When a SLICE_CFG0 or SLICE_CFG1
write is dropped, every SLICE_START is refused until that register has been written again, so a slice never decodes
with parameters other than those written last before its start. A dropped LOAD_BEGIN or TABLE word cancels the load
(load_cancelled). A load's completion or cancel acts only on the load of its own LOAD_BEGIN, so a report that arrives
after a later LOAD_BEGIN is ignored.

SLICE_BINS to SLICE_STATUS are replaced together at every slice end, error slices included. SLICE_MBS counts a
macroblock once its last syntax element before end_of_slice_flag has been decoded and its records have been emitted
(for a skipped macroblock, its MB record). A slice that ends normally therefore reports all of its macroblocks. On an
error, the macroblock in which decoding stopped is counted only when the error came at its end_of_slice_flag, and a
skipped top macroblock still waiting for its field flag is not counted. SLICE_STATUS[31:16] then holds the address of
the macroblock in which decoding stopped, so on cause 1 and cause 3 the macroblocks from the first address up to but
not including that address have been decoded, apart from such a skipped top macroblock.

SLICE_CYCLES, INIT_CYCLES and PAIR_START_MAX count cycles of the decode core's clock, which stops while the core waits
for slice data and has nothing else to do. A cycle of such a wait is therefore counted only when the core completes a
record or a context fetch in it. At the start of a wait the last record takes at most two cycles while the output takes
it at once. The context prefetch that an element issues with its first command takes two cycles when its word is already
held, five when it reads a bank and six when a write-back goes first. The two overlap, so a wait begins with at most six
counted cycles. More are counted while the output holds records back, and while the working set still fetches the
waiting command's own contexts, the words of a pair start or the words of a header or category burst (one cycle a
word, held words included). At the end of a wait the count resumes with the cycle that
uses the new bits.

In a slice without a first bin (first address beyond the picture), SLICE_CYCLES reads 0 and INIT_CYCLES counts up to
the slice end. SLICE_BINS, SLICE_CYCLES, INIT_CYCLES and SLICE_MBS wrap at their width, and PAIR_START_MAX is
unspecified for a slice with a pair of more than 255 cycles.

PAIR_START_MAX counts core cycles from the start of a pair (a macroblock pair in MBAFF, a macroblock otherwise), which is
cycle 1, to the cycle that decodes the pair's first bin. It reads the largest count over the pairs of the slice whose
first bin was decoded, and 0 when there is none, as for a slice whose first address is beyond the picture. The count of
a pair is the same in every slice type:

.. list-table::
   :header-rows: 1

   * - Pair
     - Cycles
   * - at least 14 bits of slice data left at its start
     - 5
   * - fewer than 14 bits left at its start
     - 6

The bits left are counted from the engine's read position to the end of the word flagged ``bs_last``. A pair of bins
waits for 14 bits in the window, and once the last word is there the engine decides from a register, a cycle later,
whether the bits left are enough. This happens at the pairs near the end of a slice whose stop bit lies close to the end
of its last word, and in slices whose data runs out (cause 1).

The first context word of a pair is word 0 (ctxIdx 0 to 7, mb_type) in I slices outside MBAFF, word 8 (ctxIdx 64 to
71, mb_field_decoding_flag) in MBAFF I slices and the mb_skip_flag word in P and B slices. When the working set does
not hold it, it is fetched in the cycle of the pair start. The entry it replaces never holds one of the pair's own
words, and a modified word in that entry is written back to its bank in the next cycle, after the read. The neighbor
store never adds a cycle in decoding, because the above pair's records land from the prefetch well before the current
pair ends. The table assumes that the bitstream input keeps up and that the output has room. Cycles in which the first
bin waits for slice data are not counted, apart from those at the start of a wait given above, and cycles in which the
first bin waits for room in the output are counted.

With the input and the output keeping up, PAIR_START_MAX therefore reads 6 when one of the slice's pairs that decoded a
first bin started with fewer than 14 bits left, 5 otherwise, and 0 without a pair.

******
Resets
******

Each clock domain has its own reset port, asserted asynchronously and released through a two-flop synchronizer on
its own clock. A reset of one domain alone leaves the other domain running. Writes into the core (SLICE_CFG0,
SLICE_CFG1, CONTROL and TABLE) cross from ``ring_clk`` to ``clk`` through the ring write FIFO. Each side of the FIFO is
cleared by its own reset, and it also holds still while the other side's reset, seen through a synchronizer, is
asserted. A write is therefore either taken by the core whole and once, or dropped. No entry is replayed after a reset
of either side, and no entry reaches the core that the ring did not write.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Ring port and registers
     - Write FIFO and core
   * - ``ring_rst_n``
     - ``ring_out_valid`` and ``ring_irq`` go low at once. Words sampled while ``ring_rst_n`` is low and at the first
       two ``ring_clk`` edges after it rises are neither executed nor forwarded. The word at the third edge is the
       first that the node handles, as a header if ``ring_in_sop`` is high and otherwise forwarded unchanged. Every
       register returns to its reset value, so STATUS reads 0, and the core copies of SLICE_CFG0 and SLICE_CFG1 are
       cleared with them.
     - Entries that the core has not taken when it sees the ring reset, two to three ``clk`` cycles after
       ``ring_rst_n`` falls, are dropped. A table load in progress is cancelled in the core. The table words taken
       before the cancel are written, so a complete load must follow. The first write after the reset (its data word
       at the fourth edge or later) is taken by the core. A slice that the core took before it saw the reset,
       initializing, decoding or waiting for input, completes on its latched parameters, and its end is not
       reported. slice_busy is set again only by starts accepted after the reset.
   * - ``rst_n``
     - The node keeps forwarding and answering reads, and registers other than STATUS keep their values. By the
       third ``ring_clk`` edge after ``rst_n`` falls, slice_busy is clear and a load in progress is cancelled
       (load_cancelled set). Writes into the core sampled from then on are dropped, a SLICE_START among them is
       refused, and a LOAD_BEGIN among them sets load_cancelled. This lasts at least through the third edge after
       ``rst_n`` rises and at most through the fifth, so every write whose data word is sampled at the sixth edge or
       later is taken.
     - Entries not yet taken are dropped, and so are writes sampled at the first ``ring_clk`` edge after ``rst_n``
       falls, and at the second unless they are refused there. These set no flag. The core copies of SLICE_CFG0 and
       SLICE_CFG1 are cleared, so both must be written before the next SLICE_START. The current slice is abandoned
       without a SLICE_END, and the bitstream buffer and the output FIFO are emptied. The init tables keep their
       contents, so ``tables_valid`` stays set unless a load was in progress.
   * - ``trst_n``
     - no effect
     - no effect on the FIFO. The TAP enters Test-Logic-Reset, which clears scan mode and BIST mode.

No port accepts a transfer while the logic behind it is in reset. While ``rst_n`` is low, ``bs_ready`` and
``se_valid`` are low.

***************
Unit interfaces
***************

The ring node, the TAP and the neighbor store's record are specified below as the units implement them.

.. include:: sections/ring_node.rst

.. include:: sections/tap_ctrl.rst

.. include:: sections/nbr_store.rst
