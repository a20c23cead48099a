proof-mutants-1: the five surviving mutants of release 1.2
==========================================================

Release 1.2's sign-off (signoff-13) left mutants 14, 90, 91, 95 and 104 alive, and the bench notes traced them to
redundant or unreachable logic without proof. We wrote each as a patch on a copy of release 1.2's RTL
(``proofs/mutants``) and proved it equal to the design from reset with Yosys, SymbiYosys and yices. The run was
``make -f Makefile -f proofs/mutants/mutants.mk proof-mutants`` with three jobs at a time. It took 5 min 13 s and
gave every expected verdict.

Each patch reproduces the cell that the sign-off's mutant tool changed, found in its mutated netlist: the one
instance of the step function (``s2[0][1]``, ``s3[1][0][0]``, ``i_zero``) and the one outcome of ``top_of``
(``[0][1]``) that it reads.

Results
-------

=======  ============  ====================================  =========================================  ======
mutant   unit          invariants and input rules            result                                     time
=======  ============  ====================================  =========================================  ======
14       arith_engine  command rule, proved on seq_elem      proved, 996 of 996 points                  22 s
90       seq_elem      map index invariant, engine rule and  proved, 4,278 of 4,278 points              162 s
                       sequencer rule, each proved
91       seq_elem      lookahead invariant, proved           proved, 4,348 of 4,348 points              181 s
95       seq_elem      none                                  proved, 4,348 of 4,348 points              138 s
104      seq_elem      lookahead invariant, proved           proved, 4,348 of 4,348 points              152 s
=======  ============  ====================================  =========================================  ======

The rule jobs took 1 s (engine rule on arith_engine), 6 s (command rule on seq_elem) and 7 s (sequencer rule on
bin_seq). Every proof has a base case (both copies from reset to depth 3, outputs and register pairs compared),
where needed an invariant proof by k-induction on the original, and an induction step over every matched signal
(``equiv_induct -seq 1``). Mutated signals that differ where they reach no register (``other_ends0`` and ``ends0``
for 14, ``top_of`` and ``top_next`` for 90) are left out of the matching, and everything they drive is matched.

::

    mutant_90: proved, input rules engine_rule, sequencer_rule proved (seq_elem; base PASS, invariants PASS,
      induction 4278 of 4278 points; 162 s): 4278 points
    mutant_0: differs (seq_elem; base FAIL; 14 s): outputs differ from reset
    mutant_14_free: differs (arith_engine; base FAIL; 1 s): outputs differ from reset

Why they survive
----------------

- 14 is not equal at the engine's own ports. Without the command rule the base case finds a difference in two
  cycles: an init command loads offset 508 from the window, then a pair command whose bin 0 is not regular or
  bypass and whose ``bin1_one`` is valid gives ``res_count`` 2 instead of 1. The element decoder never builds such
  a command, since bin 1 after a terminate bin of 1 would follow the end of the slice or the I_PCM escape. The
  rule was proved on ``seq_elem``, whose ``cmd`` reaches the engine unchanged, so no test of the top can catch 14.
- 90 needs the map index invariant: within a significance map the level index equals the map index, and while a
  pair command is pending the lookahead after a 0 stands one index further than the element. It also needs the
  engine to answer only a valid command and the sequencer to load no pair command as a raw one. Both rules were
  proved on their units.
- 91 and 104 need the lookahead invariant: the lookahead after a 1 is never a P-slice mb_type, and the one after
  a 0 is one only at bin 1. It holds for any inputs.
- 95 is equal without any invariant. The mvd branch leaves the phase as the default does.

Failed attempts
---------------

- Two copies of ``seq_elem`` in one miter, proved by ABC's PDR with free inputs, gave a counterexample for 104 after
  18 min. Two unchanged copies failed the same way at cycle 4. The cause was out-of-range reads of ``sig_run``,
  whose undefined value the solver chose for each copy on its own. The flow now ties undefined values to zero in
  both copies.
- k-induction on the two-copy miter, with every register pair asserted equal, had no answer for 104 after 25 min
  and for 95 after 20 min. ABC's ``ind`` on the same model had none after 15 min. Matching the copies signal by
  signal, so that the mutant reads the original's state, brought the induction step to under 3 min.
- The equivalence induction could not prove the lookahead invariant as a matched point. It is now proved on the
  original by k-induction and assumed in the induction step.

Failing demonstration
---------------------

- ``mutant_0`` (the phase compare in ``ahead_tag``, which the workload test catches) differs at cycle 2. A job of
  kind 16 (residual) with category 5 starts in cycle 1, and in cycle 2 a pending command with ready states drives
  ``word_tag`` from the level contexts instead of the map contexts.
- ``mutant_14_free`` differs at cycle 2, as above.
- The engine rule was also run by hand on a copy of ``arith_engine`` whose ``res_valid`` no longer requires
  ``cmd_valid``, and failed.

Not checked
-----------

- The base case compares the outputs, the register pairs and the invariants in the first three cycles. The
  induction step assumes every matched signal equal in one cycle, and the internal signals of the reset cycle are
  not compared by the base case. In that cycle both copies hold their reset values (idle lookahead, offset 0
  against range 510), where the changes of 14, 91 and 104 are inactive and that of 95 gives the original phase.
  This was read from the patches, not proved.
- The patches follow the mutated netlist's cells. The patched RTL was not simulated against that netlist.
- The rule checks read ``bin_seq`` with a clock gate model that passes the clock.
