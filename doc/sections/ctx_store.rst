ctx_store
=========

``ctx_store`` holds the 460 context states. They live in two 64x64 banks (``u_ctx_ram0``, ``u_ctx_ram1``), eight
to a 64-bit word, and the engine works on a working set of ``CTX_WS_WORDS`` of those words in flops (default 16,
range 8 to 32). The working set is fully associative with least-recently-used replacement. It answers the engine's
three lookups in the same cycle, takes the engine's two updates at the end of the cycle, and fetches and writes
back words in the background.

Context word ``w`` holds contexts ``8w`` to ``8w+7``, context ``8w+s`` in bits ``8s+7:8s`` with valMPS in bit 6,
pStateIdx in bits 5:0 and bit 7 zero. The 58 words are split by parity: word ``w`` is at address ``w/2`` of bank
``w mod 2``. Contexts 460 to 463 fill the last word and are unused.

Lookup and updates
------------------

Each entry holds a tag (the word number), eight states, and valid, pending and dirty flags. The engine does not
look states up. Each cycle the working set reads six words by tag: the words that the element can reach in its next
command, the words of a job's first command, or the words of the registered command after a miss. For each of the
four outcomes of the current pair the three states of the next command are picked from these words, the states that
the current pair writes are forwarded into them, and the outcome loads the command, its states and a ready bit into
registers. The engine therefore starts every cycle from registered states. A command whose states were not all
found is not ready, waits one cycle and reads its own words. Both bin 1 candidates must be present, since bin 1 is
chosen in the same cycle.

Updates are written at the edge that ends the cycle, so the next command reads them from the flops and no bypass is
needed. When both bins use one context, bin 1's update is written. An entry whose fill is pending is never hit, so
a fill and an update never meet.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - decode core clock (working set)
   * - ``clk_bank``
     - in
     - 1
     - context bank clock (macro pins and read registers)
   * - ``srst``
     - in
     - 1
     - synchronous reset, active high
   * - ``cmd``, ``cmd_valid``
     - in
     - ``pair_cmd_t``, 1
     - the engine's current command
   * - ``ctx_ready``
     - out
     - 1
     - every regular context of the command is present
   * - ``state_bin0``, ``state_zero``, ``state_one``
     - out
     - 7 each
     - looked-up states
   * - ``res_valid``, ``res_bin0``
     - in
     - 1
     - engine result, for the LRU order and the choice of bin 1's context
   * - ``update0``, ``update0_state``, ``update1``, ``update1_state``
     - in
     - 1, 7
     - new states from the engine
   * - ``engine_active``
     - in
     - 1
     - the engine's ``active``
   * - ``pf_valid``, ``pf_ctx``
     - in
     - 1, 9
     - prefetch hint: the word of ``pf_ctx`` is wanted soon
   * - ``block_hint_valid``, ``block_hint_cat``, ``block_hint_field``
     - in
     - 1, 3, 1
     - burst hint: the words of one residual category (ctxBlockCat), frame or field
   * - ``ps_fetch``, ``ps_ctx``
     - in
     - 1, 3x9
     - pair start: the first words of the pair, fetched from ``ps_ctx[2]`` down
   * - ``ps_ahead``
     - in
     - 1
     - ``ps_fetch`` may follow in the next cycle
   * - ``init_busy``
     - in
     - 1
     - slice-start initialization in progress
   * - ``init_write``, ``init_word``, ``init_data``
     - in
     - 1, 6, 64
     - one initialized context word for the banks
   * - ``ctx_ramN_bist_en``, ``_men``, ``_wen``, ``_ren``, ``_addr``, ``_din`` (N 0, 1)
     - in
     - 1, 1, 1, 1, 6, 64
     - BIST port of bank N
   * - ``ctx_ramN_rdata`` (N 0, 1)
     - out
     - 64
     - read register of bank N
   * - ``active``
     - out
     - 1
     - the working set needs the edge at the end of this cycle
   * - ``bank_active``
     - out
     - 1
     - the bank pins or read registers need the edge at the end of this cycle

Fetch and replacement
---------------------

One request is served a cycle, in this order:

1. a word of the current command that is not in the working set (bin 0's, then ``bin1_zero``'s, then ``bin1_one``'s);
2. the pair-start words from ``ps_ctx[2]`` down, which ``bin_seq`` gives in decode order for the slice type, the
   first of them in the cycle of ``ps_fetch`` itself;
3. the latest prefetch hint (a new hint replaces one not yet served);
4. the next word of a burst: a burst hint walks the coded_block_flag, significance, last and level words of its
   category in four runs, one word a cycle, from a register that holds the next word. A new burst hint restarts the
   walk, and ``ps_fetch`` cancels it.

A hint or burst word that is already held or in flight is dropped in one cycle. A pair-start word that is already
held moves to the front of the LRU order in the cycle of ``ps_fetch`` and is not replaced in that cycle, so a word
used at the end of the last pair is still there for the first jobs of the next. A request is allocated to the
victim, which is chosen a cycle ahead from registers:

- a free entry, the lowest numbered first;
- else the least recently used entry that is neither pending nor used by the current command, nor allocated in
  that cycle, nor, in the cycle of ``ps_fetch`` and the cycle before it (``ps_ahead``), holding one of the pair's
  own words. The victim used at ``ps_fetch`` can therefore always take the first pair-start word.

The victim is checked again when it is used, and a victim that has come into use in between costs one cycle. The
LRU order moves the entries used by a completed command and a newly allocated entry to the front. An entry becomes
dirty when the engine updates it, and a dirty victim is written back as it is evicted.

A fetch decided in cycle A drives the bank pins in cycle A+1, the macro reads at the edge that ends A+1, the read
register holds the word in cycle A+3, and the entry is present in cycle A+4. A command that misses therefore
completes four cycles after it first appears, unless a prefetch hides the fetch. On a pair start with all three
words absent, the first word is present in cycle 5 of the pair (``ps_fetch`` in cycle 1) and the second in cycle 6.

Bank ordering
-------------

Each bank has one set of pin registers and carries one operation a cycle. Reads, write-backs and init writes are
issued in the order they are decided. The outcomes where requests meet on one word or bank are these:

- A write-back and a read of the same word always fall on the same bank, so the write reaches the macro first and
  the read returns the written data. A word cannot be read and written back in one cycle, because the victim is
  held and the requested word is not.
- A dirty victim in the other bank is written back in the same cycle as the read of the new word. When both fall
  on the same bank, the victim is written back alone and the allocation follows in a later cycle, except for the
  pair-start word decided in the cycle of ``ps_fetch``: that word is read first, and the victim is written back in
  the next cycle from the bank data register, which holds it, while no other action goes out. The first word of a
  pair is therefore always fetched in the pair's first cycle.
- While ``init_busy`` is high no request is served, the working set is emptied, hint queues are cleared and fills
  in flight are dropped. Init writes take the pins one at a time, and the first fetch of the slice is decided
  after the last init write has been issued, so it reads the initialized word.

Clock requests and reset
------------------------

``active`` is high on ``srst``, ``engine_active``, ``init_busy``, a hint input, a hint waiting, a fill in flight,
or a request being served or dropped. ``bank_active`` is high on ``srst``, a bank operation issued in the cycle,
pins still driven, and a read whose read register loads at the next edge. All control flops (tags, flags, LRU
order, hint queues, fill tracking, bank pins) use ``srst``; the state flops have no reset.

``srst`` empties the working set and leaves the pins idle. The banks keep their contents, which the next slice
start overwrites. A context word in the working set that was dirty at the reset is lost, which is harmless because
every slice starts with an initialization.
