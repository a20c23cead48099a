rel14: seven RTL mends and their layout
======================================

Release 1.4 mends seven faults that directed tests at the ports found in release 1.2's RTL, which release 1.3 also
uses. Each mend has a test in the bench, which fails on release 1.3's RTL and passes on release 1.4's. The bench's
runs stop at their first failure, so on release 1.3 each run shows one of its failures.

Causes and mends
----------------

- Pair start (requirement 9). The victim chosen a cycle ahead of ``ps_fetch`` could hold a pair-start word that was
  already held. ``ps_guard`` refused it only in the ``ps_fetch`` cycle, so the first fetch went out a cycle late and
  the first bin came in cycle 7. At the tail the engine's decision on the bits left added a cycle to the 6-cycle
  write-back case. The victim now passes over the pair's words in the cycle before ``ps_fetch`` too, and a pair-start
  fetch whose victim is a modified word of the same bank reads first and writes back a cycle later. Every pair starts
  in 5 cycles, 6 at the tail. The bench ran at 8 and 32 words only on this mend alone, before the prefetch burst
  joined it; release 1.4's RTL as a whole ran at its 16 words only.
- Rate. At 16 words a 4:2:0 intra macroblock touches more context words than the working set holds, and each
  category change missed word by word, one serialized bank fetch a word. A burst hint now fetches a residual
  category's words one a cycle while the category before it decodes. A working set of 32 words would have reached
  the rate as well, but adds 18,500 cells and takes the outline to 58.8% utilization (ws32-1).
- Ring writes. ``ctx_init`` takes no entry while a start waits or an initialization runs, and a write that found the
  FIFO full was dropped without a flag. It now sets write_lost, and a lost SLICE_CFG write refuses starts until the
  register is written again.
- Load reports. A late report acted on whichever load was open. LOAD_BEGIN now carries a 5-bit load number, which
  the report returns, and a report waits in a register while the handshake is busy.
- Slice reports after ``ring_rst_n``. The ring node took any slice report while a start was open. The core now
  marks a slice it took before the ring reset and sends no report for it, and each start carries a 5-bit number.
- INIT_CYCLES closed only on a whole pair, so a slice without a first bin left it open. It also closes at the slice
  end.
- PAIR_START_MAX closed only on a whole pair. A pair's bin 0 decoded alone at the end of the data closes it too.

Tests before and after
----------------------

The bench of release 1.4 (release_1_4/bench.patch and the three new case folders) on release 1.3's RTL and on
release 1.4's, Verilator at -O1:

==========  ===========================================  =======================================================  ============
fault       test                                         release 1.3                                              release 1.4
==========  ===========================================  =======================================================  ============
1a          ``pair_start`` slice 0, mbaff run            assertion: first bin of the pair at 7 cycles              pass
1b          ``pair_start`` slices 1 and 2, mbaff run     not reached after 1a; the same slices fired the            pass
                                                         assertion when run alone
2           ``intra_rate``, workload run                 slice 0 decodes 1.441 bins a cycle, at least 1.5         pass: 1.546,
                                                         required                                                 1.529, 1.722
3a          9 and 19 SLICE_CFG pairs behind a waiting    C started on a decoy configuration, STATUS 0x0d           pass
            start, ring run
3b          load during an initialization with 10 and    STATUS 0x24 (load cancelled, no flag), expected 0x05      pass
            11 entries queued, ring run                  or 0x64
4a          load right after a complete load, ring run   STATUS 0x01 at word 100 of the second load                 pass
4b          complete load right after a cut one, ring    STATUS 0x20 after the complete load, expected 0x01         pass
            run
5           ring reset with a slice running and one      STATUS 0x05 after the first slice, with the second         pass
            queued, resets run                           still to end
6           every slice: INIT_CYCLES + SLICE_CYCLES      ``damaged`` slice 13: 170 + 3653 against 3749 cycles      pass
            within its start to SLICE_END
7           ``counters`` slice 0, width run              PAIR_START_MAX 5, the model gives 6 to 7                   pass
==========  ===========================================  =======================================================  ============

On release 1.4 the twelve runs pass in 13.9 s together. The existing workload slice reads 1.738 bins a cycle (1.671)
and PAIR_START_MAX 5 (6).

Layouts
-------

r14-1 was the first layout of the mended RTL in the working tree, with release 1.3's settings: 81,186 cells at
synthesis (79,927), +0.15 ns of setup at slow and +0.12 ns of hold in the flow's final report. Sign-off's crossings
check failed it: the chain stitching put the ring node's slice-report synchronizer's first stage
(``u_ring_node.u_slice_report.u_req_sync.meta``) last in its clock tree's run, so it fed a lockup latch. The
stitching now ends each tree's run, as each chain, on a flop that is not a first stage (flow/scan.tcl). r14-2 is
the layout of the release run, with that fix.

What was not checked
--------------------

- The survivors of the mutant draw are listed in the README; the two new ones (1 in the element lookahead and 29 in
  the burst hint) change which words are fetched early and got no test of their own.
- The bench's pair-start bounds for I slices are the range 5 to 6 of the earlier releases, which the frozen benches
  share; release 1.4 reads the low end.
- Fault 3(b) in the bench shows the flag branch; the limit on queued writes given in the specification rests on a
  timing argument and one simulated clock phase.
