tap_ctrl
========

``tap_ctrl`` is the IEEE 1149.1 test access port of the block. It runs on ``tck`` and is reset by ``trst_n`` after
the ``trst_n`` synchronizer. It holds the two test mode registers, ``scan_mode`` and ``bist_mode``, and passes start
commands to ``mbist`` and its results back. The block has no boundary scan register, so only the five instructions
below exist.

The state machine, the instruction and instruction shift registers, the mode registers and the falling-edge
``tdo`` flop stay off the scan chains. They keep the block in scan mode while the chains shift on the same ``tck``,
so shifting a pattern through them would leave scan mode in the middle of a load. The data registers
(``dr_shift``, the MBIST control fields) and the handshake flops with their synchronizers are on the chains. They
can shift safely because the TAP stays in Run-Test/Idle during shift, which never loads or shifts its data register,
and because the synchronizer of the core reset passes its raw input in scan mode.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``tck``
     - in
     - 1
     - test clock, 20 MHz
   * - ``trst_n``
     - in
     - 1
     - TAP reset, active low, from the ``trst_n`` synchronizer
   * - ``tms``, ``tdi``
     - in
     - 1
     - sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - 1
     - changes on the falling edge of ``tck``
   * - ``core_rst_n``
     - in
     - 1
     - synchronized core reset, used only to clear the BIST handshake
   * - ``scan_mode``
     - out
     - 1
     - scan mode register
   * - ``bist_mode``
     - out
     - 1
     - BIST mode register
   * - ``bist_request``
     - out
     - 1
     - start toggle to ``mbist``
   * - ``bist_select``
     - out
     - 13
     - macro select mask, held while a run is outstanding
   * - ``bist_solid``, ``bist_checker``
     - out
     - 1
     - background choice, held with the mask
   * - ``bist_ack``
     - in
     - 1
     - completion toggle from ``mbist``
   * - ``bist_status``
     - in
     - 131
     - result held by ``mbist``, layout as MBIST_STATUS

Instructions
------------

The instruction register is 4 bits wide. Capture-IR loads ``0001``, so the two low bits read ``01`` as the standard
requires. Test-Logic-Reset selects IDCODE.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
   * - ``0x1``
     - IDCODE
     - identification
     - 32
   * - ``0x2``
     - SCAN_MODE
     - scan mode register
     - 1
   * - ``0x3``
     - MBIST_CTRL
     - BIST control
     - 17
   * - ``0x4``
     - MBIST_STATUS
     - BIST result
     - 131
   * - ``0xF`` and every other code
     - BYPASS
     - bypass, captures 0
     - 1

An instruction takes effect on the rising edge of ``tck`` that leaves Update-IR, and a data register is written on
the rising edge that leaves Update-DR. This is half a cycle later than the standard's falling edge and makes no
difference at the pins.

Data registers
--------------

Every register is shifted least significant bit first: the bit captured into bit 0 is the first to appear on ``tdo``,
and the first bit presented on ``tdi`` ends in bit 0.

IDCODE reads ``0x1CABA001``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - ``0x1``
   * - 27:12
     - part number
     - ``0xCABA``
   * - 11:1
     - manufacturer
     - ``0x000``, not assigned. JEP106 gives only codes of odd parity, so zero can never belong to a vendor.
   * - 0
     - fixed
     - 1

The SCAN_MODE register is one bit. Capture loads the present ``scan_mode`` and update writes it. A 1 is ignored while
``bist_mode`` is set.

MBIST_CTRL is 17 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Capture
     - Update
   * - 0
     - ``bist_mode``
     - ``bist_mode``. A 1 is ignored while ``scan_mode`` is set.
   * - 1
     - busy (a run was started and its result has not come back)
     - start. Taken only when bit 0 is 1, ``bist_mode`` was already 1 before this update, and busy is 0.
   * - 2
     - solid background enable
     - solid background enable
   * - 3
     - checkerboard background enable
     - checkerboard background enable
   * - 16:4
     - macro select mask
     - macro select mask, bit 4 + i for macro i

Bits 16:2 are written only while busy is 0, so a run in progress keeps its settings. Writing bit 0 as 0 while busy
aborts the run. With neither background bit set the run uses the solid background.

The macro index i is fixed as follows.

.. list-table::
   :header-rows: 1

   * - i
     - Wrapper instance
     - Words
   * - 0
     - ``u_bsbuf_ram``
     - 256
   * - 1 to 4
     - ``u_nbr_ram_top_lo``, ``u_nbr_ram_top_hi``, ``u_nbr_ram_bot_lo``, ``u_nbr_ram_bot_hi``
     - 256
   * - 5, 6
     - ``u_ctx_ram0``, ``u_ctx_ram1``
     - 64
   * - 7 to 10
     - ``u_init_ram0`` to ``u_init_ram3``
     - 256
   * - 11, 12
     - ``u_fifo_ram_lo``, ``u_fifo_ram_hi``
     - 256

MBIST_STATUS is 131 bits and read only. Capture loads the result of the last run. While busy, or while the core
reset is asserted, it captures all zeros.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - done: the last run completed every element of every chosen background
   * - 13:1
     - per-macro done, bit 1 + i, set for the selected macros of a completed run
   * - 26:14
     - per-macro fail, bit 14 + i, set by any read mismatch of macro i
   * - 27 + 8i + 7 : 27 + 8i
     - first failing word address of macro i (bits 34:27 for macro 0, up to 130:123 for macro 12), 0 when it has
       not failed. The 64-word macros give 0 in the two high bits.

A run aborted by clearing ``bist_mode``, by Test-Logic-Reset or by a reset leaves done and the per-macro done bits at 0.

TDO timing
----------

``tdo`` is a falling-edge flop. On each falling edge of ``tck`` in Shift-IR it takes bit 0 of the instruction shift
register, and in Shift-DR bit 0 of the data shift register. In every other state it keeps its value, and
``trst_n`` clears it. The tester samples ``tdo`` on the rising edge, so bit k of a register is read on the same rising
edge that takes bit k from ``tdi``. The block has no output enable for ``tdo``.

Sequences
---------

Each sequence starts and ends in Run-Test/Idle. TMS values are listed per rising edge of ``tck``. A register of n
bits is shifted with TMS 0 for the first n - 1 bits and 1 for the last, which moves to Exit1.

.. list-table::
   :header-rows: 1

   * - Step
     - TMS
     - ``tck`` cycles
   * - reset (from any state)
     - 1 1 1 1 1, then 0
     - 6
   * - load instruction
     - 1 1 0 0, then 4 bits (0 0 0 1), then 1 0
     - 10
   * - scan a data register of n bits
     - 1 0 0, then n bits (0 ... 0 1), then 1 0
     - n + 5

Entering scan mode:

#. Reset the TAP (``trst_n`` low, or five TMS ones), then TMS 0 to reach Run-Test/Idle.
#. Load instruction ``0x2`` (SCAN_MODE).
#. Scan the 1-bit data register with a 1. ``scan_mode`` rises on the rising edge that leaves Update-DR, and from then
   on the ``clk`` and ``ring_clk`` trees run on ``tck``.
#. Keep TMS at 0 so the TAP stays in Run-Test/Idle while ``scan_en`` and the chains are driven. The TAP sees every
   shift and capture clock, and TMS 0 holds it still.
#. Leave with five TMS ones (Test-Logic-Reset) or by scanning a 0 into SCAN_MODE. Then apply ``rst_n``, ``ring_rst_n``
   and ``trst_n`` and reload the init tables.

Running BIST and reading the result:

#. Reset the TAP and go to Run-Test/Idle.
#. Load instruction ``0x3`` (MBIST_CTRL).
#. Scan 17 bits ``0x1FFFD``: ``bist_mode`` 1, start 0, both backgrounds, all 13 macros. The decode side is held from
   a few ``clk`` cycles later.
#. Scan 17 bits ``0x1FFFF`` (the same with start 1). The captured value shifted out in this scan is ``0x1FFFD``.
#. Stay in Run-Test/Idle for at least 1,000 ``tck`` cycles at 20 MHz (50 us). A full run takes 5,137 ``clk``
   cycles from the start toggle to the completion toggle, 38.6 us at 133 MHz, see the mbist section. Or poll
   instead: scan MBIST_CTRL with ``0x1FFFD`` until captured bit 1 (busy) reads 0.
#. Load instruction ``0x4`` (MBIST_STATUS) and scan 131 bits (``tdi`` any value). A clean run reads bit 0 = 1, bits
   13:1 all ones and bits 130:14 all zeros.
#. Load MBIST_CTRL and scan ``0x00000`` to leave BIST mode, or reset the TAP. Then apply all three resets and reload
   the init tables, since the macros hold test patterns.

To test some macros only, set only their bits in 16:4. A run on one background reads the same way.

Resets
------

``trst_n`` or Test-Logic-Reset clears ``scan_mode`` and ``bist_mode``, which aborts a BIST run. ``trst_n`` and the core
reset each clear the start and completion toggles on both sides of the crossing, so a reset of either domain alone
drops a run in flight and never starts or completes one. Either of the two resets also clears the result held in
``mbist``. Test-Logic-Reset entered by TMS clears neither, so the aborted run is answered and its result keeps the
fail bits found before the abort, with every done bit at 0.
