bs_buffer
=========

The bitstream buffer takes slice data from the input DMA as 64-bit words, stores them in ``u_bsbuf_ram`` (256x64) as
a circular buffer, and feeds the arithmetic engine through a bit window of 128 bits, of which the top 96 are visible.
The engine takes up to 16 bits a cycle.

The input skid runs on the ungated ``clk_io``. Everything else (the word buffer, the macro and the window) runs on the
bitstream buffer region clock ``clk``. The two clocks come from one source, so they are synchronous.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_io``, ``clk``
     - in
     - 1, 1
     - ungated clock of the skid, region clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, also held by the top during BIST
   * - ``srst``
     - in
     - 1
     - synchronous reset of the macro pin flops
   * - ``bs_data``, ``bs_last``, ``bs_valid``
     - in
     - 64, 1, 1
     - slice data words, ``bs_last`` on the last word of a slice
   * - ``bs_ready``
     - out
     - 1
     - from a flop; a word is taken at a rising edge where ``bs_valid`` and ``bs_ready`` are high
   * - ``win_data``
     - out
     - 96
     - bit 95 is the next unread bit
   * - ``win_count``
     - out
     - 7
     - valid bits in ``win_data``, 0 to 96
   * - ``win_last``
     - out
     - 1
     - the word flagged ``bs_last`` is in the window, so no more bits come for this slice
   * - ``bit_phase``
     - out
     - 3
     - bits consumed since the start of the slice, mod 8
   * - ``consume``
     - in
     - 5
     - bits taken by the engine at this edge, 0 to 16 and at most ``win_count``
   * - ``slice_flush``
     - in
     - 1
     - discard the rest of the slice, through the next word flagged ``bs_last``
   * - ``active``
     - out
     - 1
     - the region needs its clock in the next cycle
   * - ``bsbuf_bist_*``, ``bsbuf_rdata``
     - in, out
     -
     - BIST port of ``u_bsbuf_ram`` and its read register

Data path
---------

The skid has two entries written straight from the pins. ``bs_ready`` is a flop that is set when the skid holds at most
one word after the current edge, counting the word the region may remove in the same cycle as still present. A word
offered while ``bs_ready`` is high is therefore always taken, and the skid passes at most one word every two cycles.
That matches the macro, which serves one write and one read per word.

Each cycle the region issues at most one macro access:

* a read, when the buffer has words, no read is in flight or waiting, the window holds at most 96 bits and no word
  flagged ``bs_last`` is in the window or on its way;
* otherwise a write of the oldest skid word, when the buffer has room.

A read decided in cycle d sets the macro pins at edge d + 1, the macro samples them at edge d + 2 and the word is in
the read register from edge d + 3. It waits there until the window holds at most 64 bits, and is then placed behind
the valid bits. From an empty buffer, the first bits of a word reach ``win_data`` five cycles after the edge that takes
the word from the pins.

``consume`` settles at the end of the decode loop, so it goes straight into a register (``consume_q``) and never into
the window's shifter in the same cycle. The window register keeps the bits as they were before that count was taken
off, and the outputs are formed from a view of it, shifted left by ``consume_q`` at the start of the cycle:

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
   * - view
     - window register shifted left by ``consume_q``
   * - ``win_data``
     - view bits 127 to 32
   * - ``win_count``
     - window bit count minus ``consume_q``, at most 96
   * - ``bit_phase``
     - phase register plus ``consume_q``, mod 8

At each edge the window register takes the view, with a waiting word merged behind its valid bits, and ``consume_q``
takes ``consume``. Read and insert decisions use the view's bit count. The engine sees the same bits in the same cycle
as with a window shifted at the edge, so its behaviour is unchanged. The shifter now sits at the start of the engine's
window path (a 5-level shift of registers) instead of at the end of the loop.

The last flag is kept per word through a small queue of the buffer addresses of words flagged ``bs_last``. It holds
four addresses, so a fifth slice end in the buffer holds back the skid until the first has been read.

Slice ends and flushes
----------------------

No word of the next slice enters the window while the last word of the current slice is in it or on its way, so
``win_count`` is exactly the number of bits left in the slice once ``win_last`` is high (up to 96). A slice whose data
run out is seen by the engine as ``win_last`` with too few bits.

``slice_flush`` clears the window, the bit count, ``consume_q`` and ``bit_phase`` at the next edge and drops a word waiting in the read
register. If the last word had already entered the window or was in flight, the flush is complete. Otherwise the
buffer drops words, one per cycle as they arrive, until the word flagged ``bs_last`` has been dropped. Meanwhile the
window stays empty, so the engine waits. ``consume`` is ignored in the cycle of ``slice_flush``.

Clock gating and reset
----------------------

``active`` is high while the skid holds a word, a read is in flight, a flush is running, a waiting word fits in the
window or a read may be issued. The window shifts on ``consume``, so the top must also keep ``clk`` running in every
cycle where the engine's region runs. If ``clk`` stops, words collect in the skid and ``bs_ready`` falls once it is
full, and no state is lost. A count held in ``consume_q`` while the clock is stopped stays applied to the view,
which is formed from registers only.

``rst_n`` empties the skid, the buffer and the window. ``bs_ready`` is low while ``rst_n`` is asserted and rises at the
first ``clk_io`` edge after release, so a word offered in that first cycle is taken at the second edge. The macro pins
are held idle by ``srst``, which the top asserts with ``rst_n`` and during BIST.
