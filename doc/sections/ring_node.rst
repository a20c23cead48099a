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
     - OR of the STATUS bits 2 to 6 that are set and enabled in IRQ_ENABLE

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
       load_cancelled, bit 6 write_lost; writing 1 clears bits 2 to 6, bits 0, 1 and 7 to 31 ignore writes, bits 7
       to 31 read 0
   * - 0x003
     - IRQ_ENABLE
     - RW
     - 0
     - enables for STATUS bits 2 to 6 at the same positions; other bits read 0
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

* LOAD_BEGIN clears tables_valid, starts a load on the ring side and is pushed with bit 1 set and the load's number
  in bits 12:8. Loads are numbered from 1 after a ring reset, modulo 32.
* SLICE_START is accepted when tables_valid is set, no SLICE_CFG0 or SLICE_CFG1 write has been dropped since that
  register was last pushed, LOAD_BEGIN is not set in the same word, the ring side of the crossing passes
  (``ring_pass``, see below) and the FIFO has room. An accepted start is pushed with bit 0 set and its number in bits
  20:16 (from 0 after a ring reset, modulo 32), and raises slice_busy. Otherwise the start is refused: nothing is
  pushed for it and start_refused is set.

A SLICE_START written while a slice runs is accepted and waits in the FIFO until the core has finished that slice.
slice_busy stays set until every accepted start has been reported back as a slice end.

The FIFO holds 16 entries. ``ctx_init`` takes one entry per ``clk`` cycle, except while a SLICE_START waits for the
running slice to end and during the 63 cycles of a slice-start initialization. Writes into the core that follow a
SLICE_START written while slice_busy is set therefore wait until 64 core cycles after the running slice ends. A driver
may write at most 16 writes into the core after such a start, counted up to 13 ring cycles after a STATUS read that
shows slice_done for the slice it waits for. Writes that follow a SLICE_START written while slice_busy is clear always
fit, even at one write every ring cycle.

A write into the core that still finds the FIFO full is dropped and sets write_lost. A dropped SLICE_START is refused
(start_refused). A dropped LOAD_BEGIN clears tables_valid and sets load_cancelled, and a dropped TABLE word during a
load cancels it (load_cancelled), so tables_valid stays clear until a later load completes. A dropped SLICE_CFG0 or
SLICE_CFG1 write refuses every SLICE_START until that register has been written again and the write has entered the
FIFO. Writes dropped while ``ring_pass`` is low (a core reset) set no write_lost.

Status from the core
~~~~~~~~~~~~~~~~~~~~

The core reports three events: the end of a slice (with its counters and its start number), ``load_done`` after the
920th in-order table word, and ``load_abort`` when ``ctx_init`` drops a load for an out-of-order word, each with the
number of its load. An event reaches the ring registers at the third ``ring_clk`` edge after the ``clk`` edge that
samples its pulse (the fourth if the synchronizer resolves late). A load report that meets one still in flight waits
in a register, and a later load report replaces it, since only the last load's report can concern the open load.
Slice ends are at least an initialization apart, so a slice report never meets one in flight. The core sends no
report for a slice that it took before it saw a ring reset (``ring_down``).

At most 19 accepted starts are outstanding (16 in the FIFO, one in the head register of ``ctx_init``, one
initializing or decoding, one ended with its report in flight), so a 5-bit start number keeps them apart. A driver
can write a load with a report every four ring cycles, or a LOAD_BEGIN alone every two, and a report reaches the
ring at most about 9 ring cycles after its pulse, in which at most 5 more LOAD_BEGINs are accepted. Up to 17 more can
stand in the FIFO and the head register behind a waiting start, so the open load's number is at most 22 ahead of any
report still to arrive, and a 5-bit load number never matches a stale report.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect on the ring registers
   * - slice end with the number of the oldest start not yet reported, while slice_busy
     - counters and SLICE_STATUS replaced, slice_done set, slice_error set if the slice ended in error, one start
       fewer outstanding
   * - any other slice end
     - ignored
   * - ``load_done`` with the number of the open load
     - tables_valid set, load ends
   * - ``load_abort`` with the number of the open load
     - load_cancelled set, load ends
   * - a load report outside a load or with another number
     - ignored

A load on the ring side runs from LOAD_BEGIN until ``load_done``, ``load_abort`` or a cancel below. A second
LOAD_BEGIN during a load restarts it without setting load_cancelled.

Interrupt
~~~~~~~~~

``ring_irq`` is a flop loaded with the OR of STATUS[6:2] AND IRQ_ENABLE[6:2] at every edge, so it follows a change of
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

Each side of the write FIFO and of the two report handshakes is cleared by its own domain alone and on its own clock.
The ring side holds the write pointer and the destination of the reports, the core side the read pointer and their
source. A side learns of the other domain's reset through a synchronizer, so the other reset only ever acts as a
synchronous clear. The pointers have no asynchronous reset.

.. list-table:: Crossing state
   :header-rows: 1

   * - Signal
     - Side
     - Meaning
   * - ``ring_pass``
     - ring
     - writes may be pushed and reports taken: ``core_up``, and either ``ring_open`` or the core seen cleared with the
       write pointer at zero
   * - ``ring_open``
     - ring
     - ``ring_pass`` of the last cycle, cleared at once by ``ring_rst_n``; sent to the core through a synchronizer
   * - ``core_pass``
     - core
     - entries may be offered and taken: ``ring_open`` seen, and either ``core_open`` or the ring seen closed with the
       read pointer at zero
   * - ``core_open``
     - core
     - ``core_pass`` of the last cycle, cleared at once by ``rst_n``
   * - ``core_cleared``
     - core
     - the read pointer was cleared at the last edge; sent to the ring through a synchronizer, and holds the report
       sources in reset
   * - ``core_up``
     - ring
     - ``rst_n`` seen in ``ring_clk`` through a flop pair cleared by ``rst_n`` itself and a second pair, so a core reset
       of any length is seen

A side clears its pointer while it does not pass and its own open flag has also gone low through a synchronizer, or
at once when the other side is seen closed (``core_up`` low on the ring side, ``ring_open`` low on the core side).
Because an open flag falls with its reset at once but the pointer is cleared only two or three edges later, the other
side always sees the flag fall before it can see the pointer move. A side opens only after the other side has shown
that it is cleared, and only one edge after its own pointer reached zero, so at reopening both pointers are zero and
neither side can read an old pointer or toggle value. The report destinations are held in reset while ``ring_open`` is
low and the report sources while ``core_cleared`` is high. In scan mode the report resets take the raw reset ports
instead, because the crossing flags are chain flops.

The ring side follows ``rst_n`` through ``core_up`` and the core side follows ``ring_rst_n`` through the synchronized
``ring_open``. The handshake relies on ``clk`` being several times faster than ``ring_clk`` (5.3 times at the
specified clocks). The core side is cleared within four ``clk`` edges of seeing the ring close, well inside the
``ring_clk`` cycle that the ring side waits before it looks.

Edges below are rising edges of the named clock, counted after the reset port changes. Where a synchronizer can
resolve one cycle late, the later edge is given in parentheses.

``ring_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - When
     - Ring side
     - Core side
   * - ``ring_rst_n`` falls
     - all ring registers, ``ring_out_*`` and ``ring_irq`` reset; nothing is forwarded, executed or pushed
     - entries are still offered and taken
   * - ``clk`` edge 2 (3)
     -
     - ``cfg_valid`` low and ``cfg_take`` ignored from this cycle; ``ring_down`` rises at the same edge (its own
       synchronizer, so it may differ by one edge). Entries taken up to the edge before are delivered, the rest are
       dropped
   * - ``clk`` edge 3 (4)
     -
     - read pointer cleared, report sources held in reset; an event sent after ``ring_rst_n`` fell is dropped
   * - ``ring_clk`` edge 3 (4)
     - write pointer cleared
     -
   * - ``ring_rst_n`` rises, ``ring_clk`` edge 2
     - the node leaves reset; ``ring_pass`` rises at once, or by edge 4 after a reset shorter than two ``ring_clk``
       cycles
     - ``ring_down`` falls 2 (3) ``clk`` edges later
   * - ``ring_clk`` edge 3
     - first word sampled; it is a header if ``ring_in_sop`` is high, otherwise it is forwarded unchanged
     -
   * - ``ring_clk`` edge 4 or later
     - the first data word of a write is executed, and pushed if it goes to the core
     - ``core_pass`` rises 2 (3) ``clk`` edges after ``ring_open``; the first entry appears on ``cfg_valid`` 2 to 4
       ``clk`` cycles after its push

A write into the core can therefore follow a ring reset in the first packet, with no wait. All ring registers
return to their reset values, so tables_valid is clear and ``ctx_init`` cancels a load in progress (it sees
``ring_down``). A slice in progress completes in the core on its latched parameters, and its end is dropped, or
ignored because slice_busy is clear.

``rst_n`` alone
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - When
     - Core side
     - Ring side
   * - ``rst_n`` falls
     - ``cfg_valid`` low at once; ``ctx_init`` and the rest of the core reset
     - writes are still pushed and reports still taken
   * - ``clk`` edge 3 (4)
     - read pointer cleared, report sources held in reset
     -
   * - ``ring_clk`` edge 2 (3)
     -
     - ``core_up`` low: ``ring_pass`` low from this cycle, so writes into the core are dropped and SLICE_START is
       refused (start_refused set); slice_busy clears, and a load in progress is cancelled (load_cancelled set,
       tables_valid stays clear). Reports are ignored from this cycle
   * - ``ring_clk`` edge 3 (4)
     -
     - write pointer cleared, report destinations held in reset; the writes pushed at edges 1 to 2 (3) are dropped
       without a flag
   * - ``rst_n`` rises, ``clk`` edge 2
     - the core leaves reset; ``core_pass`` waits for ``ring_open``
     -
   * - ``ring_clk`` edges 1 to 3
     -
     - a write whose data word is sampled here is dropped. ``core_up`` is low, so a SLICE_START is refused, unless
       the reset was so short that ``core_up`` has not fallen yet; such a start is accepted and then cleared with
       slice_busy
   * - ``ring_clk`` edges 4 to 6
     -
     - ``core_up`` rises (edge 4 to 6 with the phase of the two clocks and the synchronizers) and ``ring_pass`` with it;
       from edge 6 every write passes
   * - 2 (3) ``clk`` edges after ``ring_open`` rises
     - ``core_pass`` rises; entries are offered
     -

The node keeps forwarding and answering reads throughout. Every ring register other than slice_busy, tables_valid,
load_cancelled and start_refused keeps its value. A status event whose pulse was sampled before ``rst_n`` fell is delivered if its
toggle reaches the ring before ``core_up`` falls, and is dropped otherwise. It is never delivered twice, because the
source is cleared only after ``core_up`` has fallen on the ring side.

A core reset that begins within a few ``ring_clk`` cycles of the end of another reset, while the ring side is about
to reopen, can let writes pushed before the ring sees the new core reset reach the core after it. They are delivered
once and in order, and nothing is invented.
