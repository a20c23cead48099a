bist-reset-1: resets in the middle of a March C- run
====================================================

The SRAM datasheet allows ``A_BIST_EN`` to change only with a cycle of ``A_MEN`` and ``A_BIST_MEN`` low before and
after the change. A reset of the core or of the TAP during a March C- run must therefore take ``A_BIST_MEN`` low a
cycle before ``A_BIST_EN`` falls. We checked this on ``mbist`` of release 1.2 in a unit bench
(``tests/units/mbist_reset``), which ``make mbist-reset`` runs in the simulator on a copy of the release RTL and on a
mutant of it.

Bench
-----

The bench drives ``mbist`` alone, with ``srst`` taken from the core reset through two flops as ``cabac_dec`` does
and with all macro read data at 0. It samples the 13 ``A_BIST_EN`` and ``A_BIST_MEN`` outputs on every ``clk`` edge.
Where ``A_BIST_EN`` of a macro differs between two samples, ``A_BIST_MEN`` of that macro must be low in both samples
and in the next one, which is how the SRAM wrapper checks the rule. ``A_MEN`` is not seen by the bench, because the
decode side drives it and ``bist_hold`` keeps that side in reset.

Each scenario starts a run on all 13 macros with both backgrounds, waits for the sequencer to enter ``MARCH``, and
then interrupts it. After 40 cycles ``A_BIST_EN`` and ``A_BIST_MEN`` must be low and the sequencer idle.

============  ==============================================================  =====
scenarios     interruption                                                    count
============  ==============================================================  =====
1 to 18       ``rst_n`` for 1, 5 or 9 cycles, 100 to 105 cycles into MARCH    18
19 to 24      ``trst_n`` for 3 cycles with ``bist_mode`` cleared, 300 to 305  6
              cycles into MARCH
25            ``bist_mode`` cleared alone, 500 cycles into MARCH              1
26            none, a full run that must set every done bit                   1
============  ==============================================================  =====

The target passes only if release 1.2 finishes with no breach and the mutant ends in error with at least one
``BREACH`` line. The mutant is ``abort_mutant.patch``, which clears ``A_BIST_EN`` on the same edge as
``A_BIST_MEN`` when the sequencer sees an abort in ``MARCH``.

Results
-------

We ran ``make mbist-reset`` with BUILD in a scratch folder on one core (run bist-reset-1). It took under a second
and exited 0::

    RESULT 26 scenarios, 676 A_BIST_EN changes, 0 breaches
    RESULT 26 scenarios, 676 A_BIST_EN changes, 287 breaches
    BREACH scenario 1 macro 0: A_BIST_EN 1 -> 0 with A_BIST_MEN 1/0

=============  ===================  ========  ========================================
RTL            A_BIST_EN changes    breaches  outcome
=============  ===================  ========  ========================================
release 1.2    676                  0         passes, full run done on all 13 macros
abort mutant   676                  287       fails in every interrupted scenario
=============  ===================  ========  ========================================

In the mutant, each ``rst_n`` scenario and the ``bist_mode`` scenario gives 11 breaches and each ``trst_n`` scenario
gives 13. The march is past address 63 at the first two kinds of interruption, and the two context banks (64 words)
get no access there, so their ``A_BIST_MEN`` is already low.

In release 1.2 the asynchronous ``rst_n`` clears the synchronized ``bist_mode``, and ``trst_n`` clears the
handshake's ``running`` flag, so the sequencer sees an abort on the first ``clk`` edge. It drops ``A_BIST_MEN``
there and passes through its drain and disable cycles before ``A_BIST_EN`` falls. ``srst`` arrives two edges later
and finds ``A_BIST_MEN`` low.

The target was also seen to fail. With a patch that only adds a blank line to ``mbist.sv`` in place of the mutant,
and with the synchronous-reset mutant below, it stopped with ``the abort mutant passed the bench``. Without
PDK_ROOT it stops before the simulator runs.

Not covered
-----------

- A mutant whose synchronous reset clears ``A_BIST_EN`` at once, instead of one cycle after ``A_BIST_MEN``, also
  passes the bench. The abort has taken ``A_BIST_MEN`` low before ``srst`` arrives, so the two forms act the same
  whenever ``srst`` follows ``rst_n``. A difference would need ``srst`` without ``rst_n``, which ``cabac_dec`` does not
  produce.
- ``A_MEN`` is not checked here. The SRAM wrapper checks it at every macro in the top-level testbench.
- Resets at other points of the run (later elements, the checkerboard background, ``DRAIN`` and ``QUIET``),
  ``scan_mode`` and ``test_enable`` at 1, and macro read data other than 0 were not simulated.
- The bench ran on the RTL only, not on a netlist, and only in the project's simulator.
