Sign-off of release 1.2 (signoff-12 and signoff-13)
===================================================

Release 1.2 has its own configuration, signoff/cabac_dec_release_1_2.toml. It includes the locked limits, names the
patched copy of the RTL and bench in build/release_1_2/src and the release's netlist, and freezes nothing, since
the layout is new. Both runs are ``make signoff`` on a clean clone with an empty build folder, on a machine that held
none of the earlier builds: the flow from synthesis to GDS, the whole sign-off with ``--record``, then the project's
checks on the routed netlist (README, Building and testing).

Runs
----

signoff-12 ran on a clone of 914e2be. The flow took 15.5 minutes and wrote the same final.def as rel12-6 (sha256
bae7ff789161). The sign-off failed on one check, rtl, which stopped after 224 s with an error; the other 28 checks
passed::

    ERROR rtl          0 of 1 items passed, 224 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog:
            yosys exited with 1: build/release_1_2/src/rtl/eng_tables_pkg.sv:89: ERROR: syntax error, ...
    SIGNOFF FAIL cabac_dec_release_1_2 (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt,
            levels, faults, record

Its reading script, run again with its log kept, named the cause::

    Not mapping memory \u_ctx_store.entry_state in module \cabac_dec (write clock 24 is incompatible with other clocks).

Release 1.2 writes each of the working set's 16 entries under its own leaf gate. The reader's own help gives every
variable with an unpacked dimension as a candidate for a RAM, so ``entry_state`` became one RAM with 16 write
clocks, which the next step cannot turn into registers. The second reader that the check falls back on stopped on a
syntax error in eng_tables_pkg.sv. In release 1.1 the same array had one clock. In small test modules read with the
same commands (not kept), an array written under two clocks stayed a RAM with or without the usual memory-style
attributes, and became two registers once a continuous assignment also read it whole.

The fix (92cd729) reads the array whole through ``state_read``, which the two read loops use in its place. The
reader then takes the states for registers: the same script ran clean on the changed copy, with no RAM left.
Synthesis of the changed copy gave synth.v byte for byte that of signoff-12, so the layout is unchanged, and the
locked bench passed on it, 17 of 17, with the same figures.

The project's checks of signoff-12 ran on the rel12-6 netlist and all passed (gates-13, gates-13-slow,
gates-13-fast, power-14, eqcheck-15 in runs/runs.csv).

signoff-13 is the release run, on a clone of 92cd729. The flow took 21 minutes, with CI running beside it, and wrote rel12-6's final.def again.
The sign-off passed whole, 29 checks, in 46 minutes, and the project's checks passed after it in 15 minutes, 82
minutes in all::

    PASS  mutants      2 of 2 items passed, 1099 s
    PASS  lvs          12 of 12 items passed, 1627 s
    PASS  ir           2 of 2 items passed, 1766 s
    PASS  drc          3 of 3 items passed, 1774 s
    PASS  routing      6 of 6 items passed, 2725 s
    PASS  rtl          7 of 7 items passed, 2735 s
            note: not a full proof: 65 of 26220 compare points rest on 20000 random cycles (u_bin_seq.pic_size_q[10], ...)
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS cabac_dec_release_1_2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The rtl check proved all 103 outputs, 7,686 of 7,751 registers' next states, every register's clock, edge and
reset and all 2,890 macro inputs; the 65 points left to the random runs are of the same kind as release 1.1's 66
(``u_bin_seq.pic_size_q`` and others), and 64 runs of 20,000 cycles found no difference. The record check had no
earlier row of release 1.2 to compare with and wrote 23 figures to runs/signoff.csv. Every figure that both runs
report is the same, but the mutants. signoff-12 noted that its survivors were not tried for equivalence, because
the design held a cell that the prover could not model (its proof_model.log: no model for
``$mem_v2``, the unmapped RAM). signoff-13 has no such note, proved mutant
1 equivalent and replaced it, and caught 29 of 30 and 16 of 20, with the survivors 14, 90, 91, 95 and 104.
The project's checks are gates-14, gates-14-slow, gates-14-fast, power-15 and eqcheck-16 in runs/runs.csv.

Figures
-------

Sign-off's slack of rel12-6 in every mode and corner (signoff-13), in ns:

========  =========  ===========  ===========  ===========  ===========
check     corner     ``func``     ``shift``    ``capture``  ``bist``
========  =========  ===========  ===========  ===========  ===========
setup     slow       +0.020       +13.486      +13.486      +0.020
setup     typical    +1.846       +17.856      +17.856      +1.846
setup     fast       +2.459       +20.352      +20.352      +2.459
hold      slow       +0.331       +0.331       +0.331       +0.331
hold      typical    +0.191       +0.191       +0.191       +0.191
hold      fast       +0.054       +0.054       +0.054       +0.054
========  =========  ===========  ===========  ===========  ===========

The worst setup path of ``shift`` and ``capture`` runs from ``rst_n``, an input that the constraints time against
``tck`` in those modes, to ``u_arith_engine.range_q[6]``, a recovery check. It reads +13.486 ns here and in r12-slack7, where r12-slack6
on the earlier machine read +14.841 ns on the same final.def (runs/rel12.rst).

Before and after
----------------

Sign-off's figures of rel12-6 (signoff-13) against those of eco-mbs-4 (signoff-eco-3), with the project's checks:

========================================  =======================  =====================
Figure                                    release 1.1 (eco-mbs-4)  release 1.2 (rel12-6)
========================================  =======================  =====================
Setup at slow, func and bist              +0.069 ns                +0.020 ns
Setup at typical and fast, func and bist  +2.15, +2.74 ns          +1.85, +2.46 ns
Setup at slow, shift and capture          +19.05 ns                +13.49 ns
Hold, worst                               +0.062 ns                +0.054 ns
Hold, func and bist at fast               +0.108 ns                +0.054 ns
Cells at synthesis (sign-off's count)     83,021                   79,927
Cell area                                 1,430,524 um2            1,444,170 um2
Total wire length (router)                7,888,642 um             7,870,469 um
clk insertion and skew at slow            1.872 to 2.323, 0.451    2.086 to 2.639, 0.554
Lockup latches in the chains              39                       112
Workload and BIST power (power-10, -13)   51.427, 106.340 mW       35.514, 88.639 mW
Idle ratio                                9.1%                     8.5%
Sign-off's power of the BIST window       124.4 mW                 96.6 mW
Static drop VDD and VSS                   0.47%, 0.34%             0.27%, 0.25%
SRAM read-data load, worst                29.67 fF                 31.92 fF
BIST, start to acknowledge                5,137 cycles             5,137 cycles
Bench coverage, lines and branches        99.49%, 98.86%           99.56%, 98.82%
Mutants, all and control                  27 of 30, 16 of 20       29 of 30, 16 of 20
========================================  =======================  =====================

The cells of each kind that the layout added, with their power, are in runs/power-12.rst, and the slack of release
1.1 and release 1.2 in every mode from the same ``--only slack`` runs in runs/rel12.rst. The clock trees' insertion
and skew tree by tree are in runs/rel12.rst; the release run's report equals rel12-6's.

Not run on release 1.2: the four-state check with delays, and a flat timing of the hand-off models at chip level.
