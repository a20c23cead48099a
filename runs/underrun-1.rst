Bin count of a slice cut short
==============================

The bench run ``test=frame`` failed on slice 0 of case damaged, whose data are cut to half its words (RTL of
d0864a7, ``tb/run.sh frame``)::

    frame             1.0 s  BENCH FAIL case damaged slice 0: SLICE_BINS 1902, the model decodes 1903

Cause
-----

The interface specification (Output records, cause 1) leaves uncounted only the bin that needs a bit beyond the
word flagged ``bs_last``. The model counts a bin once its renormalization bits are read, so every bin before the
failing one counts. In this slice the last pair of the engine held a prefix bin of coeff_abs_level_minus1 (bin 0)
and the sign bin (bin 1). Bin 0 had all its bits and only the sign bin ran short. The engine raised ``underrun``
for the whole pair, and ``bin_seq`` ended the slice without counting bin 0.

The same fault also loses records. Bin 0 can be the sign bin of a level or the bin that ends a significance map,
with the next level's first prefix bin as bin 1. The LEVEL or BLOCK record of bin 0 was then missing before
SLICE_END. The bench's own cases do not reach this, but cut slices made from the model do (below).

Fix
---

- The engine registers, in the first cycle of its end-of-slice check, whether bin 0's own bits are in the window
  (``tail_fit0_q``), beside the registered count of the whole pair. In the second cycle it raises
  ``underrun_bin0`` with ``underrun``.
- In the abort cycle ``bin_seq`` passes the event on as ``part_bin0``. ``seq_elem`` registers bin 0's event into
  its record register as a take would, and the BLOCK or LEVEL word is written in the next cycle. ``bin_seq``
  registers the bin and adds it to SLICE_BINS in the next cycle.
- END waits while the element decoder writes a record, so SLICE_END follows the partial pair's record.

Nothing of this reaches the command, element, state or ``ready_q`` registers of the decode loop. The only new
terms on loop outputs are the compare of bin 0's bit count into ``tail_fit0_q`` and the record-push flop of
``seq_elem``.

Results
-------

The bench was run with ``tb/run.sh`` on a copy of the working tree that became commit e9ff6a6. All 12 runs pass::

    workload          0.6 s  BENCH PASS
                   FIGURE bins_per_cycle 1.671
    frame             1.1 s  BENCH PASS
    all runs          6.2 s

The partial-pair record path was checked on 72 more cut slices, made by the model from a P slice and an I slice
of the damaged case's size with three seeds each and cut at word boundaries. In 52 of them the element just
before the failing one wrote a LEVEL or BLOCK record, and 20 are cut at other points. They were written as case
damaged in a scratch copy of tests/cases and run in batches of six through the bench's ``test=frame``. The new
RTL passes all twelve batches. The old RTL (d0864a7) fails ten of them, eight on a missing LEVEL or BLOCK record
before SLICE_END and two on SLICE_BINS. These slices are not in tests/cases, because the case files come from
the model's case script.

Placement with ``make place BUILD=build/h_underrun THREADS=4`` (synthesis, floorplan and placement, func, slow
corner, ideal clocks):

==========================  =======================  =======================
Figure                      Before (place-loop4-2)   After (underrun-1)
==========================  =======================  =======================
RTL                         0d9eabf                  e9ff6a6
Cells at synthesis          82,437                   82,750
Worst setup slack           +0.12 ns                 +0.12 ns
TNS                         0                        0
Worst hold (ideal clocks)   not recorded             -0.57 ns
Utilization                 not recorded             52.1%
==========================  =======================  =======================

The worst path stays on the element side, now from the element register instead of the lookahead::

    Startpoint: u_bin_seq.u_elem.e_q[47]$_DFFE_PN0P_
    Endpoint: u_bin_seq.u_elem.state_q[20]$_DFFE_PN0P_
                                      6.83   data arrival time
                                      6.95   data required time
                                      0.12   slack (MET)

The sign-off groups were run on the same tree with ``signoff run signoff/cabac_dec.toml --only lock,design,bench
--out build/h_underrun/signoff``. With the pending row still listed, the bench group failed on that row alone
(``nothing fails under the pending row cabac_dec:bench:run/test=frame: remove the row``). With the row removed::

    PASS  bench        17 of 17 items passed, 112 s
    SIGNOFF PARTIAL cabac_dec (not signed off): 3 passed; not run: coverage, mutants, ...

Not checked: the clock tree and routing stages, the other modes and the fast corner, gate-level simulation,
coverage and mutants. The 313 extra cells at synthesis were not traced to their logic.
