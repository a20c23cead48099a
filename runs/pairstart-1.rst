Exact pair-start check
======================

The bench held PAIR_START_MAX only to its limit of 6 cycles, and the scheduling model gave 6 cycles or more where
the RTL gives 5 or 6, so it could not serve as the exact reference. Mutant 12 of the mutants check
(``nbr_store``, the next value of ``above_valid_q`` inverted outside the one-pair-wide branch) delays ``nbr_ready``
by a cycle at some pair starts and survived every run up to full-5.

Rule
----

We printed, for every pair of every bench run, the cycle count from ``pair_start`` to the first taken pair command,
the cycle in which ``bin_seq`` saw ``nbr_ready``, the slice type, position and neighbor availability, and the
working-set state at ``ps_fetch``. This was done with a ``$display`` block in a scratch copy of ``cabac_dec.sv``
that was not committed. Over the twelve runs (about 1,300 pairs):

* ``nbr_ready`` was seen in cycle 3 of every pair, and the job started in cycle 4. The prefetched above records
  were always loaded at the previous pair end, so neighbor availability, the first row, single-column pictures and
  MBAFF made no difference.
* Every pair of a P or B slice took 5 cycles. The mb_skip_flag word was always held, from the hint issued at the
  end of the previous pair.
* The first pair of every slice took 5 cycles, since initialization leaves every working-set entry free.
* Pairs of I slices took 5 or 6 cycles. A cycle trace of ``ctx_store`` showed that every 6 came from one cause. The
  first context word (word 0 for mb_type, or word 8 for the MBAFF field flag) was absent, and the victim chosen for
  it was a modified word of the same bank, so the cycle of ``ps_fetch`` went to the write-back alone::

    k=1 st=3 req=1 rw=0 ps=1 go=1 alloc=0 wb=1 vd=1 vb=0 ...
    k=2 st=4 req=1 rw=0 ps=1 go=1 alloc=1 wb=0 ...
    k=5 st=8 ... cmdv=1 c0=3 crdy=0 srdy=0 take=0
    k=6 st=8 ... cmdv=1 c0=3 crdy=1 srdy=1 take=1

The rule is written once in the interface specification (Registers, after the register table). Which entry is
replaced follows from the working set's LRU order and dirty bits, which the reference model does not track.
``model/pair_start.py`` therefore gives one value where the rule settles it from the syntax alone, and 5 to 6 for
an I slice with pairs after the first whose first word can be absent. That leaves 40 of the 47 slices of
tests/cases exact (0 for the slice that starts beyond the picture, 5 for the rest). The other seven are the first
slices of workload, short, frame, field, pcm, dense_level1 and monochrome. A script compared the model's per-pair
bounds with the printed counts of the workload, mbaff, frame, field, pcm, width, backpressure, idle, ring and scan
runs, and no pair fell outside them. The RTL reads 6 in six of the seven I slices and 5 in the short case's.

Check
-----

The model writes ``pair_start.hex`` (least and most per slice) into every case, and regenerating all cases left
every other case file unchanged. The bench compares PAIR_START_MAX of every slice with it, next to the limit of 6.
The bench cannot reach inside ``dut``, so each pair is seen only through the slice's maximum.

* All 12 runs pass on the release RTL (``tb/run.sh`` in a copy, 10.6 s for the runs).
  ``signoff run signoff/cabac_dec.toml --only design,bench --out build/signoff/h_pairstart-bench`` gave
  ``PASS bench 17 of 17 items passed, 191 s``.
* With a wrong value in a copy of the cases, ``test=mbaff`` failed with ``BENCH FAIL case mbaff slice 2:
  PAIR_START_MAX 5, the model gives 6``, and ``test=workload`` with bounds of 4 to 5 failed with ``BENCH FAIL case
  workload slice 0: PAIR_START_MAX 6, the model gives 4 to 5``.
* A hand copy of mutant 12 in a scratch RTL tripped the ``nbr_store`` assertion (``mb_done`` while the neighbors
  are not ready) in every run. With assertions off (``+verilator+noassert``), as in the mutants check, whose
  Verilog holds none, ``test=mbaff`` failed with ``BENCH FAIL case mbaff slice 0: PAIR_START_MAX 6, the model
  gives 5``.

``signoff run signoff/cabac_dec.toml --only mutants -j 3 --out build/signoff/h_pairstart-mut`` on f0bf607 took
898 s. Mutant 12 is caught in ``test=idle``::

    [  98927.1 ns] BENCH FAIL case short slice 1: PAIR_START_MAX 6, the model gives 5

==========================  ========================  ========================
Mutants caught              Before (bf58f8b)          After (f0bf607)
==========================  ========================  ========================
All modules                 26 of 30                  27 of 30 (90%)
Control logic               16 of 20                  16 of 20 (80%, one more
                                                      proved equivalent)
==========================  ========================  ========================

The survivors are 1, 13 and 20 (all) and 90, 91, 95 and 105 (control), the same causes as listed in the testbench
section (Coverage and mutants). None of them touches pair start.

Not checked
-----------

* The per-pair count in the seven multi-pair I slices, where a pair can go from 5 to 6 unseen. An exact value
  there needs a cycle model of the working set's victim choice, or a case whose I slices leave the first word held.
* A pair that comes a cycle early is seen only if every pair of its slice does.
* Pairs whose first bin waits for bitstream input, which the rule leaves out. None of the printed pairs took more
  than 6 cycles, the idle run's starved slice included.
* ``make fix-bench`` on 5ef8e78, where the model gave 5 for every slice of tests/cases/slice_mbs, failed the mbaff run
  at that case's slice 0 with ``PAIR_START_MAX 6, the model gives 5``. Run one slice at a time, five of its eight
  slices read 6: each is cut so that its data runs out a few bins after a pair start, and the engine then decides the
  tail a cycle later. The rule gained that case (a345621), the model gives 6 for those five slices and 5 for the
  other three, no other case file changed, and ``make fix-bench`` passes all 12 runs. A copy of the ECO's RTL and
  bench built in another folder from the same cases had been reported as passing with 5 in every slice; that result
  was not reproduced and is not relied on.
