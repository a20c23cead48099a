rel15: context prefetch for I_NxN 4x4 slices
============================================

4:2:0 I slices whose macroblocks are all I_NxN with 4x4 transforms decoded below 1.5 bins a cycle on release 1.4's
RTL at its 16 working-set words, in fields and in frames. Release 1.5 mends the prefetch and is laid out anew.

Test
----

The case ``intra_nxn`` holds sixteen 12 x 6 slices: eight fields (four top, four bottom) and eight frames, SliceQPY 20
to 31, every macroblock I_NxN 4x4 without PCM, luma coded in 97% of the 8x8 blocks and chroma in about half of the
macroblocks. At 497 bins and 67 levels a macroblock on average, each slice holds 35,105 to 36,596 bins. The workload
run holds each slice to 1.5 bins a cycle. The bench of release 1.5 on release 1.4's RTL (Verilator, workload run with
``+verilator+error+limit+1000`` so that every slice is measured):

::

   FIGURE intra_nxn_0..15_bins_per_cycle 1.454 1.450 1.464 1.454 1.452 1.450 1.463 1.468 1.468 1.461 1.460 1.465
                                         1.460 1.464 1.472 1.461
   BENCH FAIL 16 errors, first: case intra_nxn slice 0 decodes 1.454 bins a cycle, at least 1.5 required

Cause
-----

A monitor bound to ``ctx_store`` in a copy of the bench (not kept: sign-off's design check refuses a bench that
reaches inside the design) counted the cycles in which the element decoder held a command whose states were not
ready, by the word it waited for. On the sixteen slices there were 26,258 such cycles, 18,675 of them for a word
already being read from a bank. Half of them waited for header words: the intra mode word 8, prefetched one element
ahead, words 10 and 7 of coded_block_pattern and mb_qp_delta, and the coded_block_flag words 11 and 12. Word 10 was
never prefetched for I_NxN. The category burst, named at intra_chroma_pred_mode, left a few cycles before the first
4x4 block. Burst and prefetch words that were already held were dropped without touching the LRU order, so the rest
of the burst could replace them before their first use. An I slice without MBAFF also fetched the P slice's skip word
at every pair end, which replaced a live word in every macroblock.

Mend
----

An I macroblock's mb_type starts a burst of header words 7 to 10. An I_NxN macroblock names its residual category at
its prediction modes, and the category's burst follows the header words. A held hint word moves to the front of the
LRU order. An I slice without MBAFF fetches the intra mode word at pair start in place of the field flag's words and
fetches no skip word at a pair's end. The working set stays at 16 words.

======================  ===================  ===================  ==========================
slices                  release 1.4          release 1.5          stall cycles (all slices)
======================  ===================  ===================  ==========================
``intra_nxn`` (16)      1.450 to 1.472       1.540 to 1.575       26,258 to 2,059
``intra_rate`` (3)      1.546, 1.529, 1.722  1.560, 1.585, 1.734
``workload`` (MBAFF)    1.738                1.770
======================  ===================  ===================  ==========================

A second generated set of twelve slices with coded_block_flag 1 in 90% of the 4x4 blocks (about 490 bins a
macroblock, not kept in the tree) read 1.477 to 1.507 on release 1.4's RTL and 1.547 to 1.573 on release 1.5's.

Layout
------

r15-1 is the layout of ``make gds-1.5`` with release 1.4's settings and default thread count: 82,187 cells at
synthesis against 81,173 for release 1.4, 51.8% utilization at placement. The flow's final report read +0.02 ns of
setup at slow, and sign-off +0.017 ns (signoff-17). The repair from the clock tree stage on added about 141,000 um2
of cells (the flow's design area from placement to the final report), against 36,000 um2 on r14-2, which leaves
113,140 cells and 55.1% utilization in the routed layout. The worst path is the element loop in ``seq_elem``,
which the mend does not change. Why this layout needed more repair than r14-2 was not analysed.

What was not checked
--------------------

- The monitor's figures come from a bench copy with a bound module, which sign-off's design check refuses, so they
  are not repeated by any target.
- Mutant survivors 1 and 29 still change which words are fetched early; no test catches them.
- The layout was judged at its end only; no second placement was tried to recover release 1.4's setup margin.
