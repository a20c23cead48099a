proof-gates-1: clock-gated units against release 1.1
====================================================

We ran ``make proof-gates`` (proofs/clock_gates/clock_gates.mk, with BUILD in a scratch folder) on the release 1.1
copy (rtl/ with the two patches of eco/slice_mbs) and the release 1.2 copy (with release_1_2/clock_gates.patch on
top). Each gate was modelled as a load enable with test_enable at 0. The run took 3 min 10 s on one unit at a time
and ended with an error, because the context store was not proved.

Results
-------

=============  ===========================  ==========================================  =========  =======
unit           result                       method                                      size       time
=============  ===========================  ==========================================  =========  =======
``bin_seq``    proved                       matched registers (1,868 bits)              117,141    103.6 s
                                                                                        AND
``se_fifo``    proved                       matched registers (615 bits)                identical  1.4 s
``bs_buffer``  proved                       matched registers (482 bits)                identical  1.7 s
``nbr_store``  proved                       matched registers (1,225 bits)              5,595 AND  2.9 s
``ctx_store``  not proved                   matched registers with the input            not run    64.9 s
                                            constraint differ, sequential not run
``mbist``      proved                       sequential from reset, abc pdr              476        5.5 s
                                                                                        latches
``ring_node``  proved                       matched registers (1,193 bits)              identical  1.9 s
=============  ===========================  ==========================================  =========  =======

"Identical" means that the miter had no gates left after structural hashing, so the two forms had the same
next-state logic once the gates were taken as enables. The gate_enable pass reported the gated bits of each unit,
and they agree with the release 1.2 notes: 1,016 bits behind 19 gates in bin_seq, 450 in se_fifo, 194 bits and the
last address array in bs_buffer, 948 in nbr_store, 896 entry state bits and the tags in ctx_store, 81 in mbist and
124 in ring_node.

The matched-register proofs are unbounded and do not depend on the reset or on the clock relations. The mbist
sequential proof is unbounded too::

    Invariant F[51] : 499 clauses with 0 flops (out of 476) (cex = 0, ave = 6.66)
    Property proved.  Time =     2.61 sec

In mbist, the sequencer of release 1.1 clears the BIST write and read enables in every idle cycle, and release 1.2
holds them while its run gate is shut. Both are 0 in every idle state that is reachable from reset, which is why the
matched-register miter differs and the proof from reset passes.

Context store
-------------

The context store stays undecided. Its entry gates open for the hits of a pair command, and release 1.1 takes the
engine's updates alone. We therefore constrained update0 and update1 to come with a valid pair command, which the
arithmetic decoder's assigns make true. The matched-register miter still differed under that constraint, and we
did not find the differing bit in the time. One candidate is the mapping of release 1.1's entry states (one 896-bit
memory word) to release 1.2's 16 per-entry registers, where the bit order was assumed equal. The sequential proof was
not run because the unit has two clocks (clk and clk_bank) and the sequential model has only one. The engine's side
of the constraint was not checked either, because that check runs only after a proved match.

Failing input
-------------

A mutant copy of release 1.2 under the build folder drops ``rec_ready`` from the se_fifo write gate and ``take``
from the mbist run gate. Both proofs failed on it, as they must::

    mutant se_fifo: differs by sequential from reset in 2.5 s (outputs differ in frame 7)
    mutant mbist: differs by sequential from reset in 2.9 s (outputs differ in frame 6)

Limits
------

- Registers start at 0 in both forms before the reset cycle. Other equal power-up values were not covered by the
  sequential proof.
- The SRAM macros are black boxes with free outputs. Their contents were not modelled.
- With test_enable at 1 (``make proof-gates-scan``), bin_seq's matched-register miter differed at once, as every
  gated register then loads in every cycle. We stopped that run during bin_seq's sequential proof, so no other
  unit was run with test_enable at 1.
