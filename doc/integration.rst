Chip integration
================

``cabac_dec`` is delivered as one hard block in IHP SG13G2, placed and routed flat with its 13 SRAM macros. The die
is 2,602.56 by 1,735.02 um. Signals are routed on Metal1 to Metal5, and the block's power grid uses the Metal1 rails,
Metal5, TopMetal1 and TopMetal2, so the chip routes nothing over the block. The abstract blocks every layer from
Metal1 to TopMetal2 over the whole die.

The ports, registers and record formats are specified in the interface specification, which governs wherever this
note repeats it.

Pins
----

Signal pins are 0.2 um wide and 0.72 um deep. Pins on the west and east edges are on Metal3, pins on the south edge on
Metal2. The north edge carries only supply taps. Positions are along the edge, from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Span (um)
     - Clock
   * - Bitstream in
     - ``bs_data[63:0]``, ``bs_last``, ``bs_valid`` in, ``bs_ready`` out
     - west
     - y 625.38 to 973.98
     - ``clk``
   * - Syntax out
     - ``se_data[63:0]``, ``se_last``, ``se_valid`` out, ``se_ready`` in
     - east
     - y 833.28 to 1,097.88
     - ``clk``
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - south
     - x 1,307.04 and 1,309.44
     -
   * - Scan
     - ``scan_in[15:0]``, ``scan_en``, ``scan_out[15:0]``
     - south
     - x 887.04 to 1,367.04
     - ``tck``
   * - TAP
     - ``trst_n``, ``tms``, ``tdo``, ``tdi``, ``tck``
     - south
     - x 1,535.04 to 1,544.64
     - ``tck``
   * - Ring
     - ``ring_rst_n``, ``ring_out_*``, ``ring_irq``, ``ring_in_*``, ``ring_clk``
     - south
     - x 1,547.04 to 1,715.04
     - ``ring_clk``

Every input is captured in a flop next to its pin, and every output comes straight from a flop. The input and output
budgets, the port drive and the load are those of the constraints (below). ``tdo`` changes on the falling edge of
``tck``, and its budget counts from that edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Reset
     - A reset of this domain alone
   * - ``clk``
     - 133 MHz
     - ``rst_n``
     - abandons the slice, empties the bitstream buffer, the ring FIFO and the output FIFO, cancels a table load
   * - ``ring_clk``
     - 25 MHz
     - ``ring_rst_n``
     - returns the ring registers to their reset values and cancels a table load
   * - ``tck``
     - 20 MHz
     - ``trst_n``
     - puts the TAP into Test-Logic-Reset, which clears scan and BIST mode and aborts a BIST run

The three clocks are mutually asynchronous, and the block needs no phase relation between them. Each reset is active
low, asserted asynchronously and released inside the block through its own two-flop synchronizer. While a domain is in
reset its ports accept nothing: ``bs_ready`` and ``se_valid`` are low, and the ring node forwards nothing.

The core clock enters at the centre of the south edge, where the clock mux and the region clock gates stand in one row
above the pin. The chip must bring ``clk`` to that pin with the slew of a ``sg13g2_buf_4`` or better, which is how the
block's port paths were timed.

Supply
------

The block has one supply net and one ground net, ``VDD`` and ``VSS``, at 1.2 V nominal. Each enters at six 8 by 8 um
taps on TopMetal2, three on the south edge and three on the north edge, which the chip's grid must reach. The table
gives the tap centres.

.. list-table::
   :header-rows: 1

   * - Net
     - x (um)
     - y, south (um)
     - y, north (um)
   * - ``VDD``
     - 433.76, 1,301.28, 2,168.8
     - 60.18
     - 1,680.18
   * - ``VSS``
     - 433.76, 1,301.28, 2,168.8
     - 30.18
     - 1,710.18

The block is held to a static drop of 2% of the supply from its taps to the cells, at 1.25 times the heavier of the
intra residual workload and the all-macro BIST run. The drop in the chip's grid up to the taps adds to it, so the
chip's own limit must leave room for these 2%. The block's drop has not been measured yet.

Views
-----

``make handoff`` writes the views from the final database into ``$(BUILD)/handoff`` (build/flow/handoff by default),
and ``make gds`` streams the layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - layout
     - build/flow/results/final.gds
     - ``make gds``, scripts/merge_gds.py
   * - abstract
     - cabac_dec.lef
     - flow/handoff.tcl, ``write_abstract_lef -bloat_occupied_layers``
   * - LVS netlist
     - cabac_dec.v
     - flow/handoff.tcl, ``write_verilog -include_pwr_gnd``
   * - parasitics
     - cabac_dec_slow.spef, cabac_dec_fast.spef
     - flow/handoff.tcl, then scripts/scale_spef.py
   * - timing models
     - cabac_dec_slow.lib, cabac_dec_fast.lib
     - flow/timing_model.tcl, one layout session per corner
   * - constraints
     - func.sdc, shift.sdc, capture.sdc, bist.sdc
     - copies of constraints/
   * - scan chain order
     - scan_chains.txt
     - scripts/chain_report.py

Notes on the views:

- The LVS netlist has the supply connections of every cell and macro. Fill cells hold no devices and are left out.
  Decap cells and antenna diodes hold devices that the layout extraction finds, so they are kept.
- The kit's extraction rules hold one nominal model, and the layout tool cannot scale an extraction. The nominal
  SPEF is therefore scaled by 1.11 for the slow corner (maximum RC) and by 0.89 for the fast corner (minimum RC),
  the same spread that the flow's layer values take for the two corners.
- Each timing model is written in a session with that corner's libraries alone, because with both loaded the fast
  model would take the slow clock-to-output delays. It is written in the functional mode, with the clock tree's
  delay inside its arcs, from the functional constraints without ``set_driving_cell``, since a driving cell would
  be counted into every arc.
- In the functional mode ``scan_en`` and ``scan_in`` are held at 0 and ``scan_out`` is constant, so the models have
  no arcs on the scan ports. Those ports are timed by shift.sdc.
- The models leave out the bounds on crossings between the block's clocks, because those exceptions name a clock with
  ``-to``. This can only make the models tighter.
- The constraints source the sign-off's clock arrival procedures (/opt/signoff/sdc.tcl), which count each port
  budget from the mean clock arrival at the block's registers. Where that file is missing, ``-clock`` with the
  clock's name gives budgets from the clock pin instead, which leave the tree's insertion delay to the chip.

``make handoff`` reads every view back in a fresh session: the abstract by ``read_lef`` after the technology LEF, the
netlist by ``read_verilog`` and ``link_design`` against the kit's LEFs, and each timing model by ``read_liberty`` in
``sta``. The signal pins of the four views, bit by bit, must be the same list, or the target fails.

Scan
----

The block is full scan with muxed scan flops on 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains are
ordered by placement and cut into equal lengths, so they differ by at most one flop. A lockup latch
(``sg13g2_dllrq_1``) stands wherever a chain passes from one clock tree or gated branch to another. It adds no shift
cycle. The TAP state machine, its instruction registers, the ``scan_mode`` and ``bist_mode`` registers, the ``tdo``
flop and the ``trst_n`` synchronizer are not on the chains, because they hold the test mode while the chains shift.

In run handoff-1 the chains held 7,703 flops, 481 or 482 to a chain, with 39 lockup latches, and no chain inverts.
The order changes with every layout, so the chip must take it from the scan_chains.txt of the same build as the
netlist and the GDS. That file is generated by scripts/chain_report.py, which traces every chain in the LVS netlist
from ``scan_out[i]`` back to ``scan_in[i]`` and lists its flops and lockup latches in shift order.

A scan test runs as follows:

#. Reset the TAP (``trst_n`` low, or five TMS ones) and go to Run-Test/Idle with TMS 0.
#. Load the SCAN_MODE instruction (``0x2``) and scan a 1 into its one-bit register. From the rising edge that leaves
   Update-DR, the ``clk`` and ``ring_clk`` trees run on ``tck`` and ``scan_out`` follows the chains.
#. Hold TMS at 0, so the TAP stays in Run-Test/Idle, and hold ``trst_n``, ``rst_n`` and ``ring_rst_n`` high while
   shifting. In scan mode the reset synchronizers pass their ports straight through, so ``rst_n`` and ``ring_rst_n``
   can be pulsed in capture.
#. Shift with ``scan_en`` at 1 and capture with ``scan_en`` at 0, on ``tck`` at up to 20 MHz.
#. Leave scan mode with five TMS ones, then apply all three resets and reload the four init tables, since every flop
   and macro holds test data.

TAP and memory BIST
-------------------

The TAP follows IEEE 1149.1 and has no boundary scan register. The instruction register is 4 bits wide and captures
``0001``. Every register is shifted least significant bit first on ``tdi``, and bit 0 is the first to appear on
``tdo``.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register length
   * - ``0x1``
     - IDCODE (selected by Test-Logic-Reset, reads ``0x1CABA001``)
     - 32
   * - ``0x2``
     - SCAN_MODE
     - 1
   * - ``0x3``
     - MBIST_CTRL
     - 17
   * - ``0x4``
     - MBIST_STATUS
     - 131
   * - any other
     - BYPASS
     - 1

MBIST_CTRL, from bit 0:

.. list-table::
   :header-rows: 1

   * - Bits
     - Read (Capture-DR)
     - Written (Update-DR)
   * - 0
     - ``bist_mode``
     - ``bist_mode``, ignored while scan mode is set
   * - 1
     - busy, a run is outstanding
     - start, taken only with bit 0 at 1, ``bist_mode`` already 1 and busy at 0
   * - 2
     - solid background
     - solid background
   * - 3
     - checkerboard background
     - checkerboard background
   * - 16:4
     - macro select mask
     - macro select mask, bit 4 + i for macro i

Bits 16:2 are written only while busy is 0. Writing bit 0 as 0 while busy aborts the run. With neither background bit
set the run uses the solid background.

MBIST_STATUS is read only and captures all zeros while busy or while the core reset is asserted. From bit 0:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - done, every element of every chosen background completed
   * - 13:1
     - done of macro i in bit 1 + i
   * - 26:14
     - fail of macro i in bit 14 + i
   * - 130:27
     - first failing word address of macro i in bits 27 + 8i to 34 + 8i, 0 if it has not failed

.. list-table::
   :header-rows: 1

   * - Macro i
     - Instance
   * - 0
     - ``u_bsbuf_ram``
   * - 1 to 4
     - ``u_nbr_ram_top_lo``, ``u_nbr_ram_top_hi``, ``u_nbr_ram_bot_lo``, ``u_nbr_ram_bot_hi``
   * - 5, 6
     - ``u_ctx_ram0``, ``u_ctx_ram1`` (64 words, so the two high address bits read 0)
   * - 7 to 10
     - ``u_init_ram0`` to ``u_init_ram3``
   * - 11, 12
     - ``u_fifo_ram_lo``, ``u_fifo_ram_hi``

From Run-Test/Idle, an instruction is loaded with TMS ``1 1 0 0``, the four instruction bits with TMS ``0 0 0 1``,
then TMS ``1 0`` (10 ``tck`` cycles). A data register of n bits is scanned with TMS ``1 0 0``, the n bits with TMS 0
on all but the last, then TMS ``1 0`` (n + 5 cycles). Both end in Run-Test/Idle. A full BIST run of all 13 macros on
both backgrounds goes as follows, with ``clk`` running at 133 MHz and ``rst_n`` high:

#. Reset the TAP and go to Run-Test/Idle.
#. Load MBIST_CTRL (``0x3``, ``tdi`` 1 1 0 0) and scan ``0x1FFFD``: ``bist_mode`` 1, start 0, both backgrounds, all
   macros. The decode side is held as in reset a few ``clk`` cycles later.
#. Scan ``0x1FFFF`` (the same with start at 1). The value shifted out is ``0x1FFFD``.
#. Wait at least 1,000 ``tck`` cycles in Run-Test/Idle, or scan ``0x1FFFD`` into MBIST_CTRL until bit 1 (busy)
   reads 0. A full run takes 5,137 ``clk`` cycles from the start to its completion, 38.6 us (design plan, section
   mbist).
#. Load MBIST_STATUS (``0x4``) and scan 131 bits. A clean run reads bit 0 at 1, bits 13:1 all 1 and bits 130:14 all 0.
#. Scan ``0x00000`` into MBIST_CTRL or reset the TAP to leave BIST mode. Then apply all three resets and reload the
   init tables, since the macros hold test patterns.

To test some macros only, set only their bits in 16:4. With one background the memory clocks run for 2,573 cycles
instead of 5,133.
