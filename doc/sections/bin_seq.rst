bin_seq
=======

``bin_seq`` parses the macroblock layer of H.264 (clauses 7.3.4 and 7.3.5) under CABAC for I, P and B slices in
frame, field and MBAFF pictures, 4:2:0 and monochrome, with 4x4 and 8x8 transforms. It owns macroblock addressing,
drives the engine with pair commands, tells the neighbor store where the current macroblock is, and writes the output
records.

The work is split in two levels:

- The macroblock sequencer (``bin_seq``) walks the syntax of one macroblock at a time. Each syntax element, or group
  of elements that needs no decision above the bin level, is handed down as a job.
- The element decoder (``seq_elem``) runs one job bin by bin. It holds the command register, prepares the next
  command for every outcome of the current pair, and emits the residual records.

``ctx_select`` gives the context of the first bin of each job, which is the only bin whose increment depends on the
neighbors or on earlier elements of the macroblock. Every later bin of a job takes its context from the job's own
state.

Macroblock sequence
-------------------

The sequencer starts a slice on ``slice_go``. It divides the first pair address by the picture width (16 cycles,
one quotient bit a cycle) to get the pair column and row, and issues ``CMD_INIT`` to load the engine's offset. From
then on it steps through the states below. A job state starts its job in its first cycle and waits for the job to
finish.

.. list-table::
   :header-rows: 1

   * - State
     - Job or action
     - Next
   * - PAIR
     - ``pair_start``, ``ps_fetch`` (top macroblock of a pair, or every macroblock outside MBAFF)
     - NBWAIT
   * - NBWAIT
     - wait one cycle and ``nbr_ready``; clear the current macroblock; at a pair top set ``cur_field`` to the
       inferred flag (clause 7.4.4)
     - SKIP (P, B), FIELD (I, MBAFF top), MBTYPE
   * - SKIP
     - mb_skip_flag
     - MBEND (skipped MBAFF top), TOPWORD (both of a pair skipped), MBWORD (skipped), FIELD, MBTYPE
   * - FIELD
     - mb_field_decoding_flag, at a pair top or at a bottom whose top was skipped
     - TOPWORD (bottom), MBTYPE
   * - TOPWORD
     - MB record of the skipped top macroblock, with the pair's final field flag
     - MBWORD (bottom skipped), MBTYPE
   * - MBTYPE
     - mb_type, prefix and intra suffix in one job
     - T8A (I_NxN with transform_8x8_mode_flag), MBWORD
   * - T8A
     - transform_size_8x8_flag before the prediction modes
     - MBWORD
   * - MBWORD
     - MB record
     - MBEND, PCMALIGN, MODES, CHROMA or QPD (Intra16x16), SUB, CBP (B_Direct_16x16), REF
   * - MODES, MODEWORD
     - all prev_intra_pred_mode_flag and rem_intra_pred_mode of the macroblock in one job, then the MODES record
     - CHROMA, CBP (monochrome)
   * - CHROMA
     - intra_chroma_pred_mode
     - QPD (Intra16x16), CBP
   * - SUB, SUBWORD
     - four sub_mb_type jobs, then the SUB record
     - REF
   * - REF, REFWORD
     - ref_idx per list and partition where present, then one REF record per list with a parsed ref_idx
     - MVD
   * - MVD, MVDWORD
     - mvd per list, partition, sub-partition and component, one MVD record per pair of components
     - CBP
   * - CBP
     - coded_block_pattern, luma and chroma bins in one job
     - T8B, QPD, CODED
   * - T8B
     - transform_size_8x8_flag after coded_block_pattern
     - QPD
   * - QPD
     - mb_qp_delta
     - CODED
   * - CODED
     - CODED record
     - RES
   * - RES
     - one job per coded block, in stream order: Intra16x16 DC, luma 4x4 or 8x8, chroma DC, chroma AC
     - MBEND
   * - PCMALIGN, PCMDATA, PCMINIT
     - ``CMD_RAW`` of 8 - ``bit_phase`` bits when not aligned, 192 (monochrome 128) ``CMD_RAW`` of 16 bits, four
       to a PCM record, then ``CMD_INIT``
     - MBEND
   * - MBEND
     - ``mb_done`` with the bottom-row and right-column records
     - NEXT (MBAFF top), EOS
   * - EOS
     - end_of_slice_flag
     - END (flag 1), NEXT
   * - NEXT
     - CurrMbAddr + 1, pair column and row
     - END (past the picture), NBWAIT (MBAFF bottom), PAIR
   * - END
     - SLICE_END record, ``slice_end``, ``slice_flush``
     - IDLE

The skipped top macroblock of an MBAFF pair gets its MB record only once the bottom has settled the pair's field
flag, either by decoding it or, when both are skipped, by the inference. Its ``mb_done`` is sent at once, because a
frame bottom macroblock takes the top one as its above neighbor.

Element jobs and pair commands
------------------------------

``seq_elem`` holds the job state (element, bin index, an 8-bit value, and for residual blocks the phase, coefficient
index, numCoeff and the counts numDecodAbsLevelEq1 and numDecodAbsLevelGt1). A pure step function gives the state after
one bin, and a descriptor function gives the bin descriptor of a state. The command register holds bin 0 for the current
state and bin 1 for each value of bin 0. During the cycle the candidates for every outcome are formed from registers:

- the states after one bin (two) and after two bins (four),
- for each of the four states after two bins, the next command, which needs the descriptors after a third bin (eight).

When the engine answers, ``res_count``, ``res_bin0`` and ``res_bin1`` select one state and one command, so the
command register is loaded through a mux only. A single-bin result always ends the job (a bin 1 entry is invalid only
after the last bin of an element, and a terminate bin of 1 ends the element), so it loads an empty command and needs no
candidate. An assertion in ``seq_elem`` checks this in simulation. A job start forms its first command from the job
parameters in the same way, so the first two bins of a job also pair.

The candidates read as little as possible through the step chain:

- the significance and last contexts (including the 8x8 tables of H.264, Table 9-43) are looked up once for the four
  indices from the registered index up, and a candidate picks one by its offset from the registered index,
- the compares of an index with numCoeff - 2 are made for the same four indices from registers,
- the value field is 8 bits wide, which covers every element value except the mvd, whose result is formed from the
  prefix, suffix and sign fields.

The run of map indices reaches past the end of a block. In an 8x8 block at index 62 the run reads index 63, for which
Table 9-43 has no entry, because significant_coeff_flag is coded only for indices 0 to numCoeff - 2 (clause 7.3.5.3.3)
and numCoeff is 64. The two tables therefore hold 64 entries, and entry 63 repeats entry 62 (12 for frame, 14 for field
macroblocks). That value is never used for a decoded bin. In a trial synthesis of the two tables alone (generic gates),
the 256 choices of entry 63 gave 145 to 179 gates, and the repeat gave 160, the same as with the entry left unknown. A
bound on the index gave 175, so the 64-entry tables were kept. An assertion in ``seq_elem`` fails the
simulation if a significance or last bin of an 8x8 block, bin 0 or bin 1 of a pair, is ever decoded at index 63.

Within a job every bin boundary pairs. A job boundary costs one bubble cycle, in which the sequencer takes the result
and starts the next job with the context from ``ctx_select``. Records written by the sequencer cost a further cycle
each.

.. list-table:: Pairing at element boundaries
   :header-rows: 1

   * - Boundary
     - Pairs or bubbles
   * - bins inside mb_type, sub_mb_type, coded_block_pattern, ref_idx, mb_qp_delta, intra_chroma_pred_mode
     - pairs
   * - mb_type prefix to intra suffix (P and B), terminate bin inside mb_type
     - pairs
   * - prev_intra_pred_mode_flag, rem_intra_pred_mode, and from one block's mode to the next
     - pairs
   * - mvd prefix, Exp-Golomb suffix, sign
     - pairs
   * - coded_block_flag to the first significant_coeff_flag
     - pairs
   * - significant_coeff_flag to last_significant_coeff_flag or to the next significant_coeff_flag
     - pairs
   * - last significance bin (or inferred last coefficient) to the first level prefix bin
     - pairs
   * - level prefix bins, prefix to suffix, suffix to sign, sign to the next level's first prefix bin
     - pairs
   * - one syntax element job to the next (mb_skip_flag to mb_field_decoding_flag, mb_type, any header element to
       the next, one residual block to the next, last level to end_of_slice_flag)
     - one bubble, plus one cycle for each record the sequencer writes in between
   * - I_PCM samples and re-initialization
     - raw commands, one a cycle

On the intra workload case the rate is 1.80 bins a cycle with the engine and an ideal context memory, and 1.68 with
the working set of the design.

Next significant index
~~~~~~~~~~~~~~~~~~~~~~

Levels are decoded from the highest significant index down. The significance map is a 64-bit register written by the
chosen path's events. A step that leaves a level's sign looks up the next set bit below the level's index. Within one
cycle such a step can start from three places:

- the registered index, whose next index n1 is registered,
- n1 itself, three bins deep,
- the registered index plus one (a last coefficient inferred in this cycle), three bins deep.

No state three bins deep is registered, so the last two need only to know whether a next index exists: at least two
set bits below the registered index for the second, and the bit at the registered index or n1 for the third. Bits set
in the current cycle always lie above every index looked up in it.

The set bits below the level index are kept in a 64-bit register, and their highest two indices n1 and n2 in another.
Within a map the next pair is made of the level index and the index above it, where the chosen path sets their bits,
followed by the registered pair, since both lie above every bit below the level index. After a level the pair comes
from a tree encoder on the register without n1. The encoder thus runs from registers into a register, off the path to
the next command's states. An assertion compares the registered pair with the encoder on the register every cycle.

Record emission points
----------------------

.. list-table::
   :header-rows: 1

   * - Record
     - Written
   * - MB
     - in MBWORD, after mb_type (after transform_size_8x8_flag for I_NxN); in TOPWORD for a skipped MBAFF top
   * - MODES
     - in MODEWORD, after the last rem_intra_pred_mode
   * - PCM
     - with every fourth ``CMD_RAW`` result
   * - SUB
     - in SUBWORD, after the fourth sub_mb_type
   * - REF
     - in REFWORD, after the last ref_idx of a list that has a parsed one
   * - MVD
     - in MVDWORD, after the vertical component
   * - CODED
     - in CODED, after mb_qp_delta or, without one, after coded_block_pattern or transform_size_8x8_flag
   * - BLOCK
     - by ``seq_elem`` on the bin that ends the significance map, with the count of significant coefficients
   * - LEVEL
     - by ``seq_elem`` on the sign bin
   * - SLICE_END
     - in END, with ``rec_last``

Records pass through a four-word queue. A pair command is only presented (``cmd_valid``) while the queue has room,
because a pair can write one record. ``seq_elem`` registers the event of a pair and writes its BLOCK or LEVEL record in
the next cycle, which keeps the level sum and negation off the decode loop. A record in that register counts as
queued when room is judged. The sequencer's own records come at least one cycle after the job's last pair, so the two
writers never meet. The queue output holds while ``rec_ready`` is low.

Pair-start budget
-----------------

``pair_start`` is cycle 1 and the first bin of the pair must resolve by cycle 6. The pair-start words (``ps_ctx``, fixed
by the slice type) are requested with ``ps_fetch`` in cycle 1, in parallel with the neighbor read, and the working set
fetches them from ``ps_ctx[2]`` down. They are given in decode order:

.. list-table::
   :header-rows: 1

   * - Slice
     - ``ps_ctx[2]``, ``[1]``, ``[0]``
   * - P or B
     - mb_skip_flag (also the word of mb_type's first bin), then mb_type again
   * - P or B, MBAFF
     - mb_skip_flag, mb_field_decoding_flag (contexts 70, 71 in word 8), mb_field_decoding_flag (context 72 in word 9)
   * - I
     - mb_type three times
   * - I, MBAFF
     - mb_field_decoding_flag (word 8), mb_field_decoding_flag (word 9), mb_type

The first word of a pair is present in cycle 5. In an MBAFF I slice the field flag of the top macroblock may need either
of two words, so the prefetch hint given at the last job of a pair names context 72 (word 9), which is then already held
when ``ps_fetch`` asks for word 8.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - read issue: ``pair_start``, ``ps_fetch``
   * - 2
     - read register in the neighbor store
   * - 3
     - field flag inference and remap: ``nbr_ready`` seen, ``cur_field`` loaded
   * - 4
     - increment and descriptor: ``ctx_select`` on the remapped neighbors, command register loaded
   * - 5
     - state select and first bin in the engine
   * - 6
     - margin

An assertion in ``bin_seq`` fails the simulation when a first bin comes later than cycle 6, and ``PAIR_START_MAX``
holds the largest count of the slice.

Slice end and errors
--------------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Condition
     - Address in SLICE_END
   * - 0
     - end_of_slice_flag is 1
     - CurrMbAddr + 1
   * - 1
     - the engine reports ``underrun`` for the pending command: the window holds the word flagged ``bs_last`` and
       fewer bits than the command needs
     - CurrMbAddr
   * - 2
     - first_mb, or CurrMbAddr + 1 after an end_of_slice_flag of 0, is at or past PicSizeInMbs
     - that address
   * - 3
     - ref_idx above num_ref_idx_active_minus1 (2 num_ref_idx_active_minus1 + 1 for a field macroblock of an MBAFF
       frame), mb_qp_delta outside -26 to 25, more than 16 ones in the Exp-Golomb prefix of an mvd or a level
     - CurrMbAddr

After every SLICE_END ``slice_flush`` asks the bitstream buffer to discard input through the word flagged
``bs_last``. Records written before the error stay in the output, so a damaged slice ends with the records of its
complete elements, then SLICE_END.

When ``underrun_bin0`` comes with the underrun, bin 0 of the pair was decoded and bin 1 was not. A pair never
spans two jobs, so the slice still ends in the same macroblock, but bin 0 can end a significance map or a level.
The abort cycle therefore registers bin 0's event in ``seq_elem`` as a take would, which writes the BLOCK or LEVEL
record in the next cycle, and registers the bin for ``SLICE_BINS``, which counts it in the next cycle. END holds
for that cycle so that SLICE_END follows the record. None of this feeds the command, element or state registers of
the decode loop.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``slice_param``, ``slice_go``
     - in
     - latched slice parameters and the start pulse from ``ctx_init``
   * - ``slice_end``, ``slice_error``, ``slice_flush``
     - out
     - one-cycle pulses after the SLICE_END record is queued
   * - ``cmd``, ``cmd_valid``
     - out
     - pair, raw or init command, from registers
   * - ``res_valid``, ``res_count``, ``res_bin0``, ``res_bin1``, ``res_raw``, ``underrun``, ``underrun_bin0``
     - in
     - engine result in the same cycle
   * - ``bit_phase``
     - in
     - bits consumed modulo 8, for the I_PCM alignment
   * - ``pf_valid``, ``pf_ctx``
     - out
     - prefetch hint: the first context of the syntax group after the job being started
   * - ``block_hint_valid``, ``block_hint_cat``, ``block_hint_field``
     - out
     - burst hint: the residual category whose words are wanted next, from the header for the first category and
       from the first coded block of each phase for the next phase's
   * - ``ps_fetch``, ``ps_ctx[2:0]``
     - out
     - pair-start fetch of the mb_type, mb_field_decoding_flag and mb_skip_flag contexts
   * - ``ps_ahead``
     - out
     - high in the state before a pair start, so that the working set keeps the pair's words from the victim
   * - ``pair_start``, ``pair_col``, ``pair_row``, ``cur_field``, ``cur_bottom``
     - out
     - position of the current pair and macroblock
   * - ``mb_done``, ``mb_bottom_row``, ``mb_right_col``
     - out
     - end of a macroblock with its edge records
   * - ``nbr_ready``, ``nb_*``
     - in
     - remapped neighbors
   * - ``rec_valid``, ``rec_data``, ``rec_last``, ``rec_ready``
     - out, in
     - output records to ``se_fifo``
   * - ``slice_bins``, ``slice_cycles``, ``pair_start_max``, ``slice_mbs``, ``slice_status``
     - out
     - counters of the ring registers, cleared at ``slice_go`` and held after the slice end
   * - ``active``
     - out
     - a slice is in progress and needs more than the engine's bits, or records are queued

The edge records carry the values that context selection needs, already reduced: a skipped, intra or direct
partition has reference flags and mvd of 0, an I_PCM macroblock has every coded block flag set and a coded block
pattern of 47, and the coded block flags of an 8x8-transformed block follow its coded_block_pattern bit.

Clock request
-------------

``active`` is high from ``slice_go`` to ``slice_end``, while the record queue holds a word and while ``seq_elem``
pushes a record, except in a cycle in which the unit waits for the engine alone. That is the case when a job or raw
command is outstanding (``jwait_q``) and its command is presented with ``cmd_valid``. No register of the unit then
changes until the engine answers, apart from the cycle counters below and the retry of the command's states after a
working-set miss, which simply resumes with the clock, so the decode region may close. The engine's
own ``active`` opens it again once the window holds enough bits for the command or the last word, and ``ctx_store``
keeps it open for its own fetches and hints. While the region is closed the neighbor, context, bitstream and output
regions run only for their own requests.

A word in the record queue keeps the request high, because ``se_fifo`` takes it on its own clock and the queue's
read pointer must move in the same cycle.

``SLICE_CYCLES``, ``INIT_CYCLES`` and ``PAIR_START_MAX`` count cycles of the decode-core clock. The unit holds its
state when its clock stops, so most of the time a slice spends waiting for input is not counted.

Verification
------------

A scratch bench runs ``bin_seq`` with the engine, the working set with its banks and the neighbor store of the design, a
behavioral bit window and a bench-side writer of the initialized context words. It keeps its own copy of every context
from the engine's updates and checks each state that the engine is given. It passes all ten model cases (frame, field,
MBAFF, I_PCM, monochrome, width extremes, damaged slices, dense levels, workload, short) word for word, with the output
always ready and with it stalled in 40% of the cycles, with no pair over six cycles to its first bin. With
``nbr_ready`` held back by four cycles the pair-start assertion fires at 8 cycles. An earlier version of the bench also
passed over 300 random bitstreams against a bin-level reference of the syntax for frame and field pictures. The
bitstream buffer and the output FIFO of the design were not in the bench.
