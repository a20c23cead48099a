testbench
=========

The top-level testbench ``cabac_dec_tb`` (tb/cabac_dec_tb.sv) checks ``cabac_dec`` from its ports alone. It was
written from the interface specification and the unit sections, and it instantiates the design once as ``dut`` with
no probes inside it, no DPI and no file writes. Every word the decoder emits is compared with the reference model's
expected output, and every word that leaves the ring node is compared with a cycle model of the node. A run is chosen
with ``+test=NAME``. It ends with ``BENCH PASS`` as its last line when every check passed, and otherwise prints
``BENCH FAIL`` with the first reason. A mismatch is also reported through ``$error``.

We build it with Verilator (``--binary --timing``) against the RTL, the kit's SRAM models with ``-DFUNCTIONAL`` and
the kit's cell models for the clock gate and mux cells. ``tb/run.sh`` builds it and runs every entry of the bench's
plusargs list in design.json, with the log of each run in build/tb/.

Clocks and resets
-----------------

The three clocks start at unrelated phases and never share an edge by construction. The scan run stops ``ring_clk``
for a few test clocks, and its edges keep their phase when it runs again.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - First rising edge
   * - ``clk``
     - ``+period_ns``, default 7.518 ns
     - 1.3 ns plus half a period
   * - ``ring_clk``
     - 40 ns
     - 27.1 ns
   * - ``tck``
     - 50 ns
     - 38.7 ns

All three resets go low 0.5 ns into the run, so that a netlist started from random state sees a falling edge, and
no port is judged before then. They are released one by one after 200 ns, each a quarter period after a falling edge
of its own clock. The TAP is then taken to Run-Test/Idle with five TMS ones and a zero.

Drivers and monitors
--------------------

The ``clk`` and ``ring_clk`` ports are driven and sampled on the falling edge, half a period away from the edges the
design uses. A transfer is counted for the rising edge that follows a falling edge at which both valid and ready were
seen high. The TAP is driven and ``tdo`` sampled a quarter period before each rising edge of ``tck``.

* The bitstream source offers the words of ``in.hex`` in order. A word is held until it is taken. Optional random
  gaps (``bs_valid`` low between words) are set per run. Input of a slice is released when its SLICE_START write
  has left the bench, except in the back-pressure run, where all input is offered from the start.
* The syntax sink takes words with ``se_ready`` high or with random stalls, and compares every word and ``se_last``
  with ``out.hex``. A run can alternate two stall rates in phases of a set number of cycles. A word beyond the slices
  started so far, or any word inside a quiet window, is an error. While a word is stalled, ``se_valid``,
  ``se_data`` and ``se_last`` must hold.
* The ring master sends packets from a queue, one word per ring cycle unless a run asks for gaps. The ring monitor
  runs a model of the node's packet parser: for every word sent it predicts what leaves the node two edges later
  (nothing, the word forwarded unchanged, a read response header, or a response data word) and compares
  ``ring_out_valid``, ``ring_out_sop`` and ``ring_out_data`` with it in every cycle. Response data words are handed
  to the read task that asked for them.
* The TAP driver walks the state machine with the sequences of the TAP section and checks that Capture-IR reads
  ``0001`` on every instruction load.

These checks run in every cycle of every run, outside scan mode:

* ``bs_ready`` and ``se_valid`` are never unknown, and are low while ``rst_n`` is low or while the bench holds BIST
  mode.
* ``ring_out_valid`` and ``ring_irq`` are low while ``ring_rst_n`` is low.
* ``scan_out`` is zero.
* ``ring_irq`` is never unknown, and stays low in the quiet windows of the reset and idle runs.

Cases
-----

The cases in tests/cases are written by the reference model. A case is played as follows.

#. The ring writes of ``ring.hex`` are sent in order, each as a one-word write packet. The marker line
   ``fff00000000`` closes a group, and each group must hold exactly one SLICE_START.
#. The bench waits for the SLICE_END word of that slice, with a limit of 100,000 cycles.
#. The ring registers are read back and compared with the slice, as listed below, and the pending status bits are
   cleared.

Every case is written by model/make_cases.py, with the expected SLICE_MBS and SLICE_STATUS of each slice in
``registers.hex`` and the least and most PAIR_START_MAX of each slice in ``pair_start.hex``. The damaged case holds, in
order: a slice cut short (cause 1), one with cabac_zero_words after its stop bit, one whose last macroblock does not
end the slice (cause 2), a ref_idx and an mb_qp_delta out of range, an mvd and a level whose Exp-Golomb suffix gets a 17th 1 bin (cause 3 for all four), five
slices with 3 to 7 cabac_zero_words, which end while the last word is still on its way into the bit window, a slice
whose first address is already beyond the picture (cause 2, one word to discard), and a good slice that must decode
after all of them. The field case ends with a P slice at SliceQPY 63. The mbaff case ends with a P slice of 32
macroblocks with no skipped or intra macroblock, in which frame pairs lie beside field pairs with refIdx 2 and 3. The
ref_idx context of such a frame macroblock is taken from the field neighbor's refIdx > 1 test.

The model applies the pair-start rule of the interface specification (Registers) to every pair of a slice and writes
the largest count. The bench cannot see a single pair's latency, because it reaches no signal inside ``dut``, so each
pair is checked only through the slice's maximum. In a P or B slice every pair must take exactly 5 cycles, so a pair
that takes a cycle more fails the slice, while a pair that comes a cycle early is seen only if every pair of the slice
does. In the seven I slices with more than one pair (the first slice of workload, short, frame, field, pcm,
dense_level1 and monochrome) the model gives 5 to 6, since the rule then depends on the working set's replacement
order, and a pair there can go from 5 to 6 unseen.

Tables are loaded before the first slice of a run from tests/cases/tables.hex: a LOAD_BEGIN write, then the 920 words
as four write packets of 230 words at one word per ring cycle. The load must set tables_valid and leave
load_cancelled clear.

.. list-table:: Checks after every slice
   :header-rows: 1

   * - Register
     - Expected
   * - STATUS
     - tables_valid and slice_done set, slice_busy clear, slice_error equal to the error bit of the SLICE_END word
   * - ``ring_irq``
     - high while slice_done is pending and enabled, low after the write of ones to STATUS bits 2 to 6
   * - SLICE_BINS
     - the slice's entry in ``bins.hex``
   * - SLICE_CYCLES
     - at least half of SLICE_BINS, since the engine decodes at most two bins a cycle
   * - INIT_CYCLES
     - from 1 to 239
   * - PAIR_START_MAX
     - at most 6, and equal to the slice's entry in ``pair_start.hex``, or within its two bounds where they differ
   * - SLICE_MBS
     - the slice's entry in ``registers.hex``, the macroblocks that the model decodes completely
   * - SLICE_STATUS
     - all 32 bits equal to the slice's entry in ``registers.hex``, which must itself equal the error, cause and
       address of the SLICE_END word with bits 15:4 clear

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - What it checks
   * - ``workload``
     - workload
     - intra residual decode with ``bs_valid`` and ``se_ready`` held high; prints the rate and the start figures
   * - ``mbaff``
     - mbaff
     - inter MBAFF pairs, field and frame neighbors
   * - ``frame``
     - frame, monochrome, damaged
     - frame pictures, 4:0:0, and slices that end in error for each of the three causes
   * - ``field``
     - field
     - field pictures, top and bottom, and a slice at SliceQPY 63, which initialization clips to 51
   * - ``pcm``
     - pcm
     - I_PCM alignment, samples and re-initialization
   * - ``backpressure``
     - dense_level1, mbaff
     - dense_level1 first with nothing stalled, at 1.5 bins a cycle or more; then both cases with 30% random gaps
       on ``bs_valid``, input offered ahead of the slice starts, and ``se_ready`` low in 50% of cycles, or in 90%
       during every second phase of 3,000 cycles, which fills the output FIFO
   * - ``width``
     - width
     - pictures one macroblock and 256 macroblocks wide
   * - ``idle``
     - short
     - quiet windows with the clock running: before the first slice, a slice starved half way, and between slices
   * - ``ring``
     - short
     - register access, packets of other nodes, interrupt, refused starts, cancelled loads, starts queued during init
   * - ``resets``
     - short
     - each reset alone at idle and in mid-traffic, after both event parities, with an access in its first cycle after
   * - ``bist``
     - short
     - March C- through the TAP during traffic, runs on some macros and one background, runs aborted by clearing
       bist mode, by Test-Logic-Reset and by ``trst_n``, refused start without reload
   * - ``scan``
     - short
     - TAP identification and bypass, scans across Pause-IR and Pause-DR, scan entry and exit, resets and reload

Ring run
~~~~~~~~

* Reset values of every register, reads of CONTROL, TABLE and an unmapped address (all 0), and writes to ID and to
  the read-only STATUS bits without effect.
* SLICE_CFG0 and SLICE_CFG1 written in one two-word packet and read back (bits 31:26 of SLICE_CFG0 read 0),
  IRQ_ENABLE masked to bits 5:2, and a two-word read at address 0xFFF, which wraps to ID.
* Back-to-back packets: a write followed at once by reads, including a read of length 0 (a header alone).
* Packets for nodes 0, 2, 5 and 15, response and reserved opcodes addressed to this node, a stray data word, a
  255-word packet and a packet with idle cycles between its words. All of them must leave unchanged, which the
  monitor checks word by word and counts.
* ``ring_irq`` against STATUS and IRQ_ENABLE: low with the enables clear, high one cycle after an enable is written,
  low after the bit is cleared.
* SLICE_START without tables is refused (start_refused set, no output for 400 cycles). An out-of-order table word
  cancels the load. With start_refused and load_cancelled both pending, a write of the load_cancelled bit alone
  clears only that bit, and a write of the start_refused bit then clears the other.
* A load cut by a ``rst_n`` pulse, followed by the rest of its words, leaves tables_valid clear and sets
  load_cancelled. So does a ``rst_n`` pulse while the table words stream in at one per ring cycle, and a LOAD_BEGIN
  written while ``rst_n`` is held low. A LOAD_BEGIN with SLICE_START in the same word refuses the start. A second
  LOAD_BEGIN restarts the load without setting load_cancelled.
* Two slices started back to back: the second slice's parameters and start are queued straight behind the first
  start, so they reach the core during its initialization, together with a read and a packet for another node.
  Both slices must decode against the model, and the registers then report the second.

Reset run
~~~~~~~~~

The case has three short slices, replayed as often as needed. The decoder's status events and the ring's FIFO
entries run at both parities across the steps below, because every slice adds one status event and three FIFO
entries.

* ``rst_n`` alone at idle, after an even and after an odd number of slices: no output, ``ring_irq`` low, STATUS shows
  only tables_valid, and SLICE_CFG0, SLICE_CFG1 and IRQ_ENABLE keep their values. The next slice decodes without a
  table reload.
* A three-cycle ``rst_n`` pulse, which must not replay old ring writes: 600 quiet cycles, STATUS unchanged.
* ``bs_valid`` held high through a ``rst_n`` pulse, so a word is offered in the first cycle after the release, and a
  SLICE_START written at once after the release, which must be refused.
* ``rst_n`` in mid-slice: the slice is abandoned, no SLICE_END, slice_busy clear, no interrupt, and the next slice
  decodes.
* ``ring_rst_n`` alone at idle, twice: the first read packet after the release meets the synchronizer and is dropped
  (its data word is then forwarded as a stray word), the next read is answered. Every register reads its reset value,
  SLICE_START is refused, and after a reload the next slice decodes.
* ``ring_rst_n`` in mid-slice: the slice completes against the model, its end is not reported (STATUS and SLICE_BINS
  read 0).
* ``ring_rst_n`` in mid-load, then the rest of the words without LOAD_BEGIN: tables_valid stays clear and SLICE_START
  is refused.
* ``ring_rst_n`` alone in mid-load, at five points: after 60 to 752 table words, and 0 to 4 ``clk`` edges plus 0.1 to
  0.9 of a period after a ring edge. The load carries complemented table words, so that a word of it left in the
  tables spoils a later decode, and words keep arriving through the reset. The two words at the first two edges after
  the release must be dropped, and the header of a complete load follows at the third edge, so its LOAD_BEGIN is the
  first write into the core. The load must end with STATUS reading tables_valid alone, IRQ_ENABLE, SLICE_CFG0,
  SLICE_CFG1 and the slice counters must read 0, and the next slice decodes against the model.
* ``rst_n`` alone in mid-load at the same five points, held for 3, 17 or 31 cycles, or long enough to read STATUS
  (load_cancelled alone) and clear it while the core is down. The release falls between two ring edges at 0.1 to 0.9
  of a ``clk`` period after a ``clk`` edge. A LOAD_BEGIN sampled at the first ring edge after the release must be
  dropped and set load_cancelled, and the one sampled at the sixth edge starts a complete load. STATUS must then
  read tables_valid and load_cancelled, the other ring registers keep their values, and the next slice decodes.
* ``trst_n`` in mid-slice: the slice completes, and IDCODE reads correctly in the first TAP access after the release.
* BIST mode entered without a run holds the decode side (``bs_ready`` and ``se_valid`` low), and ``trst_n`` clears it.
  tables_valid reads clear afterwards, and the tables are reloaded.

The bench assumes a two-flop release of the ring node's reset: a word sampled at the first rising edge after
``ring_rst_n`` rises is still dropped (``RING_RELEASE_DROP``).

BIST run
~~~~~~~~

A slice is started and, once it has given output, MBIST_CTRL is written with ``0x1FFFD`` (bist_mode, both
backgrounds, all 13 macros). From 20 cycles later the decode side must stay held, and the slice is dropped from the
expected output. SCAN_MODE is written with 1 and must read back 0. The run is started with ``0x1FFFF``, whose scan
must capture ``0x1FFFD``. After 600 test clocks the bench polls MBIST_CTRL until busy reads 0, then reads MBIST_STATUS,
which must show done, all 13 macros done and no failure. The run must take under 20,000 cycles.

Still in BIST mode, two shorter runs follow, each started with start 0 and then start 1 and polled to its end. The
first tests the two context banks on the checkerboard background alone (``0x00609``), the second context bank 0 with
neither background bit, which selects the solid background (``0x00201``). Each must read done, the done bits of its
own macros only and no failure. A full run is then aborted 40 test clocks after its start by writing MBIST_CTRL with
bit 0 clear (``0x1FFFC``), whose scan must capture bist_mode and busy set. Busy must clear, and MBIST_STATUS must read
every done bit clear and no failure. BIST mode is entered once more and a run is aborted by Test-Logic-Reset through
TMS, with the same result.

The bench then leaves BIST mode and applies ``trst_n`` and ``rst_n`` but not ``ring_rst_n``, so that tables_valid is
seen clear because of the BIST entry alone. A slice start is refused, and after ``ring_rst_n`` and a reload the next
slice decodes. Last, a second run is cut short by ``trst_n`` after 100 test clocks: it must have been busy, its done
bits read 0 afterwards and MBIST_CTRL reads bist_mode and busy clear.

Scan run
~~~~~~~~

IDCODE reads ``0x1CABA001`` after Test-Logic-Reset and under its own instruction. BYPASS and the unused code 7 delay
``tdi`` by one bit and capture 0. The TAP driver then loads BYPASS with the instruction scan split by three cycles in
Pause-IR, and shifts the bypass register in two parts across Pause-DR, leaving each scan through Pause and Exit2 to
Update. The result must be as without the pauses. An instruction scan that goes from Capture-IR straight to Exit1-IR
and Update-IR loads the captured ``0001`` and so selects IDCODE, which then reads correctly across a Pause-DR split
after 13 bits. A data scan from Capture-DR straight to Update-DR leaves IDCODE selected, and in scan mode it writes
the captured 1 back into SCAN_MODE. A slice decodes while ``scan_in`` changes on every test clock, with ``scan_out``
checked at 0. SCAN_MODE is then written with 1 and reads back 1, and BIST mode cannot be set while it is. With TMS
held at 0, ``scan_en`` is raised for 64 test clocks. On the final netlist this shift loads arbitrary values into
every chain flop, the ring node's and the reset synchronizers' included, so the node's state is undefined afterwards.
With ``scan_en`` low again, ``ring_clk`` is stopped and ``ring_rst_n`` is held low for two test clocks, as a tester
applies it in capture. In scan mode the raw port reaches the node, which then holds no packet. A stray ring word
(valid, no start of packet) is driven on ``ring_in`` for four test clocks and must stand on ``ring_out`` unchanged,
and ``ring_out_valid`` must fall four test clocks after the word is removed. With ``ring_clk`` still, only ``tck`` can
move the word, so this shows the ring tree running on ``tck`` in scan mode. The bench writes SCAN_MODE to 0 and checks
that it reads 0, then enters scan mode once more and leaves it with a ``trst_n`` pulse, after which SCAN_MODE must
read 0. It then applies all three resets, checks that STATUS reads 0 and that SLICE_START is refused, then reloads the
tables and decodes the remaining slices. Port checks are off from scan entry to the end of the resets, since the
``clk`` and ``ring_clk`` trees then run on ``tck``. The chains themselves are checked by the scan shift simulation of
the netlist, not here.

Idle run
~~~~~~~~

After the table load, 1,000 cycles pass with no input. Slice 0 is then started with only the first half of its input
words offered. Once the slice has given output and neither input nor output has moved for 400 cycles, the bench
checks that slice_busy is set and the slice has not ended, and holds a 4,000-cycle window in which no word may leave the decoder, ``ring_irq`` must stay
low and STATUS must not change. The rest of the input then completes the slice against the model, and a further
1,000 quiet cycles pass between slices before the rest of the case.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - How it is obtained
   * - ``bins_per_cycle``
     - workload
     - bins of ``bins.hex`` over the core cycles from the first accepted input word of each slice to its SLICE_END
       word, summed over the slices; the run fails below 1.5
   * - ``cycles``
     - workload
     - the core cycles of that sum
   * - ``dense_bins_per_cycle``
     - backpressure
     - the same for the dense_level1 case played first with nothing stalled; the run fails below 1.5
   * - ``init_cycles``
     - workload
     - largest INIT_CYCLES over the slices
   * - ``pair_start_max``
     - workload
     - largest PAIR_START_MAX over the slices
   * - ``bist_cycles``
     - bist
     - core cycles from the rising ``tck`` edge that leaves Update-DR with the start bit to the Capture-DR edge of the
       first poll that reads busy clear; an upper bound within one poll (22 test clocks, about 146 core cycles)
   * - ``idle_start_ns``, ``idle_end_ns``
     - idle
     - the window of the starved slice, for the idle power figure
   * - ``bist_window_start_ns``, ``bist_window_end_ns``
     - bist
     - the first run on all 13 macros, from the rise of ``A_BIST_EN`` to its fall, for the power window of sign-off.
       The bench cannot see ``A_BIST_EN`` and places it from the mbist cycle count: the eighth rising ``clk`` edge
       after the start edge, and 5,125 cycles later

Coverage and mutants
--------------------

Both are measured by the sign-off command on an export of the commit named, so that no uncommitted file takes part.
CI runs both through ``make bench-check``.

.. list-table::
   :header-rows: 1

   * - Measure
     - Bar
     - Result
     - Run (commit)
   * - RTL lines reached
     - 90%
     - 99.49% (3,143 of 3,159)
     - ``signoff run signoff/cabac_dec.toml --only mutants,coverage`` (bf58f8b)
   * - RTL branches reached
     - 90%
     - 98.86% (1,478 of 1,495)
     - the same run
   * - Mutants caught, all modules
     - 26 of 30
     - 26 of 30
     - the same run
   * - Mutants caught, control logic
     - 14 of 20
     - 16 of 20 (one more proved equivalent and replaced)
     - the same run

The mutants check of f0bf607 (``--only mutants``, 898 s at three cores) caught 27 of 30 mutants in all modules and 16
of 20 in control logic. Mutant 12 of the list below is now caught. On bf58f8b the mutants took 533 s and coverage
130 s, and the bench check, run on its own, 120 s. The run on f1e6d32 had reached 99.68% of 3,112 lines and 99.05% of 1,470 branches, before the ring crossing and SRAM wrapper
changes added lines, and the run on becb069 had caught 15 of 20 mutants in control logic.

Five points in ``mbist`` are excluded in signoff/cabac_dec.toml, each with its reason. The fail bits and first failing
addresses can be set only by a read that differs from what March C- wrote, which needs a faulty macro, and the
sequencer's default arm is reached from no named state.

The branches below are not reached. None is excluded, because we have not shown that no input reaches them.

* The wait arms for room in the record queue of the header word states in ``bin_seq`` and of S_END. They are not
  reached even while the output FIFO is full, as in the slow phases of the backpressure run. The element decoder
  issues a bin only while the queue has room, which may keep the queue from filling between the last bin of a header
  and its word.
* The pair-start counter saturating at 255 cycles.
* A BIST request taken after ``bist_mode`` has fallen, which ``mbist`` answers without a run.
* A pair end in ``nbr_store`` before the prefetch of the above pair was taken.
* Two arms in ``seq_elem`` (lines 179 and 1130) and one in ``bin_seq`` (line 136).

The mutants check reads the RTL with Yosys and simulates the Verilog that Yosys writes back. Up to 24d5263 every run
failed there with no mutant on, at its first MODES payload word, which kept only its first nibble. ``seq_elem`` wrote
the nibbles with ``modes_q[4 * ev0.idx[3:0] +: 4]``, whose write mask Yosys writes as a part-select with a negative
base, and Verilator reads ``w[$signed(off) +: 64]`` at an offset of -4 as at offset 0. Since 0551b20 each nibble is
written under a compare of its index, and the check runs.

Four checks were added to the bench for mutants that survived a first run on a copy with that change: the workload run
fails below 1.5 bins a cycle (a wrong lookahead tag of the working set gave 1.470), the backpressure run measures
dense_level1 with nothing stalled (a lost FIFO bypass gave 0.938), the damaged case has slices that end with the last
word still in the buffer's read path (a lost last-word flag of the held word then cut into the next slice), and the
scan run passes a ring word on test clocks (the ring clock mux input stuck).

The survivors of the run on becb069 were then traced through the RTL towards the ports. In ``bin_seq`` the condition
that closes ``ref_gt1_q`` was stuck at 0, so a field macroblock's refIdx > 1 never reached its neighbor records. A
count in the model showed that no ref_idx of the mbaff case then took its context from that test, and the case got its
last slice (see Cases). With that mutant on, the mbaff run now fails at output word 3,625, inside the new slice (the
mutants check's bench of the run on f1e6d32, run alone with the mutant's number). For the other survivors no port
sequence was found that shows the change. The mutants check of c5c28d4 (``--only mutants``) left the eight below. Their
causes are read from the RTL and from the Verilog that the check simulates (mutants/mutated.v, with the signal names of
mutants/rtl.json). Yosys keeps a separate copy of a function or step for every call, so a mutant sits in one copy
only, and the copy decides whether it can be reached. No proof of equivalence was run for any of them, and the
check's own proof did not decide them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Cause
   * - ``seq_pkg``: the case match of category 4 in ``sig_cat_offset``, bit 1 of the category inverted, as read by
       ``sig_run`` in ``seq_elem`` (mutant 1)
     - all
     - not reachable. The changed compare is a copy in the category 3 branch of ``sig_ctx`` for one entry of
       ``sig_run``, the branch that adds ``(i > 2) ? 2 : i``, and its only reader is that branch's offset. There the
       category is 3, and the compare is false with or without the inverted bit, so the offset stays 44.
   * - ``nbr_store``: ``above_valid_q`` at the end of a pair in a one-pair-wide picture (mutant 12)
     - all
     - costs cycles only. In the simulated Verilog the inversion covers the whole next value of ``above_valid_q``
       except the one-pair-wide branch, so between pair ends the flag toggles every cycle. ``nbr_ready`` can then come
       one cycle late at a pair start whose above pair is available. The above records are still loaded at the same
       pair ends, and a prefetch lands about four cycles after its pair start, well before the pair can end, so no
       stale record is read. A copy of the mutants check's bench that printed PAIR_START_MAX for every slice (not
       kept) was run on the eight decode runs with and without the mutant. Of 44 slice checks, 23 rose from 5 to 6
       with it, and none passed 6. The seven slices that reach 6 without the mutant are the first I slices of their
       cases, where a pair's first context word can wait for a write-back, and the workload slice took 15 cycles more, one for each of its
       15 pairs below the first pair row. The interface specification now gives the pair-start count by condition,
       and the bench compares PAIR_START_MAX with the model's bounds (see Cases), exactly 5 in every P and B slice.
       The mutants check of f0bf607 catches the mutant in the idle run, at slice 1 of the short case (6 cycles
       against 5).
   * - ``arith_engine``: a terminate bin of 1 as bin 0 no longer ends the pair (``other_ends0``)
     - all
     - redundant in this design. The element decoder issues a terminate bin only for end_of_slice_flag and for the
       terminate bin of an I macroblock's mb_type. Both end their element on a 1, so the command's bin 1 descriptor
       for that outcome is not valid and the engine resolves one bin with or without ``other_ends0``.
   * - ``clk_gate``: the output FIFO region's enable stuck at 1
     - all
     - costs power only, which no port shows
   * - ``seq_elem``: the phase case of the mvd element stuck in ``i_zero``
     - control
     - redundant. ``i_zero`` is the element after a 0 bin from the job's start state, and an mvd job always starts in
       the prefix phase with value and sign clear. A 0 there ends the element with value 0, and the sign arm that the
       mutant falls into gives the same element.
   * - ``seq_elem``: the case match of bin 0 of the P mb_type inverted in ``s2`` (line 434, mutant 91)
     - control
     - not reachable. The changed match is in the step from ``look_q[0]`` with a 1 bin, and only selects that arm's
       value and the default arm. ``look_q[0]`` holds a P mb_type only as the state after a first 0 bin, with bin 1,
       where the match of bin 1 takes priority in both. No step leads back to a P mb_type at any other bin.
   * - ``seq_elem``: the case match of bin 1 of the P mb_type stuck at 1 in ``s3`` (line 442, mutant 105)
     - control
     - not reachable. The changed match is in a step from ``s2[1][*]``, the states after a first 1 bin, which come from
       ``look_q[1]``. A 1 as bin 0 of a P mb_type turns the job into the intra suffix, so ``look_q[1]`` and these states
       never hold a P mb_type.
   * - ``seq_elem``: ``v2[b0][b1].idx == e_q.li + 6'd1`` stuck at 1 in ``top_of`` (line 1117, mutant 90)
     - control
     - not reachable. The compare is the copy for the outcome 0 then 1, where it is ANDed with that outcome's
       significance event, a significant_coeff_flag of 1 decoded from ``look_q[0]``. In a significance map the first
       0 bin moves the index on by one, so that event's index is always ``e_q.li + 1`` and the compare is true
       whenever it is read.

Run time
--------

Every run has a watchdog of 1.5 ms of simulated time (3 ms for the reset run), and every wait for a slice end a limit of 100,000 core cycles.
A watchdog or wait that expires is a failure. The table below gives the simulated time and the Verilator run time of
each run on the RTL, from the bench check of the run on f1e6d32 above. The twelve runs took 8.5 s together, with the
other checks running beside them. The build takes about three minutes at three threads, nearly all of it in the C++
compile.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Run time
   * - ``workload``
     - 216 us
     - 0.74 s
   * - ``mbaff``
     - 253 us
     - 1.83 s
   * - ``frame``
     - 431 us
     - 1.37 s
   * - ``field``
     - 165 us
     - 0.43 s
   * - ``pcm``
     - 89 us
     - 0.22 s
   * - ``backpressure``
     - 579 us
     - 1.66 s
   * - ``width``
     - 276 us
     - 0.77 s
   * - ``idle``
     - 107 us
     - 0.16 s
   * - ``ring``
     - 168 us
     - 0.15 s
   * - ``resets``
     - 956 us
     - 1.9 s (bench check of bf58f8b)
   * - ``bist``
     - 304 us
     - 0.58 s
   * - ``scan``
     - 129 us
     - 0.15 s

Not checked
-----------

* The scan chains, which exist only in the netlist.
* SLICE_STATUS bits 31:16, whose relation to the SLICE_END address field is not defined.
* The timing of ``tdo`` within a ``tck`` cycle, which the sign-off timing covers.
