Chip integration
================

``cabac_dec`` is delivered as one hard block in IHP SG13G2, placed and routed flat with its 13 SRAM macros. The die
is 2,602.56 by 1,735.02 um. Signals are routed on Metal1 to Metal5, and the block's own grid uses the Metal1 rails,
Metal5, TopMetal1 and TopMetal2, so the chip routes nothing over the block. The abstract blocks every layer from
Metal1 to TopMetal2 over the whole die.

Release 1.5 is the signed-off release, and the layout described here is its run r15-1. Release 1.5 is release 1.4's
RTL with the context prefetch of I_NxN macroblocks mended, laid out anew with release 1.4's flow settings and with
release 1.1's clock, outline, pins, macro places, grid, modes and constraints. Its sign-off is signoff-17, SIGNOFF
PASS with 29 checks, and every project check passes on its routed netlist. The gate-level simulations of r15-1 and
their delay runs at slow and at fast are those of run gates-17, its power figures come from run power-19, and its
views from handoff-13. The ports, registers and record formats are specified in the interface specification, which
governs wherever this note repeats it.

Changes from release 1.4
------------------------

- An I macroblock's mb_type starts a burst of the header context words, and an I_NxN macroblock names its first
  residual category at its prediction modes, so that 4:2:0 I_NxN 4x4 residual data decodes at 1.540 bins a cycle or
  more on the bench's slices, where release 1.4 read 1.450 to 1.472 (signoff-17). The worst of all the bench's intra
  slices is now 1.540 bins a cycle, against 1.529.
- A wait for slice data counts a cycle for each word of a header or category burst still being fetched, as it
  counts the words of a pair start (interface specification, SLICE_CYCLES).
- No port, pin, register or record format changes. The outline, macro places and supply taps are unchanged, and the
  pin and tap tables equal release 1.4's apart from their first lines.
- Everything inside the outline is a new layout: 82,187 cells at synthesis against 81,173, and 113,140 in the routed
  layout against 100,430. Insertion on ``clk`` at slow is 2.23 to 2.79 ns against 2.19 to 2.46 ns, and the skew over
  its seven trees 0.56 ns against 0.27 ns, most of it in the decode core's tree (the clock reports of r15-1 and
  r14-2). The chains hold 16 lengths of 486 and 487 flops with 110 lockup latches, against 117.
- Setup at slow in ``func`` and ``bist`` reads +0.017 ns where release 1.4 read +0.267 ns, and hold +0.120 ns where
  it read +0.119 ns (signoff-17, signoff-15). The timing models and written SDCs were made again (handoff-13).
- The decode workload draws 36.5 mW where release 1.4 drew 32.6 mW (power-19, power-18). The all-macro BIST run
  draws 88.6 mW against 88.1 mW, and the idle block 3.4 mW, 9.3% of the workload's cell power against 9.5%.

The pin, supply tap and scan chain tables below are generated from the layout by ``scripts/integration_tables.py``
(pins and taps from final.def, chains from the routed netlist final.v). Each generated file names the file and the
checksum it was made from. The tables of r15-1 were written from the release run's results with::

   python3 scripts/integration_tables.py --netlist build/release_1_5/results/final.v \
       --def build/release_1_5/results/final.def --run r15-1

The script fails when a pin is off the die edge, a chain cannot be traced, a chain inverts, or a chain changes
clock without a lockup latch. It was seen to fail on a copy of the final-6 netlist with the lockup latch of chain 1
bypassed, and on a DEF with one pin moved 5 um inside the die.

Pins
----

Signal pins are 0.2 by 0.72 um. The west and east pins are on Metal3, the south pins on Metal2, and the north edge
carries only supply taps. Positions are pin centres along the edge, measured from the die's lower left corner.
The ring and TAP pins share one stretch of the south edge and are interleaved, so the table gives each group's
extent only. The abstract gives the position of every bit.

.. include:: generated/pins.rst

Every input is captured in a flop next to its pin and every output comes straight from a flop. ``bs_ready`` and
``se_ready`` are registered through skid buffers. Scan outputs are gated by ``scan_mode`` and stay at 0 outside
scan mode.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Drives
     - Insertion at slow, min to max (r15-1)
     - Insertion at fast, min to max (r15-1)
   * - ``clk``
     - 133 MHz
     - 7.518 ns
     - decode logic, the 13 macros, the memory BIST
     - 2.230 to 2.793 ns, mean 2.370 ns
     - 0.955 to 1.169 ns, mean 1.013 ns
   * - ``ring_clk``
     - 25 MHz
     - 40 ns
     - ring node, its registers, the write side of the ring FIFO
     - 1.149 to 1.172 ns, mean 1.161 ns
     - 0.494 to 0.508 ns, mean 0.502 ns
   * - ``tck``
     - 20 MHz
     - 50 ns
     - TAP and its data registers, and every scanned flop in shift and capture
     - 2.601 to 2.632 ns, mean 2.613 ns
     - 1.099 to 1.123 ns, mean 1.114 ns

The three clocks are mutually asynchronous, and the block needs no phase relation between them. Every crossing
inside the block passes a synchronizer, a held-data toggle handshake or the Gray-pointer ring FIFO. ``clk`` must run
more than four times as fast as ``ring_clk`` (5.3 times at the specified clocks), because the core side of the ring
FIFO clears within four ``clk`` cycles of the ring side closing, and the ring side looks for that clear one
``ring_clk`` cycle after it closes. Setup uncertainty is 0.225 ns and hold uncertainty 0.05 ns on every clock, with 5%
derates.

In scan mode two clock muxes at the root put ``tck`` on the ``clk`` and ``ring_clk`` trees, so ``tck`` is then
the only clock and ``clk`` and ``ring_clk`` may run or stop. The ``clk`` pin enters at the centre of the south edge,
below the clock mux and the six region gates. Insertion is the late arrival from the clock pin to the registers and
macro clock pins in the flow's clock report of r15-1 (final_clock_tree.rpt). The port budgets below count from
the mean arrival at the block's registers, so a chip register on one of these interfaces should see its clock about
that much later than the block's clock pin.

Resets
------

Each clock domain has its own active-low reset port. It is asserted asynchronously and released through a two-flop
synchronizer on its own clock, and a reset of one domain leaves the other two running. Each port is timed to its
synchronizer within 7.5 ns and has no hold check.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - A reset of this domain alone
   * - ``rst_n``
     - ``clk``
     - Abandons the current slice without a SLICE_END record, empties the bitstream buffer and the output FIFO, drops
       ring writes not yet taken by the core, cancels a table load in progress (load_cancelled) and clears the core
       copies of SLICE_CFG0 and SLICE_CFG1. A BIST run stops and its result is cleared. The init tables keep their
       contents, and the ring node keeps forwarding and answering reads. ``bs_ready`` and ``se_valid`` are low while
       it is asserted.
   * - ``ring_rst_n``
     - ``ring_clk``
     - ``ring_out_valid`` and ``ring_irq`` fall at once and every ring register returns to its reset value, so
       STATUS reads 0, and the core copies of SLICE_CFG0 and SLICE_CFG1 are cleared with them. Words sampled during
       the reset and at the first two ``ring_clk`` edges after it are neither executed nor forwarded. A table load in
       progress is cancelled in the core. A slice in progress completes on its latched parameters, and its end is not
       reported.
   * - ``trst_n``
     - ``tck``
     - Puts the TAP into Test-Logic-Reset, which clears scan mode and BIST mode and aborts a BIST run. It has no
       effect on the decode side or the ring.

No port accepts a transfer while the logic behind it is in reset. In scan mode each reset synchronizer passes its
raw port, so the tester holds ``rst_n`` and ``ring_rst_n`` high during shift and may pulse them in capture.

Port budgets
------------

A budget is the part of the clock period that the chip may use outside the block, given as the block's input or
output delay against the named clock. Minimum delays are 0 ns in every mode. The block was timed with every input
driven by ``sg13g2_buf_4`` and every output loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` and ``bist``
     - ``shift``
     - ``capture``
   * - ``bs_data[63:0]``, ``bs_last``, ``bs_valid`` in, ``bs_ready`` out
     - 3.0 ns on ``clk``
     - 25 ns on ``tck``
     - 25 ns on ``tck``
   * - ``se_data[63:0]``, ``se_last``, ``se_valid`` out, ``se_ready`` in
     - 3.4 ns on ``clk``
     - 25 ns on ``tck``
     - 25 ns on ``tck``
   * - ``ring_in_*`` in, ``ring_out_*`` and ``ring_irq`` out
     - 20 ns on ``ring_clk``
     - 25 ns on ``tck``
     - 25 ns on ``tck``
   * - ``tms``, ``tdi`` in
     - 25 ns on ``tck``
     - 25 ns on ``tck``
     - 25 ns on ``tck``
   * - ``tdo`` out
     - 25 ns on the falling edge of ``tck``
     - 25 ns on the falling edge of ``tck``
     - 25 ns on the falling edge of ``tck``
   * - ``scan_en`` in
     - held at 0
     - held at 1
     - 25 ns on ``tck``, to every scan enable pin
   * - ``scan_in[15:0]`` in, ``scan_out[15:0]`` out
     - ``scan_in`` held at 0, ``scan_out`` constant
     - 25 ns on ``tck``
     - 25 ns on ``tck``
   * - ``rst_n``, ``ring_rst_n``, ``trst_n`` in
     - asynchronous, 7.5 ns to the synchronizer
     - 25 ns on ``tck``
     - 25 ns on ``tck``

``tdo`` changes on the falling edge of ``tck`` as IEEE 1149.1 requires, so its budget counts from that edge and the
tester samples it on the following rising edge.

Scan chains
-----------

The block is full scan with muxed scan flops on 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. The chains are
ordered by placement and cut into equal lengths. In r15-1 they hold 7,791 flops, 486 or 487 to a chain (a spread
of 0.21%), with 110 lockup latches, and no chain inverts. The TAP state machine, its instruction registers, the
``scan_mode`` and ``bist_mode`` registers, the falling-edge ``tdo`` flop and the ``trst_n`` synchronizer are not on
the chains, because they hold the test mode while the chains shift.

The table is traced from the routed netlist of r15-1. Each chain is walked back from ``scan_out[k]`` to
``scan_in[k]``, and the clock of every flop is traced back from its clock pin to the region clock gate, clock mux or
port that roots its tree. The tree names are those of the clock report:

- ``clk_root``, the ungated ``clk`` trunk after the clock mux (``mbist``, crossings, input skid register),
- ``core``, ``nbr``, ``ctx``, ``init``, ``bsbuf`` and ``fifo``, the trees of the six region gates,
- ``ring_root``, the ``ring_clk`` tree after its clock mux,
- ``tck``, the TAP's data registers on the test clock itself.

The first flop is next to ``scan_in``, so the first bit shifted in ends in the last flop. The last column of the
first table lists the trees in shift order with the number of consecutive flops on each. The second table gives
every lockup latch with its position (the number of flops between it and ``scan_in``), the flops on either side and
their clocks, with the leaf gate where there is one.

.. include:: generated/scan_chains.rst

A lockup latch (``sg13g2_dllrq_1``) stands wherever a chain passes from one clock tree, or from one branch of a leaf
gate that synthesis added, to another. It is clocked by the flop before it and is transparent while that clock is
low, so it adds no shift cycle. The script checks that every such change has a latch and that no latch stands
elsewhere. Chain 0 holds 55 of the 110 latches because it passes the leaf-gated registers of ``ctx_init``, the
working set's per-entry gates in ``ctx_store`` and the gated sequencer of ``mbist``. The complete order, flop by
flop, is written by ``scripts/chain_report.py`` from the same netlist.

In gates-17 the scan shift simulation of r15-1's final.v passed on all 16 chains. Each chain shifted all zeros,
all ones and ``0011`` for one chain length each, 1,948 shift cycles in all, with no mismatch or unknown bit, and
``scan_mode`` stayed at 1 on every shift cycle. With the routed delays at slow and at fast it passed as well.

TAP sequences
-------------

The TAP follows IEEE 1149.1 without a boundary scan register. The instruction register is 4 bits wide and captures
``0001``, and Test-Logic-Reset selects IDCODE (``0x1CABA001``). Every register is shifted least significant bit first,
and bit 0 is the first to appear on ``tdo``. TMS and TDI are given per rising edge of ``tck`` in shift order.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``0x1``
     - IDCODE
     - 32 bits
   * - ``0x2``
     - SCAN_MODE
     - 1 bit, ``scan_mode``
   * - ``0x3``
     - MBIST_CTRL
     - 17 bits: 0 ``bist_mode``, 1 start (captures busy), 2 solid background, 3 checkerboard background, 16:4
       macro select mask
   * - ``0x4``
     - MBIST_STATUS
     - 131 bits: 0 done, 13:1 done of macro i in bit 1 + i, 26:14 fail of macro i in bit 14 + i, 130:27 first
       failing address of macro i in bits 27 + 8i to 34 + 8i
   * - any other
     - BYPASS
     - 1 bit

Every sequence starts and ends in Run-Test/Idle. Loading an instruction takes TMS ``1 1 0 0``, then ``0 0 0 1``
with the four instruction bits on TDI, then ``1 0`` (10 cycles). Scanning a data register of n bits takes TMS
``1 0 0``, then n - 1 zeros and a one with the n bits on TDI, then ``1 0`` (n + 5 cycles). TDI is free outside the
shift cycles.

Scan mode
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - TMS
     - TDI (shift cycles)
     - ``tck`` cycles
   * - reset the TAP (or pulse ``trst_n``)
     - ``1 1 1 1 1 0``
     -
     - 6
   * - load SCAN_MODE (``0x2``)
     - ``1 1 0 0 0 0 0 1 1 0``
     - ``0 1 0 0``
     - 10
   * - write ``scan_mode`` = 1
     - ``1 0 0 1 1 0``
     - ``1``
     - 6
   * - shift and capture
     - 0 throughout
     -
     - 487 per load
   * - leave by Test-Logic-Reset
     - ``1 1 1 1 1 0``
     -
     - 6
   * - or leave by writing ``scan_mode`` = 0
     - load ``0x2``, then ``1 0 0 1 1 0``
     - ``0 1 0 0``, then ``0``
     - 16

``scan_mode`` rises on the rising edge that leaves Update-DR, the last of the 22 cycles of entry, and from then on the
``clk`` and ``ring_clk`` trees run on ``tck``. With TMS at 0 the TAP stays in Run-Test/Idle while ``scan_en`` and the
chains are driven: ``scan_en`` at 1 to shift, at 0 for the capture pulse, ``tck`` at up to 20 MHz, and ``trst_n``,
``rst_n`` and ``ring_rst_n`` high during shift. The longest chain needs 487 shift cycles per load.

Leaving scan mode leaves every flop and macro with test data, so all three resets must then be applied and the four
init tables reloaded. SLICE_START is refused until the load completes. The gates-17 shift simulation entered scan mode
as above and did not leave it. Leaving both ways, with the resets and a reload after, is part of the testbench's scan
run, which passed in sign-off's gate-level runs of the bench on the r15-1 netlist (signoff-17).

Memory BIST
~~~~~~~~~~~

A full run tests all 13 macros on both backgrounds with ``clk`` running at 133 MHz and ``rst_n`` high. This is the
sequence that ``scripts/gate_bist.py`` drives on the routed netlist.

.. list-table::
   :header-rows: 1

   * - Step
     - TMS
     - TDI (shift cycles)
     - ``tck`` cycles
   * - reset the TAP
     - ``1 1 1 1 1 0``
     -
     - 6
   * - load MBIST_CTRL (``0x3``)
     - ``1 1 0 0 0 0 0 1 1 0``
     - ``1 1 0 0``
     - 10
   * - write ``0x1FFFD``: ``bist_mode``, both backgrounds, all macros, no start
     - ``1 0 0``, 16 zeros and a one, ``1 0``
     - ``1 0 1 1``, then thirteen ones
     - 22
   * - write ``0x1FFFF``: the same with start (captures ``0x1FFFD``)
     - as above
     - seventeen ones
     - 22
   * - wait in Run-Test/Idle
     - 0 throughout
     -
     - at least 1,000
   * - load MBIST_STATUS (``0x4``)
     - ``1 1 0 0 0 0 0 1 1 0``
     - ``0 0 1 0``
     - 10
   * - read 131 bits
     - ``1 0 0``, 130 zeros and a one, ``1 0``
     - any
     - 136
   * - leave: load MBIST_CTRL and write ``0x00000``, or reset the TAP
     - as above
     - ``1 1 0 0``, then seventeen zeros
     - 32 or 6

The decode side is held as in reset from a few ``clk`` cycles after ``bist_mode`` rises. Instead of the fixed wait
the tester can poll, writing ``0x1FFFD`` into MBIST_CTRL until the captured value is ``0x1FFFD`` (busy clear) rather
than ``0x1FFFF``. A clean run reads MBIST_STATUS as ``0x3FFF``: bit 0 and bits 13:1 at 1, bits 130:14 at 0. A failing
macro i sets bit 14 + i and its first failing word address. After leaving BIST mode, all three resets must be applied
and the init tables reloaded, since the macros hold test patterns.

.. list-table:: Full run on the routed netlist of r15-1, without delays and with the routed delays at slow and at fast (gates-17)
   :header-rows: 1

   * - Figure
     - Value
   * - start toggle to acknowledge
     - 5,137 ``clk`` cycles (38.6 us, 773 ``tck`` cycles), limit 20,000; 5,137 at slow and at fast with the
       routed delays
   * - ``A_BIST_EN`` high
     - 5,125 ``clk`` cycles, without delays and at slow and at fast
   * - busy seen clear
     - after 12 polls of 72 ``tck`` cycles, 5,745 ``clk`` cycles after the start update, without delays and at slow
       and at fast
   * - done and fail bits
     - done and no failure on all 13 macros
   * - enable rule on the 13 macros
     - no breach

The bench polled every 50 idle cycles, so busy was seen clear up to one poll after the acknowledge. The 1,000-cycle
wait leaves about 227 ``tck`` cycles over the measured run. The whole sequence with the fixed wait takes 1,238
``tck`` cycles (61.9 us). A run on one background or on some macros only is set through bits 3:2 and 16:4 of
MBIST_CTRL and was not simulated on the routed netlist.

Power
-----

The block has one supply and one ground net, ``VDD`` and ``VSS``, at 1.2 V nominal. Each enters at six 8 by 8 um
taps on TopMetal2, three on the south edge and three on the north edge, on the lowest and highest TopMetal2 straps
of its net. The chip's grid must reach all twelve.

.. include:: generated/supply_taps.rst

The current per rail is the block's power at the typical corner (1.2 V, 25 C) over 1.2 V, since ``VDD`` and
``VSS`` carry the same current. The power figures are those of run power-19 on the r15-1 netlist with its own
extraction. The share per tap assumes the six taps of a rail share evenly, which the grid does not enforce.

.. list-table::
   :header-rows: 1

   * - Load (power-19)
     - Power
     - Current per rail
     - At 1.25 times
     - Per tap at 1.25 times
   * - intra residual workload
     - 36.5 mW
     - 30.4 mA
     - 38.0 mA
     - 6.3 mA
   * - at-speed BIST of all 13 macros (61.4 mW in the macros)
     - 88.6 mW
     - 73.9 mA
     - 92.3 mA
     - 15.4 mA
   * - idle between slices
     - 3.4 mW
     - 2.8 mA
     -
     -

The BIST run is the heavier load. Idle standard-cell power is 9.3% of the workload's. Sign-off judges the static drop
at its own power figure of the BIST window, 96.9 mW (80.7 mA) in signoff-17. It annotates the same window of the
BIST run as power-19, on the same typical extraction, yet reads 8.2 mW more, most of it in what it counts as
sequential power (19.2 against 10.9 mW). That difference was not analysed.

The static drop within the block is sign-off's analysis from the taps to the cell pins at 96.9 mW (signoff-17).
Since the drop scales with the current, it is scaled by 1.25 for the limit. The rest of the 2% (24 mV) allowed from
the chip's supply to the cells is left for the chip's grid up to the taps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Average drop
     - Worst drop at 1.25 times
     - Left for the chip's grid
   * - ``VDD``
     - 3.77 mV, 0.31%
     - 2.18 mV
     - 4.7 mV, 0.39%
     - 19.3 mV, 1.61%
   * - ``VSS``
     - 2.91 mV, 0.24%
     - 2.23 mV
     - 3.6 mV, 0.30%
     - 20.4 mV, 1.70%

The block's own sign-off limit is 1.6% at the load itself (2% at 1.25 times), so a later layout may take more of the
2%, and the chip's share must be read again from that layout's sign-off.

Views
-----

``make gds-1.5`` streams the layout, and ``make handoff-1.5`` writes every hand-off view from the final database
into build/release_1_5/handoff and reads each one back in a session of its own. It fails if a view or a read-back
fails. It also holds the read-back timing to the sign-off report of the same layout in build/signoff/release_1_5,
so it runs after ``make signoff``. ``make gds-1.4`` and ``make handoff-1.4`` do the same for r14-2, ``make gds-1.3``
and ``make handoff-1.3`` for r13-8, ``make gds-1.2`` and ``make handoff-1.2`` for rel12-6, and ``make handoff`` and
``make fix-handoff`` write the views of releases 1.0 and 1.1 without that comparison.

==================  =========================================  ==================================================
View                File                                       Contents
==================  =========================================  ==================================================
Layout              cabac_dec.gds                              the merged GDS that sign-off's DRC and LVS judge
Abstract            cabac_dec.lef                              size, 245 signal pins with their layers and edges,
                                                               VDD and VSS with three north and three south
                                                               TopMetal2 taps each, every layer from Metal1 to
                                                               TopMetal2 obstructed over the block
LVS netlist         cabac_dec.v                                with supply connections, fill cells left out
Parasitics          cabac_dec_slow.spef, _typical, _fast       typical is OpenROAD's extraction of the final DEF,
                                                               equal to sign-off's, and slow and fast scale its
                                                               capacitance by 1.12 and 0.88 and keep its
                                                               resistance
Timing models       cabac_dec_slow.lib and eleven more, one    setup and hold at the inputs and clock to output
                    per mode and corner (below)                at the outputs against each clock of the mode,
                                                               and the port capacitances
Constraints         func.sdc, shift.sdc, capture.sdc,          each mode's constraints resolved on the final
                    bist.sdc                                   database and written back, sourcing no file
Scan chain order    scan_chains.txt                            the chains of this build, flop by flop
==================  =========================================  ==================================================

Each timing model is written in a session with only its own corner loaded, since with several corners the fast
model takes the slow clock-to-output delays. It is written from its mode's written SDC without the driving cells,
so it keeps the mode's clocks, budgets and case analysis, and a port that the mode holds has no arc. The models
include the clock tree's insertion delay, so an input's hold time at ``clk`` is about 1.45 ns at slow (handoff-13).
The chip's clock must reach the block's input drivers about as late as the block's own registers.

.. list-table::
   :header-rows: 1

   * - Mode
     - Models
     - Clocks with arcs
     - Scan ports
   * - ``func``
     - cabac_dec_slow.lib, _typical, _fast
     - ``clk``, ``ring_clk``, ``tck``
     - no arcs
   * - ``shift``
     - cabac_dec_shift_slow.lib, _typical, _fast
     - ``tck``
     - setup and hold of ``scan_in`` to ``tck``, ``tck`` to ``scan_out``; ``scan_en`` is held at 1 and has no arc
   * - ``capture``
     - cabac_dec_capture_slow.lib, _typical, _fast
     - ``tck``
     - as in shift, and setup and hold of ``scan_en`` to ``tck``
   * - ``bist``
     - cabac_dec_bist_slow.lib, _typical, _fast
     - ``clk``, ``ring_clk``, ``tck``
     - no arcs

In shift and capture every other signal port is timed against ``tck`` as well, as the port budgets give. At slow,
with the smallest input slew and output load of the tables, ``scan_in[0]`` needs -1.26 to -1.25 ns of setup and 1.61
to 1.65 ns of hold at ``tck``, ``scan_en`` needs 2.06 to 2.39 ns of setup and 0.57 to 0.70 ns of hold, and
``scan_out[0]`` follows ``tck`` by 3.99 to 4.16 ns (handoff-13).
``bist_mode`` changes no path between a port and the register behind it, so the bist models carry the same arcs and
values as the functional ones and differ only in the library name. They are delivered so that chip-level BIST
timing can load one model per mode.

The read-back checks every timed port of a model for its arcs against the mode's clock, and fails on an arc at a
port that the mode holds. The functional model read as a shift model fails on the missing ``tck`` arcs, and the
capture model read as a shift model fails on the arc at ``scan_en``.

The written SDCs name registers and reference clock pins of this netlist, so they apply to the netlist with its
SPEF, not to the model. Each mode's SDC is read back at each corner in OpenROAD, on the hand-off netlist with that
corner's SPEF, and the hand-off fails if a worst setup or hold slack differs from sign-off's by more than 5 ps or is
negative. On r15-1 the read-back gives sign-off's worst setup and hold within 1.3 ps (handoff-13):

- setup +0.017 ns in ``func`` and ``bist`` and +16.07 ns in ``shift`` and ``capture`` at slow,
- hold +0.120 ns in every mode at fast, and +0.364 ns at slow.

The only differences are in setup: up to 1.3 ps at typical in every mode, and up to 1.0 ps in ``shift`` and
``capture`` at slow and fast, where sign-off picks the reference register of ``tck`` for the port budgets anew at
each corner while one written SDC serves a mode at all three corners. The reason for the typical differences was not
looked into. The views of the earlier releases and their read-back are in the run records handoff-5 to
handoff-12.
