ctx_init
========

``ctx_init`` takes the ring's register writes into the core. It drains the read side of the ring's asynchronous
write FIFO, keeps the core copies of SLICE_CFG0 and SLICE_CFG1, writes table words into the four init table macros
(``u_init_ram0`` to ``u_init_ram3``, 256x32), counts table loads, and on SLICE_START initializes all 460 contexts
by H.264 clause 9.3.1.1 into the context banks through ``ctx_store`` before it pulses ``slice_go``.

Table layout
------------

Table ``t`` (0 for I slices, 1 to 3 for cabac_init_idc 0 to 2) word ``w`` (0 to 229, contexts ``2w`` and ``2w+1``)
is stored in macro ``w mod 4`` at address ``58t + w/4``. One read of the four macros at one address therefore
returns context word ``k`` (contexts ``8k`` to ``8k+7``) of one table, and a table occupies 58 addresses. Words 230
and 231 of the last row do not exist, and contexts 460 to 463 are written as zero. A cabac_init_idc of 3 is taken
as 2.

FIFO entries
------------

One entry is taken a cycle from the head of the FIFO, in order:

.. list-table::
   :header-rows: 1

   * - Address
     - Action
   * - 0x001 CONTROL, bit 0 SLICE_START
     - latch ``slice_param`` from the copies and the start number from bits 20:16, and start the initialization;
       waits while the previous slice decodes (from ``slice_go`` to ``slice_end``)
   * - 0x001 CONTROL, bit 1 LOAD_BEGIN
     - latch the load number from bits 12:8 and start counting table words from table 0 word 0
   * - 0x010, 0x011
     - update the SLICE_CFG0 or SLICE_CFG1 copy
   * - 0x400 to 0x7FF
     - write the table word if ``w`` is 229 or less, and count it if a load is open
   * - other
     - taken and ignored

No entry is taken while an initialization runs, so a slice is initialized from the tables and parameters as they
were when its SLICE_START was taken, and any ring write behind it takes effect afterwards in order. During a load,
a table word at the expected address advances the count, and ``load_done`` pulses after the 920th (table 3 word
229). A word at any other table address ends the load with a ``load_abort`` pulse. The word is written all the
same. A new LOAD_BEGIN restarts the count. Each pulse goes to the ring node with the load number, and each slice end
with the start number, so the ring node takes a report only for the load or start that it belongs to. A slice taken
before ``ring_down`` was seen is marked (``skip_report``), and its end sends no report.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``srst``
     - in
     - 1
     - init table region clock, synchronous reset
   * - ``rfifo_valid``, ``rfifo_addr``, ``rfifo_data``
     - in
     - 1, 12, 32
     - head of the ring write FIFO
   * - ``rfifo_pop``
     - out
     - 1
     - the head is taken at the end of this cycle
   * - ``ring_down``
     - in
     - 1
     - the ring side is in reset (synchronized)
   * - ``slice_param``
     - out
     - ``slice_param_t``
     - parameters of the current slice
   * - ``slice_go``
     - out
     - 1
     - pulse: contexts initialized, the slice may start
   * - ``slice_end``
     - in
     - 1
     - pulse from ``bin_seq``: the slice has ended
   * - ``load_done``, ``load_abort``
     - out
     - 1
     - pulse: a table load completed, or an out-of-order word ended it
   * - ``init_busy``
     - out
     - 1
     - initialization in progress (``ctx_store`` serves no fetch)
   * - ``init_write``, ``init_word``, ``init_data``
     - out
     - 1, 6, 64
     - one initialized context word
   * - ``init_ramN_bist_en``, ``_men``, ``_wen``, ``_ren``, ``_addr``, ``_din`` (N 0 to 3)
     - in
     - 1, 1, 1, 1, 8, 32
     - BIST port of init table N
   * - ``init_ramN_rdata`` (N 0 to 3)
     - out
     - 32
     - read register of init table N
   * - ``active``
     - out
     - 1
     - the edge at the end of this cycle is needed

Initialization timing
---------------------

Counting the cycle in which SLICE_START is taken as cycle 0:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - ``slice_param`` latched, ``init_busy`` set at the end of the cycle
   * - 1 to 58
     - read addresses ``58t`` to ``58t+57`` issued
   * - 2 to 59
     - macro pins driven
   * - 4 to 61
     - read registers hold rows 0 to 57; the eight states are computed
   * - 5 to 62
     - ``init_write`` of context words 0 to 57, one a cycle, alternating between the banks
   * - 63
     - ``slice_go``, ``init_busy`` low

Each state is computed from m, n and SliceQPY clipped to 0 to 51: preCtxState = Clip3(1, 126, ((m * qp) >> 4) +
n), then valMPS and pStateIdx as in clause 9.3.1.1. ``bin_seq`` then derives the first pair address and issues
``CMD_INIT`` and the first pair, so the first bin follows ``slice_go`` by the sequencer's own start-up (a 16-cycle
division and the six-cycle pair start). Together with the 63 cycles above this stays well under the 240-cycle
limit, which counts from the slice-start command in the core domain.

A ring write that arrives during the initialization waits in the FIFO for at most 63 cycles, and the ring node
section gives the limit on what a driver may queue behind a start. The outcome of a ring write against a slice-start
initialization is always the same: the slice uses the old contents, and the write lands afterwards.

Clock request
-------------

``active`` is high on ``srst``, ``rfifo_valid``, ``ring_down``, ``slice_end``, during the initialization and its
read pipeline, while a macro pin is driven, and while a pulse output is high, so that every pulse lasts one cycle
of the core clock even when the region clock stops after it. The macro pins and every flop that feeds ``active``
use ``srst``.

Reset outcomes
--------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``srst`` (core reset)
     - initialization stopped, pins idle, load count cancelled without a pulse, ``slice_param`` cleared; the
       SLICE_CFG copies are cleared (``ring_down`` is high while the core is in reset), and the table contents are
       kept
   * - ``ring_down`` (ring reset)
     - SLICE_CFG copies cleared like the ring registers, load count cancelled, a slice in progress marked so that
       its end is not reported; the tables keep whatever was written
   * - scan or BIST
     - table contents undefined; the ring side refuses SLICE_START until a full load completes
