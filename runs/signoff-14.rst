signoff-14: release run of release 1.3
======================================

``make signoff`` on a clean clone of 089871f, with an empty build folder, on the machine of the release 1.2 runs.
Sign-off command 1.6d, OpenROAD 26Q2, the tools of tools/README.rst. The flow took 14 minutes and wrote r13-8's
final.def byte for byte (sha256 5c28de933418; final.v 2bf3acaa0780). The sign-off took 31 minutes, the project's
checks 9, 55 minutes in all::

   PASS  slack        84 of 84 items passed, 304 s
   OPEN  goals        7 of 8 items passed, 0 s
           fail setup_slack_ns: 0.080017 (at least 0.15) [open: ...]
   SIGNOFF OPEN cabac_dec_release_1_3 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt,
   levels, faults, record

Every check passed but release 1.3's own goal of +0.150 ns of setup slack at slow, which signoff/pending lists. The
project's checks all passed on the routed netlist: scan shift through the 16 chains, four-state reset, the BIST
run (5,137 cycles), power and idle ratio (power-16), SRAM read-data loads (43.6 fF worst), the clock tree report,
the neighbor record, the equivalence of the placed netlist with the RTL (eqcheck-17), and the scan shift and BIST
runs with the routed delays at slow and fast (gates-15-slow, gates-15-fast).

Worst paths
-----------

At slow in ``func`` and ``bist`` the worst setup path runs from ``u_bin_seq.u_elem.state_q[0]`` to the working set's
``u_ctx_store.entry_state[6][6][5]`` (+0.080 ns), leg A of the decode loop (runs/rel13.rst). In ``shift`` and
``capture`` it is the recovery check from ``rst_n`` to ``u_bin_seq.slice_bins[2]`` at slow (+16.370 ns) and to
``u_bin_seq.u_elem.p_q[28]`` at fast (+21.479 ns), with ``u_mbist.read_addr1[0]`` as the reference pin of the port
budgets. The worst hold path in every mode and corner is the ``trst_n`` synchronizer's second stage
(``u_trst_sync.meta`` to ``u_trst_sync.held``): +0.111 ns at fast, +0.332 ns at slow.

Before and after
----------------

Sign-off's slack of rel12-6 (signoff-13) against r13-8 (signoff-14), in ns:

========  =========  ===================  ===================  ===================  ===================
check     corner     ``func``             ``shift``            ``capture``          ``bist``
========  =========  ===================  ===================  ===================  ===================
setup     slow       +0.020 / +0.080      +13.486 / +16.370    +13.486 / +16.370    +0.020 / +0.080
setup     typical    +1.846 / +1.918      +17.856 / +19.636    +17.856 / +19.636    +1.846 / +1.918
setup     fast       +2.459 / +2.516      +20.352 / +21.479    +20.352 / +21.479    +2.459 / +2.516
hold      slow       +0.331 / +0.332      +0.331 / +0.332      +0.331 / +0.332      +0.331 / +0.332
hold      typical    +0.191 / +0.192      +0.191 / +0.192      +0.191 / +0.192      +0.191 / +0.192
hold      fast       +0.054 / +0.111      +0.054 / +0.111      +0.054 / +0.111      +0.054 / +0.111
========  =========  ===================  ===================  ===================  ===================

========================================  =======================  =====================
Figure                                    release 1.2 (rel12-6)    release 1.3 (r13-8)
========================================  =======================  =====================
clk endpoints under +0.150 ns at slow     73                       15
Workload power, same kind of extraction   35.19 mW (power-17)      33.79 mW (power-16)
  cells: registers, logic, clock tree     9.03, 14.64, 11.23 mW    9.04, 13.83, 10.64 mW
Workload power, each on its own           35.51 mW (power-13)      33.79 mW (power-16)
Idle ratio, same kind of extraction       8.6%                     9.3%
BIST window power                         88.45 mW                 88.12 mW
Sign-off's power for IR, drop             96.6 mW, 0.27%           96.2 mW, 0.25%
Cells placed (sign-off)                   105,999                  107,087
Cell area                                 1,444,170 um2            1,436,274 um2
Wire length                               7,870,469 um             7,755,469 um
clk insertion at slow, skew over trees    2.09 to 2.64, 0.55 ns    2.25 to 2.64, 0.40 ns
Mutants, all and control                  29 of 30, 16 of 20       29 of 30, 16 of 20
Coverage, lines and branches              99.56%, 98.82%           99.57%, 98.82%
========================================  =======================  =====================

Cells of the two netlists by kind (final.v):

==============================  ==========  ==========
kind                            rel12-6     r13-8
==============================  ==========  ==========
flops                           7,732       7,732
lockup latches                  112         112
clock gates                     110         110
clock tree and skew buffers     2,501       2,201
hold buffers                    2,349       2,520
other buffers and inverters     31,572      33,758
logic                           60,319      59,345
ties                            1,300       1,302
antenna diodes                  4           7
fill and decap                  151,846     149,157
==============================  ==========  ==========

The workload power of release 1.2 in power-13 came from the layout tool's extraction, about 6% more capacitance a net
than OpenROAD's (runs/extraction-1.rst). power-17 measures rel12-6 again with OpenROAD's extraction of the same
layout (the typical SPEF of handoff-9), so that the two releases compare on one kind of extraction: release 1.3 draws
1.4 mW (4%) less, mostly in the logic and the clock tree, with fewer skew buffers. The idle ratio rose from 8.6% to
9.3%, since the idle power's clock share grew by 0.13 mW while the workload fell.

What was not run: the typical corner's hold was not compared against a hold limit of its own (sign-off times it,
and it passes); hold at fast with less than nominal resistance is not timed (DR-33).
