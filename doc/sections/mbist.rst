mbist
=====

``mbist`` tests all 13 macros at once through their BIST ports with March C-, at the full 133 MHz. It runs on the
ungated ``clk``, because its synchronizers must see ``bist_mode`` and a start request while every region clock is
stopped. Outside a run most of its registers hold their values, so synthesis can gate their clocks. The TAP
starts a run and reads its result (see the tap_ctrl section for the registers and the tester sequences).

Algorithm
---------

Each selected macro gets the six March C- elements, ten operations a word:

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - M0
     - up
     - w0
   * - M1
     - up
     - r0, w1
   * - M2
     - up
     - r1, w0
   * - M3
     - down
     - r0, w1
   * - M4
     - down
     - r1, w0
   * - M5
     - up
     - r0

One operation is issued every cycle, with no gap between elements or between the read and the write of a word.
All macros share one address counter from 0 to 255. The 64-word context banks are enabled only at addresses 0 to 63,
so they see the same sequence over their own range and sit idle for the rest.

The run uses up to two backgrounds, solid first, then checkerboard. The value written by w0 and expected by r0 at word
address a is:

.. list-table::
   :header-rows: 1

   * - Background
     - Even data bits
     - Odd data bits
   * - solid
     - 0
     - 0
   * - checkerboard
     - a[0]
     - NOT a[0]

w1 and r1 use the complement. For the checkerboard, a word at an even address holds ``0xAAAA...`` and a word at an odd
address ``0x5555...``. This pattern is logical: the datasheet's bit and address scrambling is not consistent enough
between its figures to derive a physical one.

A read is issued on the BIST pins in cycle t, and its data is in the wrapper's read register in cycle t + 2. The
expected value and the address follow the pins through two pipeline stages and are compared with the read registers
in cycle t + 2. A mismatch of any bit of a selected macro, at an address within its range, sets that macro's fail bit.
The first mismatch also stores its word address. The compare adds no logic between the macro and its read register.

Cycle count
-----------

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - memory clocks on, ``A_BIST_EN`` still 0
     - 4
   * - ``A_BIST_EN`` 1, no access yet
     - 2
   * - March C-, 10 operations x 256 words x 2 backgrounds
     - 5,120
   * - after the last operation, ``A_BIST_EN`` still 1
     - 3
   * - ``A_BIST_EN`` 0, result written, acknowledge toggled
     - 4
   * - total with the memory clocks on
     - 5,133

With one background the total is 2,573 cycles. The start toggle from the TAP takes 3 to 4 more cycles to be seen and
taken, so the completion toggle follows the start toggle by 5,137 cycles, measured in simulation (38.6 us at
133 MHz, 773 ``tck`` cycles). This is a quarter of the 20,000-cycle limit. The 64-word banks do not shorten the run,
since all macros share the counter.

Crossings and hold
------------------

``bist_mode`` comes from the TAP and is synchronized by a ``sync_2ff``. While it is set, ``bist_hold`` is 1, and the
top holds the decode side as a reset does: ``bs_ready`` and ``se_valid`` low and every functional ``A_MEN`` at 0.
``bist_hold`` stays 1 until the run has finished and ``A_BIST_EN`` has been 0 for at least four cycles.

A run starts only after ``bist_hold`` has been 1 for eight cycles, so the top has at most eight cycles to bring the
functional enables to 0. ``bist_clock_on`` is 1 from four cycles before ``A_BIST_EN`` rises until the acknowledge
toggles. The top ORs it into the enables of every memory clock gate, and it must reach the gates within two cycles.

The start request crosses from ``tck`` as a held-data toggle. The TAP flips ``bist_request`` and holds the select
mask and background bits until the result returns. ``mbist`` synchronizes the toggle, takes the settings on its edge,
and answers by setting ``bist_ack`` equal to it once the result is written. The TAP synchronizes ``bist_ack`` and
reads the result only while the two toggles are equal, so the 131 result bits are stable when it samples them.

Every signal between ``tap_ctrl`` and ``mbist`` crosses between ``tck`` and ``clk``, as follows.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Kind
     - Received by
   * - ``bist_mode``
     - ``tck`` to ``clk``
     - level
     - ``sync_2ff``
   * - ``bist_request``
     - ``tck`` to ``clk``
     - toggle
     - ``sync_2ff``
   * - ``bist_select``, ``bist_solid``, ``bist_checker``
     - ``tck`` to ``clk``
     - held data, launched with ``bist_request``
     - registers loaded on the synchronized toggle edge
   * - ``tap_rst_n``
     - ``tck`` to ``clk``
     - reset
     - ``rst_sync``
   * - ``bist_ack``
     - ``clk`` to ``tck``
     - toggle
     - ``sync_2ff``
   * - ``bist_status``
     - ``clk`` to ``tck``
     - held data, stable one cycle before ``bist_ack`` changes
     - the TAP's data register, at Capture-DR while the toggles are equal
   * - ``core_rst_n``
     - ``clk`` to ``tck``
     - reset
     - ``rst_sync``

The held data must reach its registers within the synchronizer delay, two periods of the receiving clock
(15 ns into ``clk``, 100 ns into ``tck``).

Enable rule
-----------

``A_BIST_EN`` changes only with ``A_MEN`` and ``A_BIST_MEN`` at 0 in the cycle before the change, the cycle of the
change and the cycle after it. At the start ``A_BIST_EN`` rises four cycles after ``bist_clock_on``, and the first
operation comes two cycles after that. At the end three idle cycles follow the last operation before ``A_BIST_EN``
falls, and ``bist_hold`` falls at the earliest five cycles later.

Every flop that drives a macro pin or ``bist_clock_on`` takes the synchronous reset ``srst``. On ``srst`` the
enables ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` fall at once, while ``A_BIST_EN`` of a macro that was
accessed in the cycle before falls one cycle later. The rule therefore holds through a reset in the middle of a run.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - ungated core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset
   * - ``srst``
     - in
     - 1
     - synchronous core reset, active high
   * - ``tap_rst_n``
     - in
     - 1
     - TAP reset after the ``trst_n`` synchronizer
   * - ``scan_mode``
     - in
     - 1
     - from the TAP, bypasses the internal reset synchronizer
   * - ``bist_mode``
     - in
     - 1
     - from the TAP, asynchronous
   * - ``bist_request``, ``bist_select``, ``bist_solid``, ``bist_checker``
     - in
     - 1, 13, 1, 1
     - start toggle and its held settings, from the TAP
   * - ``bist_ack``
     - out
     - 1
     - completion toggle to the TAP
   * - ``bist_status``
     - out
     - 131
     - result, layout as MBIST_STATUS, stable while ``bist_ack`` equals ``bist_request``
   * - ``bist_hold``
     - out
     - 1
     - holds the decode side in reset
   * - ``bist_clock_on``
     - out
     - 1
     - forces the memory clock gates open
   * - ``NAME_bist_en``, ``NAME_bist_men``, ``NAME_bist_wen``, ``NAME_bist_ren``
     - out
     - 1
     - BIST controls of macro NAME
   * - ``NAME_bist_addr``
     - out
     - 8 (6 for ``ctx_ram0``, ``ctx_ram1``)
     - BIST address
   * - ``NAME_bist_din``
     - out
     - 64 (32 for ``init_ram0`` to ``init_ram3``, ``fifo_ram_lo``, ``fifo_ram_hi``)
     - BIST write data
   * - ``NAME_rdata``
     - in
     - as ``bist_din``
     - the wrapper's read register

NAME is each of ``bsbuf_ram``, ``nbr_ram_top_lo``, ``nbr_ram_top_hi``, ``nbr_ram_bot_lo``, ``nbr_ram_bot_hi``,
``ctx_ram0``, ``ctx_ram1``, ``init_ram0`` to ``init_ram3``, ``fifo_ram_lo`` and ``fifo_ram_hi``. The address, write
data, write and read enables are shared by all macros. ``A_BIST_EN`` and ``A_BIST_MEN`` are separate registers per
macro.

Result
------

The result register is cleared when a run is taken. During the run the fail bits and the first failing addresses
build up. When every element of every chosen background is done, the overall done bit and the done bits of the
selected macros are set. An aborted run leaves all done bits at 0 but keeps the fail bits and addresses found so far.
A request taken while ``bist_mode`` has already fallen is answered at once, without a run and with all bits 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - The run stops through ``srst`` with the enable rule kept. The result and both handshake toggles are cleared, so
       the TAP sees no run outstanding and no new result. If ``bist_mode`` is still set, the hold returns and a new
       start is accepted as soon as the reset ends.
   * - ``trst_n`` alone
     - ``bist_mode`` falls, so the run stops as an abort does. The result and both toggles are cleared at once.
   * - Test-Logic-Reset by TMS
     - ``bist_mode`` falls and the run is aborted and answered. The result keeps what was found before the abort.

The handshake flops on each side are cleared by either reset. Each side sees the other's reset through a
``rst_sync``, asserted at once and released two edges later, by which time the toggles on both sides have settled
to 0.

Scan
----

All ``mbist`` flops are in the ``clk`` domain and are on the scan chains, including its synchronizers. In scan mode
its ``rst_sync`` passes ``tap_rst_n`` directly.

Verification
------------

The scratch benches run the TAP, ``mbist`` and all 13 wrappers with the kit's macro models. A full run on both
backgrounds reads done on every macro and no fail. A copy of the macro model with bit 17 of word 0x2A of
``u_ctx_ram1`` stuck at 0 and bit 30 of word 0xC3 of ``u_fifo_ram_hi`` stuck at 1 reads fail on exactly macros 6 and
12, with first failing addresses 0x2A and 0xC3. The benches also abort a run by Test-Logic-Reset, by ``trst_n``, and
by ``rst_n`` with a new start right after it, and the enable-rule check in every wrapper stays silent throughout. A
separate bench shows the check firing when ``men`` is 1 in the cycle before a change of ``bist_en``, and when
``bist_men`` is 1 in the cycle after it.
