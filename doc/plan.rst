#########################
Nampula-CABAC design plan
#########################

Nampula-CABAC is the entropy-decode stage of a single-stream H.264 High-profile decoder for interlaced broadcast
pictures up to 4096 pixels wide (256 macroblock columns). It takes CABAC slice data as 64-bit words, decodes two bins
per core cycle and emits every syntax element of the macroblock layer as 64-bit records. Frame, field and MBAFF
pictures are decoded, in 4:2:0 or monochrome at 8 bits. Slice parameters and the context initialization tables arrive
over the configuration ring. The block is implemented flat in IHP SG13G2 as one level, ``cabac_dec``.

The ports, registers and record formats are specified in the interface specification (doc/interface.rst). This note
gives the architecture, the clocking, the test structure, the floorplan and the budgets from which the sizes follow.

Upstream, the NAL parser removes emulation prevention bytes and the stream parser decodes the slice header in
software, so the input carries slice data only, starting at the first byte after ``cabac_alignment_one_bit``.

*********
Data flow
*********

.. code-block:: text

   bs_data ──> bs_buffer ──bit window──> arith_engine <──states── ctx_store <── ctx_init <── ring FIFO <── ring_node
                                             │   ▲                   ▲                                    ▲
                                        bins │   │ pair commands     │ prefetch                            │ status
                                             ▼   │                   │                                    │
                                            bin_seq + ctx_select ────┘──── records ──> se_fifo ──> se_data
                                                 ▲
                                                 │ remapped neighbors
                                             nbr_store

The decode core (bit window, engine, context working set, ``bin_seq``, ``ctx_select`` and the neighbor flops) is one
cluster in the middle of the die. Every memory sits at the die's edge behind a wrapper with a read register along its
pin edge.

*****
Units
*****

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Storage
   * - ``bs_buffer``
     - input skid register, circular buffer of 64-bit words, bit window of 96 bits feeding up to 16 bits a cycle
     - ``u_bsbuf_ram`` (256x64)
   * - ``arith_engine``
     - two bins a cycle (regular, bypass, terminate in any mix), range and offset, LPS and transition tables in logic
     - flops
   * - ``ctx_store``
     - working set of ``CTX_WS_WORDS`` words of eight contexts, bank fetch and write-back, forwarding
     - ``u_ctx_ram0``, ``u_ctx_ram1`` (64x64)
   * - ``ctx_init``
     - ring FIFO drain, core copies of the slice parameters, table writes, slice-start initialization
     - ``u_init_ram0`` to ``u_init_ram3`` (256x32)
   * - ``nbr_store``
     - above-pair store, left and current pair in flops, MBAFF remap, availability
     - ``u_nbr_ram_top_lo``, ``u_nbr_ram_top_hi``, ``u_nbr_ram_bot_lo``, ``u_nbr_ram_bot_hi`` (256x64)
   * - ``ctx_select``
     - ctxIdxInc from neighbor flags, bin index and position
     - flops
   * - ``bin_seq``
     - macroblock-layer syntax state machine, debinarization, residual walk, pair commands, output records
     - flops
   * - ``se_fifo``
     - output FIFO with single-port arbitration, bypass while empty, output skid
     - ``u_fifo_ram_lo``, ``u_fifo_ram_hi`` (256x32)
   * - ``ring_node``
     - ring packets, registers, asynchronous write FIFO into ``clk``, status handshake
     - flops
   * - ``tap_ctrl``
     - IEEE 1149.1 TAP with BYPASS, IDCODE, SCAN_MODE, MBIST_CTRL, MBIST_STATUS
     - flops
   * - ``mbist``
     - March C- on all 13 macros through their BIST ports
     - flops
   * - wrappers
     - ``clk_gate``, ``clk_mux``, ``sync_2ff``, ``rst_sync``, ``sram_256x64``, ``sram_64x64``, ``sram_256x32``
     -

*****************
Clocks and resets
*****************

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period in the SDC
     - Contents
   * - ``clk``
     - 133 MHz
     - 7.518 ns
     - decode logic, the 13 macros, the memory BIST controller
   * - ``ring_clk``
     - 25 MHz
     - 40 ns
     - ring node, its registers, the write side of the ring FIFO
   * - ``tck``
     - 20 MHz
     - 50 ns
     - TAP and its data registers; every scanned flop in shift and capture

The three clocks are mutually asynchronous. Setup uncertainty is 0.225 ns and hold uncertainty 0.05 ns on every clock,
with 5% OCV derates early and late. Each domain has its own reset port (``rst_n``, ``ring_rst_n``, ``trst_n``),
asserted asynchronously and released through ``rst_sync``. Flops that drive macro pins or clock-gate enables take a
synchronous reset derived from the same port and synchronized on assertion too, so that a reset arriving near a clock
edge never moves a macro address or enable inside its setup window.

Crossings use ``sync_2ff`` for single bits, a held-data toggle handshake for status words, or the 16-entry
asynchronous FIFO with Gray pointers for ring writes into the core. The ring has no back-pressure and can deliver a
word every ring cycle, which a handshake cannot follow (one word per two to three ring cycles), so every write into the
core goes through the FIFO. Each side of a crossing also receives the other side's reset through a synchronizer and
ignores the crossing while it is asserted. A reset of either side clears both FIFO pointers asynchronously, and
transfers resume only after both sides have seen the clear, so a short reset of one side never replays old entries.

A reset of one domain alone has this outcome:

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n``
     - abandons the current slice, empties the bitstream buffer, the ring FIFO and the output FIFO, cancels a table load
       in progress (``tables_valid`` stays clear until a complete load) and clears the core copies of SLICE_CFG0 and
       SLICE_CFG1; ring registers and the init tables keep their contents
   * - ``ring_rst_n``
     - returns the ring registers to their reset values (``tables_valid`` clear), clears the core copies of SLICE_CFG0
       and SLICE_CFG1 with them and cancels a table load in progress; a slice in progress completes on the parameters
       it latched at its start
   * - ``trst_n``
     - puts the TAP into Test-Logic-Reset, which clears scan mode and bist mode and aborts a BIST run

No port accepts a transfer while the logic behind it is in reset: ``bs_ready`` and ``se_valid`` are low, and the ring
node forwards nothing.

*****
Modes
*****

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks timed
     - Held by case analysis
   * - ``func``
     - ``clk``, ``ring_clk``, ``tck``
     - ``scan_mode`` = 0, ``scan_en`` = 0, ``bist_mode`` = 0
   * - ``shift``
     - ``tck``
     - ``scan_mode`` = 1, ``scan_en`` = 1
   * - ``capture``
     - ``tck``
     - ``scan_mode`` = 1
   * - ``bist``
     - ``clk``, ``ring_clk``, ``tck``
     - ``scan_mode`` = 0, ``scan_en`` = 0, ``bist_mode`` = 1

``scan_mode`` and ``bist_mode`` are register outputs of the TAP. In scan mode the clock muxes in front of the ``clk``
and ``ring_clk`` trees select ``tck``, so every scanned flop shifts and captures on the test clock, and every reset
synchronizer passes its raw reset port. The tester therefore holds ``rst_n`` and ``ring_rst_n`` inactive during shift.
After scan or BIST the functional state and the macro contents are undefined: all three resets must be applied and the
four init tables reloaded. Entry to scan or BIST clears ``tables_valid``, and a slice start is refused while it is clear.
In ``capture`` the scan enable is left free and timed against its 25 ns budget to every scan enable pin and clock gate
test enable. Each mode is closed at the slow corner (``slow_1p08V_125C``) and the fast corner (``fast_1p32V_m40C``),
with the nominal extraction's capacitance raised by 12% at slow and lowered by 12% at fast and its resistance kept,
as sign-off extracts them. The kit's extraction rules hold one nominal model.

***********
Decode loop
***********

The engine resolves a bin pair each cycle. A pair command gives bin 0 (kind and context) and bin 1 for each value of
bin 0, so both candidate states of bin 1 are in registers when the cycle starts. In the loop, bin 0's subtract and
compare selects among LPS ranges that table logic computed ahead of the loop, and bin 1 repeats the step on the
renormalized range. Both updated states are written back to the working set, and a context used twice in a row is
forwarded. ``bin_seq`` chooses the next command at the end of the cycle from candidates prepared during it, one for each
outcome of the current pair that the binarization allows. An element boundary that needs an unprepared context gets a
bubble.

The loop's logic budget at the slow corner, with scan flops, follows from the period:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - period
     - 7.518
   * - setup uncertainty
     - -0.225
   * - setup of a scan flop (``sg13g2_sdfrbp_1``)
     - -0.34
   * - leaf skew allowance
     - -0.05
   * - left for clock-to-output and logic, derated by 1.05
     - 6.903 / 1.05 = 6.574
   * - clock-to-output of a scan flop
     - -0.36
   * - logic of the loop
     - 6.21

In the layout the loop spans the decode core. On release 1.2 its paths ran 33 to 53 cells deep between registers
0.4 to 1.2 mm apart, over 1.2 to 3.1 mm of wire, and without their wires the worst of them would have had 1.1 ns
more slack (runs/loop-1.rst). The budget above leaves out the clock: with the 5% derates on both clock paths less
their common part, and the skew, the loop's clock share is about 0.4 ns over its two legs, the same before and
after the leaf gates (runs/rel12.rst), and sign-off counts it in full.

Release 1.3 keeps the RTL and aims at 0.150 ns of setup slack at slow, 2% of the period. Its flow times the ECO on
an extraction that equals sign-off's (OpenROAD's, with the capacitance spread by 12% and the resistance kept), the
placer weights late nets more, and a last ECO round repairs setup towards the margin a few cells at a time. The best
layout reached +0.080 ns in that timing and at sign-off (r13-8, signoff-14, runs/rel13.rst); a region of its own for
the engine, the margin in every repair round and the place and route tool's repair on extracted routes did no
better. With the pins that the floorplan places from the netlist the same flow reads -0.19 ns, so the margin rests
on release 1.1's pin list. The loop's depth and its span over the decode core set the limit, so the goal stands as a
listed miss.

The same arithmetic bounds every macro read. The macros give data 5.15 to 5.46 ns after the clock at the slow corner
(Liberty of the 256x64 macro over its slew and load range), 5.73 ns with the late derate at the largest load. A read
register's setup of 0.34 ns and the uncertainty leave about 1.2 ns for the wire from the macro pin, so every macro read
lands in a read register placed along the macro's pin edge, and nothing else lies on that path.

*********************************
Context memory and initialization
*********************************

The 460 contexts are stored eight to a 64-bit word, 58 words over the two 64x64 banks by word parity. The working set
is fully associative with least-recently-used replacement. It is filled in three ways, in order of priority:

- a demand fetch of a word that the current command lacks;
- the three pair-start words (mb_skip_flag, mb_field_decoding_flag, mb_type), fetched at every pair start in parallel
  with the neighbor read, because the previous pair may have evicted them; an I slice without MBAFF has no flag to
  decode and fetches the intra prediction mode word instead;
- prefetch from ``bin_seq``: a single word for the next syntax group, or a burst of header or residual words.

An I macroblock's mb_type starts a burst of the header words 7 to 10 (mb_qp_delta, the intra prediction modes,
coded_block_pattern and the Intra16x16 coded_block_flag). The macroblock then names its first residual category: an
I_NxN macroblock at its prediction modes, so that the category's burst follows the header words, and other
macroblocks at intra_chroma_pred_mode or mb_qp_delta. The first coded block of each phase names the category of the
next phase. A category burst walks its coded_block_flag, significance, last and level words (frame or field), one
fetch a cycle, while the syntax before it decodes. Two neighbouring categories take at most 14 words, so a burst
replaces only words of other categories and headers. A hint word that is already held moves to the front of the LRU
order, so that the rest of its burst does not replace it before its first use.

On 4:2:0 intra residual data a macroblock touches more words than 16 entries hold (an I_NxN 4x4 macroblock with
chroma about 23), so most of its words are fetched again in every macroblock, and the rate rests on the bursts
running ahead of the bank's read latency.

``CTX_WS_WORDS`` was set from the scheduling model (the smallest size that reaches 1.5 bins a cycle with margin),
then among the sizes that reach the rate, to the one whose cell count comes nearest 31,000. It is 16: 32 words would
add about 18,500 cells and take the fixed outline past its utilization (run ws32-1).

Each of the four init tables (I slices and ``cabac_init_idc`` 0 to 2) holds 460 pairs of m and n as signed 8-bit
values, two pairs to a 32-bit word, 230 words. Each table is striped word by word over the four 256x32 macros, so one
read of all four gives eight contexts. Initialization takes 58 reads plus the pipeline, well under the limit of 240
cycles from the slice-start command in the core to the first bin.

******************************
Neighbors and macroblock pairs
******************************

Each macroblock leaves a record of at most 128 bits in the above-pair store for the pair row below it. The four banks
hold the top and bottom macroblocks of the previous pair row (low and high 64-bit halves), all read at the pair column.
The left pair, the current pair and the above pair are held in flops, so the MBAFF remap of the standard's neighbor
table is a mux on registers. The above pair of the next pair is read while the current one decodes. From the start of
a pair to its first bin takes at most six cycles: read issue, read register, field inference and remap, increment and
command, state select, first bin. An assertion in ``bin_seq`` holds every pair to it, and the largest latency of a
slice is readable in ``PAIR_START_MAX``.

******
Output
******

``se_fifo`` holds 256 words in two 256x32 macros used as one 64-bit array. Reads and writes take turns on the single
port, so the macros carry at most 0.5 words a cycle. While the FIFO is empty a word passes from the write skid straight
to the output skid, so the macros hold only backlog and a ready consumer sees up to one word a cycle. The record format
costs at most one word per coefficient level, and the intra prediction modes of a macroblock share one word. A dense
4x4 block of levels of 1 (16 levels in about 62 bins) needs 0.52 words a cycle at two bins a cycle, so at full rate the
consumer must take about one word every two cycles for the bypass to carry the load.

***************************
Clock gating and idle power
***************************

The idle limit (standard-cell power with the input empty at most 15% of full-load power) is met by gating near the
root. The ``clk`` pin enters at the centre of the south edge, and one root gate per region sits there, each driving its
own tree: bitstream buffer, decode core, neighbor store, context banks, init tables, output FIFO and BIST. A small
always-on group (the input skid register, the gate enables and the crossings) stays on the ungated tree. Gates open on
registered enables when input arrives or work is pending, and close when their region is idle. When the bit window
cannot supply the next pair, the decode, neighbor and context regions close too, and reopen when words arrive. The BIST
controller forces the memory gates open in ``bist`` mode. Every region gate's enable includes the synchronous reset,
so every region is clocked while a reset acts.

Leaf gates
==========

Inside the regions, 51 leaf gates are written in the RTL (release 1.2) on about 3,790 register bits whose clock
would otherwise pulse in nearly every cycle of the decode workload while they hold their value: the syntax
sequencer's record queue, motion vector and reference lists and counters, the output FIFO's write word, backlog data
and output skid, the bit buffer's input skid and backlog data, the neighbor store's pair records, the working set's
tags and the states of each of its 16 entries, the BIST controller's sequencer while no run is active, and the ring
node's held slice report. Each is a ``clk_gate`` wrapper around ``sg13g2_slgcp_1``, a latch-based gate whose enable
is sampled while the clock is low.

- The enable is the condition under which any bit of the group can change in that cycle. Where that condition comes
  late in the cycle, the gate opens on an earlier and wider one and the exact load condition stays at the registers.
  Its setup to the gate's clock is timed as a clock gating check in every mode.
- No enable reads the engine's bin result. The engine and the element sequencer's state and lookahead registers
  are not gated. The working set's entry states are, and since each takes bin 0's or bin 1's updated state, they
  end loop paths behind their own gates, timed with the gate in the capture clock.
- Every module with leaf gates takes ``test_enable``, which the top ties to ``scan_en``, as the region gates do. In
  ``shift`` every gate is open, and in ``capture`` each gate follows its functional enable from the state that the
  chains loaded.
- In ``bist`` the leaf gates follow their functional enables while the decode side is held as in reset. The BIST
  controller's sequencer gate opens on its synchronous reset and on a start, and stays open until the sequencer is
  idle again, so an abort by a reset or by the TAP passes through the same drain and disable cycles as the end of
  a run.
- Reset does not pass through a gate. The gated registers take the asynchronous reset at their own pins, so a reset
  clears them whatever their gate does, and a register cleared by a synchronous reset has that reset in its gate's
  enable.

The scan chains are ordered by placement and take a lockup latch where two neighbors in a chain hang on different
trees (a clock port, a clock mux or a clock gate), since each gate's output starts a tree of its own. With the leaf gates the chains hold 112 lockup latches
(39 before), and the insertion on ``clk`` at slow rose by about 0.3 ns, to 2.09 to 2.64 ns (release 1.2's layout).
The idle ratio fell from 9.1% (power-10) to 8.5% (power-13), because the slice report and the BIST sequencer, which
run while the decode side idles, are gated too.

****
Test
****

The design is full scan with muxed scan flops on 16 chains, ordered by placement and balanced to within 2% in length.
A chain that passes from the ``clk`` tree to the ``ring_clk`` tree or to the ``tck`` flops does so through a lockup
latch (``sg13g2_dllrq_1``). The TAP state machine, its instruction register, the ``scan_mode`` and ``bist_mode``
registers and the ``trst_n`` synchronizer stay off the chains, because they hold the test mode while the chains shift.
Every other flop, reset synchronizers included, is on a chain, and no chain ends on a synchronizer's first stage. Clock
gates take ``scan_en`` on their test enable.

The memory BIST runs March C- (ten operations a word) on all 13 macros at once at 133 MHz, with a solid and a
checkerboard background. The 256-word macros need 2 x 10 x 256 = 5,120 operations plus the mode changes, so a full run
takes about 5,200 cycles, well under the limit of 20,000. ``bist_mode`` is synchronized into ``clk``, where it holds the
decode side as a reset does, and ``mbist`` changes ``A_BIST_EN`` only with a cycle of ``A_MEN`` and ``A_BIST_MEN`` low
before and after, as the SRAM datasheet requires.

*********
Floorplan
*********

The die is a 1.5:1 rectangle at 53% utilization (cells, taps and macros over the core area), fixed from the first full
layout at RTL freeze. The first estimate follows from the macro area and the planned cell count:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - five 256x64 macros (784.48 x 118.78)
     - 465,903
   * - two 64x64 macros (784.48 x 64.36)
     - 100,978
   * - six 256x32 macros (416.64 x 118.78)
     - 296,931
   * - standard cells (estimate for 31,000 cells with scan)
     - 600,000
   * - total
     - 1,463,812
   * - core at 53%
     - 2,761,909

A 1.5:1 core of that area is about 2,035 by 1,357 um, and the first layouts used 2,070 by 1,380 um. The first full
synthesis gave about 70,000 cells, and the decode loop's registered-state structure took the design to 84,093 cells
and 1.407 mm2 of placed standard cells (run place-loop3-3); the element-side lookahead brought it to 82,437 cells
(run place-loop4-2), which the outline below still holds at 52%. At 53% with the same macros the core is then 4.284 mm2,
so the outline is now derived from that placed area in the flow settings: a core of 2,535.36 by 1,689.66 um in a die
of 2,602.56 by 1,735.02 um, which placed at 52.5% (run cluster-9). The floorplan section below gives the derivation.
The first full layouts kept this outline at 52% to 53% utilization after the clock tree, repairs and fill (runs
full-1 and final-3), so it is fixed with the RTL freeze below: die 2,602.56 by 1,735.02 um (4.515 mm2), core 2,535.36 by
1,689.66 um (4.284 mm2). The sign-off configuration holds both areas as goals.

Macros sit on the core's edges with their pin edges facing the logic and 40 um halos. Where two rows stack, they
stand at least 120 um apart, which leaves 40 um of placement rows between the halos for the outer row's read registers
and for ``ctx_init``. The north band (two rows of 118.78 um, a 120 um channel and a 40 um inner halo) is then about
400 um deep, the south band (118.78 and 64.36 um rows, the channel and the halo) about 345 um, which leaves about 945 um
of height for the decode core in the present outline.

- North band: the top-macroblock banks in the outer row and the bottom-macroblock banks in the inner row, pins facing
  south, against the east edge. The bitstream buffer stands unturned at the west end of the outer row, pins facing
  south, with the ``bs_`` pins on the west edge below it.
- South band: the four init tables in the outer row and the two context banks in the inner row, pins facing north, with
  ``ctx_init`` in the channel between them. A gap at the centre of both rows carries the south pins, the clock root and
  gates, ``ring_node``, ``tap_ctrl`` and ``mbist``.
- East edge: the two FIFO macros turned to face west, with the ``se_`` pins beside them.
- Centre: the decode core. The decode loop (engine, working set, element sequencer, the syntax sequencer's state and
  the bit window) is placed in one region at its west end, beside the first context bank and below the bitstream
  buffer, and the rest of ``bin_seq`` and the neighbor path lie to the east.

A turned macro's Metal4 supply pins run horizontally, parallel to the Metal5 straps, so the turned FIFO macros get their
own grid of vertical TopMetal1 straps stacked down to Metal4. The bitstream buffer first stood turned on the west edge.
Its pins, 0.25 um apart on Metal2, left a spacing marker there that the router could not remove (run full-4), so it
now stands unturned.

**********
RTL freeze
**********

The RTL is frozen at commit 0551b20. The first full layouts called for four RTL changes, all made before it: the bin
count of a pair cut short by missing data (e9ff6a6), the clock request of ``bin_seq`` while a slice starves, for the
idle limit (98a9fc9), and two rewrites that the sign-off's RTL reader needs, a function without inout arguments
(2acbf21) and the MODES nibbles written under index compares (0551b20). From here on an RTL change needs a reason
from a sign-off report, a review finding or a failing test, and is recorded in runs/ with that reason.

The known setup miss on the routed layout is not closed by this RTL. Every failing path ends in the element
sequencer's context-state or level registers, and a restructure of ``seq_elem`` alone cannot close them because the
engine's bin 1 arrives 6.52 ns after the clock (run seqpath-1). It is carried as an open item of the layout.

**********************
Power grid and IR drop
**********************

Signals route on Metal1 to Metal5. The grid uses Metal1 rails, Metal5, TopMetal1 and TopMetal2, with Metal5 straps
crossing each macro's Metal4 supply pins. Each rail enters at six TopMetal2 taps, three on the north edge and three on
the south. The limit is a static drop of 2% at 1.25 times the heavier of two workloads, the intra residual decode and
the at-speed BIST of all macros. Static drop scales with current, so we hold it to 2% / 1.25 = 1.6% at that workload's
own power. From the datasheets the all-macro BIST run is the heavier (about 94 mW of macro power alone), so the sign-off
power run uses it, and a script of the project's own gives the power of the decode workload.

.. include:: sections/power.rst

************
Verification
************

The specification and a Python reference model come before the RTL. The model contains a CABAC encoder and decoder
that agree bit for bit, a random syntax generator for every element and picture structure, and a scheduling model of
the bin pairs that estimates the rate. The self-checking testbench reads model-generated cases from tests/cases and
compares every output word. It has at most twelve runs: the intra residual workload (which prints ``FIGURE
bins_per_cycle``), inter MBAFF, frame, field, I_PCM, back-pressure, each reset alone, ring access and table load, BIST
through the TAP, scan entry through the TAP, idle, and width extremes.

*************
Unit designs
*************

.. include:: sections/arith_engine.rst

.. include:: sections/ctx_store.rst

.. include:: sections/ctx_init.rst

.. include:: sections/bin_seq.rst

.. include:: sections/ctx_select.rst

.. include:: sections/bs_buffer.rst

.. include:: sections/se_fifo.rst

.. include:: sections/wrappers.rst

.. include:: sections/mbist.rst

.. include:: sections/floorplan.rst

.. include:: sections/physical.rst

.. include:: sections/testbench.rst

.. include:: sections/gate_checks.rst

.. include:: integration.rst
