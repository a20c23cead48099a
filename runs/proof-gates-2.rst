proof-gates-2: the context store's clock gates proved
=====================================================

proof-gates-1 left the context store unproved, because its matched-register miter differed even with the engine's
updates constrained to come with a valid pair command. We read the differing bits from the miter's counterexample
and found a matching fault, not a difference in the design. With the matching fixed, all seven units are proved
with test_enable at 0, and ``make proof-gates`` passes.

Cause
-----

A SAT run on the constrained miter (Yosys ``sat`` with the miter's outputs kept) gave a present state and input
under which 22 next-state bits differed (name, release 1.1 value, release 1.2 value). All of them were entry state
bits::

    DIFF \u_miter.gold_entry_state[31].d 1 0
    DIFF \u_miter.gold_entry_state[847].d 0 1
    ...
    DIFF \u_miter.gold_entry_state[871].d 0 1

We then filled one entry with a single set bit in the bank word (fill_valid[3] set, all other state 0) and read
which next-state bit of each form took it:

==========================  ==========================  ==========================
fill                        release 1.1 bit             release 1.2 bit
==========================  ==========================  ==========================
entry 0, bank word bit 0    ``entry_state[0][49]``      ``entry_state[889]``
entry 0, bank word bit 56   ``entry_state[0][0]``       ``entry_state[840]``
entry 1, bank word bit 0    ``entry_state[0][105]``     ``entry_state[833]``
entry 8, bank word bit 0    ``entry_state[0][497]``     ``entry_state[441]``
==========================  ==========================  ==========================

Release 1.1 writes all entries from one process, so Yosys keeps the states as a memory and joins its 16 words of 56
bits into one word with entry 0 in the low bits. Release 1.2 writes each entry under its own gate, so the states are
one 896-bit vector with entry 0 in the high bits. Inside an entry the bits have the same order in both. The old
mapping took bit ``i`` to bit ``i``, which paired entry 0 of one form with entry 15 of the other.

Fix
---

- prove_unit.py maps release 1.1's bit ``i`` to release 1.2's bit ``56 * (15 - i / 56) + i mod 56``.
- The register cut now records each bit's clock edge and clock, and the matched-register proof fails where a
  matched bit has another clock in release 1.2. The context store has registers on ``clk`` and on ``clk_bank``, and
  the combinational proof holds for any relation of the two clocks only where every bit keeps its clock.
- After the engine check, the ``cabac_dec`` of release 1.2 is elaborated with both units as black boxes. It must
  connect cmd, cmd_valid, update0 and update1 of ``u_ctx_store`` and ``u_arith_engine`` to the same nets.
- cells.sv gives the function of ``sg13g2_mux2_2``, which the clock mux instantiates, so that ``cabac_dec``
  elaborates.
- The mutant of ``make proof-gates`` also drops ``hit_one`` from the context store's entry gate enable.

The sequential model with ``clk_bank`` as a gated ``clk`` was not needed and was not built.

Results
-------

We ran ``make proof-gates`` with BUILD in a scratch folder on 2 cores. Every unit was proved. The run took
5 min 1 s with the mutant and exited 0.

=============  ======================================================  ===========  ==========  =======
unit           method                                                  bits         size        time
=============  ======================================================  ===========  ==========  =======
``bin_seq``    matched registers                                       1,868        117,141     115.7 s
                                                                                    AND
``se_fifo``    matched registers                                       615          identical   1.3 s
``bs_buffer``  matched registers                                       482          identical   1.4 s
``nbr_store``  matched registers                                       1,225        5,595 AND   2.4 s
``ctx_store``  matched registers with the input constraint             1,665        27,224 AND  85.4 s
``mbist``      sequential from reset, abc pdr                          476 latches  11,296 AND  5.2 s
``ring_node``  matched registers                                       1,193        identical   2.5 s
=============  ======================================================  ===========  ==========  =======

For the context store:

=============================  ==========================  ==========================
                               proof-gates-1               proof-gates-2
=============================  ==========================  ==========================
entry state mapping            bit ``i`` to bit ``i``      by entry, as above
miter size                     56,166 AND                  27,224 AND
miter result                   SATISFIABLE in 0.10 s       UNSATISFIABLE in 0.97 s
engine keeps the constraint    not run                     proved in 1.6 s
wiring in ``cabac_dec``        not checked                 same nets, 2.3 s
=============================  ==========================  ==========================

The engine check is combinational. ``arith_engine`` drives update0 and update1 from ``res_valid``, which contains
``cmd_valid``, and from ``cmd.op == CMD_PAIR``, so the constraint holds in every state. The engine's RTL is the same
in both releases.

What is proved
--------------

For every present state and every input in which update0 or update1 is 1 only with ``cmd_valid`` and a pair
command, release 1.2's context store, with each gate taken as a load enable and test_enable at 0, gives the same
next state and outputs as release 1.1's. Release 1.2's ``cabac_dec`` meets that assumption, because the engine keeps
it for any state and input and both units share those nets. The difference was in the matching only, so no input
sequence reaches a differing state.

Failing inputs
--------------

Each check was run once on a copy of release 1.2 with one change, and each failed as it must:

=====================================================  ===========================================================
change                                                 result
=====================================================  ===========================================================
``hit_one`` dropped from the entry gate enable         matched registers differ (155.7 s on one core)
hint word registers clocked by ``clk_bank``            unmatched, 30 bits on another clock (32.2 s)
``cabac_dec`` ties the store's update1 to update0      not proved, update1 on other nets (123.0 s)
proof-gates-1 mapping, release 1.2 as it is            matched registers differ (64.6 s)
=====================================================  ===========================================================

In ``make proof-gates`` the mutants gave::

    mutant se_fifo: differs by sequential from reset in 3.2 s (outputs differ in frame 7)
    mutant mbist: differs by sequential from reset in 2.8 s (outputs differ in frame 6)
    mutant ctx_store: matched registers differ, sequential proof not run

Limits
------

- The gates are modelled as load enables. The gate cell's latch timing and glitches are not checked here.
- The SRAM macros are black boxes with free outputs, and their contents were not modelled.
- The context store's mutant is caught by the matched-register miter, which can also differ in unreachable states.
  It shows that the proof is sensitive to the gate, not that the mutant is reachable.
- ``make proof-gates-scan`` (test_enable at 1) was not run again.
- The make target is not included from the top Makefile, so it was run as
  ``make -f Makefile -f proofs/clock_gates/clock_gates.mk proof-gates``.
