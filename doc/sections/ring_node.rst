ring_node
=========

The ring node connects the decoder to the configuration ring. It runs on ``ring_clk``, parses the packets that pass
through it, forwards the packets of other nodes, executes the reads and writes addressed to it and holds the ring
registers. Writes that the core needs (CONTROL, SLICE_CFG0, SLICE_CFG1 and TABLE) pass into ``clk`` through a 16-entry
asynchronous FIFO of address and data, which ``ctx_init`` drains. Slice and load results come back from ``clk`` through
a held-data toggle handshake.

The node's ring address is the parameter ``NODE_ADDR`` (4 bits, default 1).

Ring ports
----------

All ring ports are sampled and driven on the rising edge of ``ring_clk``. Every input is captured in a flop and every
output is driven from a flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ring_in_valid``
     - in
     - 1
     - a word is present on ``ring_in_data``
   * - ``ring_in_sop``
     - in
     - 1
     - the word is a packet header (ignored while ``ring_in_valid`` is low)
   * - ``ring_in_data``
     - in
     - 32
     - header or data word
   * - ``ring_out_valid``
     - out
     - 1
     - a word is present on ``ring_out_data``
   * - ``ring_out_sop``
     - out
     - 1
     - the word is a packet header
   * - ``ring_out_data``
     - out
     - 32
     - header or data word
   * - ``ring_irq``
     - out
     - 1
     - OR of the STATUS bits 2 to 5 that are set and enabled in IRQ_ENABLE

Packet format
-------------

A packet is a header word with ``ring_in_sop`` high, followed by its data words with ``ring_in_sop`` low. The ring has
no back-pressure. The words of a packet can be separated by cycles with ``ring_in_valid`` low, which the node keeps in
place.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [31:28]
     - destination node
     - 0 to 15
   * - [27:26]
     - opcode
     - 0 write, 1 read, 2 read response, 3 reserved
   * - [25:24]
     - reserved
     - sent as 0, forwarded as received
   * - [23:16]
     - length N
     - number of data words that follow, 0 to 255
   * - [15:12]
     - reserved
     - sent as 0, forwarded as received
   * - [11:0]
     - word address A
     - address of the first data word

Data word k of a packet (k = 0 to N - 1) belongs to register address (A + k) mod 4096, so a packet covers N
consecutive addresses. The packet ends after its Nth data word or at the next header, whichever comes first. A valid
word with ``ring_in_sop`` low that does not belong to a packet (after the last data word, or before the first header
seen since reset) is forwarded unchanged.

Packet handling
---------------

Every word leaves the node exactly two ``ring_clk`` cycles after it arrives. A word sampled on ``ring_in_*`` at rising
edge n is driven on ``ring_out_*`` from edge n + 1, so the next node samples it at edge n + 2. A cycle with
``ring_in_valid`` low leaves as a cycle with ``ring_out_valid`` low. The node never starts a word of its own, so the
order and spacing of the ring traffic are kept.

.. list-table::
   :header-rows: 1

   * - Packet
     - Action
     - What leaves the node in its cycles
   * - destination not ``NODE_ADDR``
     - none
     - the packet, unchanged
   * - opcode 2 or 3, any destination
     - none
     - the packet, unchanged
   * - write to ``NODE_ADDR``
     - data word k is written to address A + k
     - nothing (``ring_out_valid`` low in the header and data cycles)
   * - read from ``NODE_ADDR``
     - data word k is replaced by the register at A + k
     - the read response: the header with opcode 2 (all other header bits as received), then the N words read

A read request therefore carries N data words. Their content is ignored (the master sends 0), and the response takes
their places on the ring. The response to a read of length 0 is a header alone. Read data word k carries the register
contents as they are after every write sampled at or before edge n - 1, where n is the edge that samples request word
k, so a read sees every write that reached the node before it. Reads have no side effects. Reading a write-only or
unmapped address returns 0. Writing a read-only or unmapped address has no effect.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - R
     - 0x0CABAC01
     - constant
   * - 0x001
     - CONTROL
     - W
     -
     - bit 0 SLICE_START, bit 1 LOAD_BEGIN; reads 0
   * - 0x002
     - STATUS
     - R, W1C
     - 0
     - bit 0 tables_valid, bit 1 slice_busy, bit 2 slice_done, bit 3 slice_error, bit 4 start_refused, bit 5
       load_cancelled; writing 1 clears bits 2 to 5, bits 0, 1 and 6 to 31 ignore writes, bits 6 to 31 read 0
   * - 0x003
     - IRQ_ENABLE
     - RW
     - 0
     - enables for STATUS bits 2 to 5 at the same positions; other bits read 0
   * - 0x010
     - SLICE_CFG0
     - RW
     - 0
     - slice parameters [25:0] as in the interface specification; bits 31 to 26 read 0
   * - 0x011
     - SLICE_CFG1
     - RW
     - 0
     - [15:0] first macroblock, [23:16] width in macroblocks minus 1, [31:24] height in macroblocks minus 1
   * - 0x020
     - SLICE_BINS
     - R
     - 0
     - bins of the last reported slice
   * - 0x021
     - SLICE_CYCLES
     - R
     - 0
     - core cycles from the first bin to the slice end
   * - 0x022
     - INIT_CYCLES
     - R
     - 0
     - [15:0] core cycles from the slice start command to the first bin
   * - 0x023
     - PAIR_START_MAX
     - R
     - 0
     - [7:0] largest pair-start latency of the slice
   * - 0x024
     - SLICE_MBS
     - R
     - 0
     - [15:0] macroblocks decoded in the slice
   * - 0x025
     - SLICE_STATUS
     - R
     - 0
     - [0] error, [3:1] cause, [31:16] macroblock address at the end
   * - 0x400 to 0x7FF
     - TABLE
     - W
     -
     - init table words, passed to the core; reads 0

A write takes effect at the edge after the one that samples its data word. The values in the SLICE_BINS to
SLICE_STATUS registers are replaced together when the core reports the end of a slice.

Writes into the core
~~~~~~~~~~~~~~~~~~~~

Writes to SLICE_CFG0, SLICE_CFG1 and the TABLE range are pushed into the FIFO with their address and the data word as
received. SLICE_CFG0 and SLICE_CFG1 also update the ring copy that reads return. The core keeps its own copy, which
``ctx_init`` latches at each slice start. After a core reset the core copy is cleared, so both must be written again
before the next SLICE_START.

A CONTROL write is handled as follows, and is pushed into the FIFO only when bit 0 or bit 1 of the pushed word is set.

* LOAD_BEGIN clears tables_valid, starts a load on the ring side and is pushed with bit 1 set.
* SLICE_START is accepted when tables_valid is set, LOAD_BEGIN is not set in the same word, the core is up and the
  FIFO has room. An accepted start is pushed with bit 0 set and raises slice_busy. Otherwise the start is refused: bit
  0 is pushed as 0 and start_refused is set.

A SLICE_START written while a slice runs is accepted and waits in the FIFO until the core has finished that slice.
slice_busy stays set until every accepted start has been reported back as a slice end.

The FIFO holds 16 entries. ``ctx_init`` takes one entry per ``clk`` cycle outside init reads, so the ring, at one
word per ring cycle, cannot fill it. Should a write still find it full, the write is dropped: a start is refused and a
table word cancels the load.

Status from the core
~~~~~~~~~~~~~~~~~~~~

The core reports three events: the end of a slice (with its counters), ``load_done`` after the 920th in-order table
word, and ``load_abort`` when ``ctx_init`` drops a load for an out-of-order word. An event reaches the ring registers
at the third ``ring_clk`` edge after the ``clk`` edge that samples its pulse (the fourth if the synchronizer resolves
late). A second event of the same kind within 20 ``clk`` cycles of the first is dropped. The core never produces one,
because slice starts are at least an initialization apart and a load takes 920 words.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect on the ring registers
   * - slice end, while slice_busy
     - counters and SLICE_STATUS replaced, slice_done set, slice_error set if the slice ended in error, one start
       fewer outstanding
   * - slice end, slice_busy clear
     - ignored (a slice started before a ring reset)
   * - ``load_done`` during a load
     - tables_valid set, load ends
   * - ``load_abort`` during a load
     - load_cancelled set, load ends
   * - ``load_done`` or ``load_abort`` outside a load
     - ignored

A load on the ring side runs from LOAD_BEGIN until ``load_done``, ``load_abort`` or a cancel below. A second
LOAD_BEGIN during a load restarts it without setting load_cancelled.

Interrupt
~~~~~~~~~

``ring_irq`` is a flop loaded with the OR of STATUS[5:2] AND IRQ_ENABLE[5:2] at every edge, so it follows a change of
either register by one ``ring_clk`` cycle. When a status event and a write of 1 to clear the same bit meet at one
edge, the bit stays set.

Test modes
~~~~~~~~~~

``scan_mode`` and ``bist_mode`` from the TAP are synchronized into ``ring_clk``. While either is high, tables_valid is
held clear, a load in progress is cancelled (load_cancelled set) and SLICE_START is refused. After scan mode the
register contents are undefined and ``ring_rst_n`` must be applied.

Core-side ports
---------------

These ports are on the ungated ``clk`` tree. Status inputs are sampled at the rising edge where ``slice_end`` is high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cfg_valid``
     - out
     - 1
     - the FIFO has an entry
   * - ``cfg_addr``, ``cfg_data``
     - out
     - 12, 32
     - the oldest entry, valid while ``cfg_valid`` is high
   * - ``cfg_take``
     - in
     - 1
     - remove the oldest entry at this edge (only while ``cfg_valid``)
   * - ``ring_down``
     - out
     - 1
     - ring reset seen in ``clk``, high from 2 to 3 cycles after ``ring_rst_n`` asserts until 2 to 3 cycles after it
       releases; ``ctx_init`` cancels a load while it is high
   * - ``slice_end``
     - in
     - 1
     - one-cycle pulse at the end of a slice
   * - ``slice_error``, ``slice_cause``, ``slice_next_mb``
     - in
     - 1, 3, 16
     - SLICE_STATUS fields
   * - ``slice_bins``, ``slice_cycles``
     - in
     - 32, 32
     - counters of the slice
   * - ``init_cycles``, ``pair_start_max``, ``slice_mbs``
     - in
     - 16, 8, 16
     - counters of the slice
   * - ``load_done``, ``load_abort``
     - in
     - 1, 1
     - one-cycle pulses from ``ctx_init``
   * - ``scan_mode``, ``bist_mode``
     - in
     - 1, 1
     - TAP mode registers (``tck``)

A ring write whose data word is sampled at ``ring_clk`` edge n is written into the FIFO at edge n + 1 and appears on
``cfg_valid`` two to three ``clk`` cycles later. Entries leave in the order the ring delivered them.

Crossings and resets
--------------------

Every crossing has its own view of both resets. The AND of ``rst_n`` and ``ring_rst_n`` clears the FIFO pointers and the
handshake state on both sides asynchronously, and each side leaves this clear through a two-flop synchronizer on its
own clock. A short reset of either side therefore empties the FIFO and drops a status event in flight, and neither side
can see an old pointer or toggle value afterwards, so no entry or event is delivered twice or invented. In scan mode
the two crossing resets pass the raw AND.

The ring side also follows ``rst_n`` through a flop pair that is cleared asynchronously by it, followed by a
two-flop synchronizer, so a core reset of any length is seen on the ring side. The ring logic acts on it from the third
``ring_clk`` edge after ``rst_n`` asserts up to and including the fourth edge after it releases. The core side sees
``ring_rst_n`` on ``ring_down``.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Outcome at this interface
   * - ``ring_rst_n``
     - ``ring_out_valid`` and ``ring_irq`` go low at once and stay low until the reset ends; words arriving meanwhile
       are neither forwarded nor executed. All ring registers return to their reset values, so tables_valid is clear.
       FIFO entries not yet taken and a status event in flight are dropped, and ``ctx_init`` cancels a load in
       progress. A slice in progress completes in the core on its latched parameters, but its end is not reported.
       The first word sampled after the reset is handled as a header if ``ring_in_sop`` is high and otherwise
       forwarded unchanged.
   * - ``rst_n``
     - The node keeps forwarding and answering reads. FIFO entries not yet taken and a status event in flight are
       dropped. Once the core reset is seen, slice_busy clears and a load in progress is cancelled (load_cancelled
       set, tables_valid stays clear). Up to and including the fourth edge after release, writes into the core are
       dropped and SLICE_START is refused. Writes executed at the first two edges after ``rst_n`` asserts are dropped without a
       flag. Every other ring register keeps its value.
