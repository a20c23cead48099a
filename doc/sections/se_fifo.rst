se_fifo
=======

The output FIFO carries the syntax records of ``bin_seq`` to the ``se_`` pins. A backlog of up to 256 words is kept in
``u_fifo_ram_lo`` and ``u_fifo_ram_hi`` (two 256x32 macros used as one 64-bit array, same address and enables). While
the backlog is empty, a word passes from the write skid straight to the output skid, so a ready consumer sees one word
every cycle. Everything runs on the output FIFO region clock ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``srst``
     - in
     - 1 each
     - region clock, asynchronous reset (also held by the top during BIST), synchronous reset of the macro pin flops
   * - ``rec_valid``, ``rec_data``, ``rec_last``
     - in
     - 1, 64, 1
     - record word from ``bin_seq``
   * - ``rec_ready``
     - out
     - 1
     - derived from flops only; a word is taken at an edge where ``rec_valid`` and ``rec_ready`` are high
   * - ``se_data``, ``se_last``, ``se_valid``
     - out
     - 64, 1, 1
     - from flops; ``se_valid`` is low in reset
   * - ``se_ready``
     - in
     - 1
     - a word leaves at an edge where ``se_valid`` and ``se_ready`` are high
   * - ``active``
     - out
     - 1
     - the region needs its clock in the next cycle
   * - ``fifo_ram_lo_bist_*``, ``fifo_ram_lo_rdata``, ``fifo_ram_hi_bist_*``, ``fifo_ram_hi_rdata``
     - in, out
     -
     - BIST ports of the two macros and their read registers

Data path
---------

The write skid is one register. ``rec_ready`` is high when it is empty or its word leaves in this cycle. Its word goes
one of two ways:

* to the output stage directly (bypass), when the backlog is empty, no macro read is in flight or waiting and the
  output skid is free;
* otherwise into the macros as a write, when no read is issued in the same cycle and the backlog has room.

The macros have a single port, so a read and a write never share a cycle. A read is issued when the backlog has words,
no other read is in flight and the output skid is free, and it takes priority over a write. A read decided in cycle d
sets the pins at edge d + 1, the macros sample them at edge d + 2 and the word sits in the read registers from edge
d + 3 until the output stage takes it. With one read in flight the backlog drains at one word every three cycles, while
writes fill the remaining cycles. The last flag of each backlog word is kept in a flop array beside the macros.

The output stage is a register and a skid register. ``se_ready`` enables the output register and is used nowhere
else. The stage takes a new word only while the skid is empty, a condition held in flops, so a word refused at the pins
is kept in the skid and nothing is lost or sent twice. Words leave in the order they were written.

.. list-table:: Latency, empty FIFO, ready consumer
   :header-rows: 1

   * - Event
     - Edge
   * - word taken from ``bin_seq``
     - t
   * - word on ``se_data`` with ``se_valid``
     - after t + 1
   * - sustained rate
     - one word a cycle

A word that enters while the backlog is not empty reaches the pins after every older word.

Clock gating and reset
----------------------

``active`` is high while ``rec_valid`` is high or any word is held in the unit, including one on the pins that waits
for ``se_ready``. If ``clk`` stops, ``rec_ready`` cannot be acted on and the pins hold, so nothing is lost.

``rst_n`` drops every word held in the unit: the write skid, the backlog, a word in the read registers and both output
registers. ``se_valid`` is low while ``rst_n`` is asserted and stays low until a new word arrives, which is at the
second edge after release at the earliest. The macro pins are held idle by ``srst``.
