Element decoder paths into the context-state registers
======================================================

The first routed layout misses setup on paths that end in the element decoder's context-state registers
(``u_bin_seq.u_elem.state_q``) and its level register (``below_q``). Placement reads these paths about 0.5 ns better
than the routed design, so we aimed for +0.45 ns at placement on every flop input of ``u_bin_seq.u_elem``, with no
other path group under +0.12 ns and the workload still at 1.65 bins a cycle or more. The target was not reached and
the RTL is unchanged. The runs below show that the element decoder cannot reach it alone, because the engine's bin 1
value arrives too late for every register that takes the outcome of a pair.

Every run is synthesis, floorplan and placement of the RTL of 2a3c074 (``make place THREADS=4`` in a folder of
build/h_timing), func mode, slow corner, ideal clocks and placement wire estimates. The slacks per endpoint were read
with an OpenROAD script of the build folder (``read_db``, ``read_sdc constraints/func.sdc``, the flow's setup,
``estimate_parasitics -placement``, ``report_checks -to [get_pins u_bin_seq.u_elem.*/D]``).

Where the paths start
---------------------

Run seqpath-1a places the unchanged RTL. It has 82,750 cells at synthesis and meets setup by +0.12 ns, on the
element side as in earlier runs::

    Startpoint: u_bin_seq.u_elem.e_q[47]$_DFFE_PN0P_
    Endpoint: u_bin_seq.u_elem.state_q[20]$_DFFE_PN0P_
                      6.83   data arrival time
                      6.95   data required time

Of the 669 flop data inputs of the element decoder, 469 are under +0.45 ns. Their worst paths by start register:

=============================================  ==============================  ============
Start                                          Worst end in ``u_elem``         Slack (ns)
=============================================  ==============================  ============
``e_q``, element register                      ``state_q[20]``                 +0.125
``look_q``, one-bin lookahead                  ``state_q[20]``                 +0.135
``p_q``, job parameters                        ``state_q[19]``                 +0.180
``sig_map_q``, significance map                ``state_q[20]``                 +0.201
``state_q`` through the engine                 ``below_q[32]``                 +0.161
``state_q`` through the engine                 ``modes_q[26]``                 +0.175
``state_q`` through the engine                 ``look_q[1][50]``               +0.214
``u_arith_engine.range_q``                     ``below_q[32]``                 +0.212
``ready_q``                                    ``state_q[20]``                 +0.241
``cmd_q``                                      ``below_q[32]``                 +0.250
``u_ctx_store.entry_tag``                      ``e_q[76]``                     +0.274
``pend_q``                                     ``state_q[20]``                 +0.321
=============================================  ==============================  ============

For comparison, the engine's own range register is at +0.200 ns from ``state_q[0]``. The paths are of two kinds:

- From the element registers: two element steps from the one-bin lookahead, the descriptors of the next command,
  the search of the six working-set words and the pick by the pair's outcome, as the design plan's decode loop
  describes.
- From the context states through the engine's pair into every register that the outcome picks.

The engine's bin 1 value
------------------------

Run seqpath-1d places a copy in which ``seq_elem`` takes the engine's result and state updates through flops of its
own. The copy is wrong in function and was made for timing only. Arrival at those flops:

===================  ============  ============
Engine output        Arrival (ns)  Slack (ns)
===================  ============  ============
``res_valid``        3.88          +3.03
``res_bin0``         4.35          +2.46
``res_count``        4.88          +2.08
``update0_state``    5.88          +0.96
``update1_state``    6.35          +0.57
``res_bin1``         6.52          +0.34
===================  ============  ============

Bin 1's value reaches the decoder 6.52 ns after the clock and leaves +0.34 ns into a bare flop. Every register that
the outcome picks (element, lookahead, command, pending, states, ready, map contexts, level registers, modes) needs at
least a select on it and the buffering to most of the decoder's 669 flops. Those endpoints therefore end near the
engine's own range register, below +0.45 ns, whatever the decoder does before the select. In this copy synthesis also
moved the outcome select ahead of the element steps, which put the element paths at -0.92 ns, so the run tells
nothing about those.

Changes tried
-------------

Run seqpath-1b changes ``seq_elem`` in three ways:

- A registered lookahead two bins deep (four elements) makes the next command one element step from registers. The
  lookahead of the next cycle is then two steps deep, as the one-bin lookahead was before. A level that ends four bins
  deep after an inferred last coefficient takes the index below it from the pair's own significance events.
- The state updates of both bins are formed in the decoder from the registered states for each outcome, as the
  engine forms them, instead of being taken from the engine.
- Every register that the pair changes is formed for each outcome from registers, so that the result only picks.

Run seqpath-1c keeps the last two without the two-bin lookahead.

==================================  ====================  ====================  ====================
Figure                              seqpath-1a            seqpath-1b            seqpath-1c
==================================  ====================  ====================  ====================
RTL                                 2a3c074               two-bin lookahead     outcome candidates
Cells at synthesis                  82,750                92,696                86,676
Cell area at placement              2,215,175 um2 (52%)   2,281,423 um2 (53%)   2,275,486 um2 (53%)
Worst setup slack                   +0.12 ns              -0.56 ns              +0.02 ns
TNS                                 0                     -36.37 ns             0
Worst ``u_elem`` input              +0.12 ns              -0.56 ns              +0.02 ns
``u_elem`` inputs under +0.45 ns    469 of 669            not counted           564 of 669
Engine ``range_q``                  +0.20 ns              -0.14 ns              +0.01 ns
Worst hold (ideal clocks)           -0.57 ns              -0.57 ns              -0.62 ns
==================================  ====================  ====================  ====================

Run seqpath-1b fails on the job start (``u_bin_seq.field_q`` to ``state_q[0]``, -0.56 ns), and the engine's range
register falls to -0.14 ns. Its 10,000 more cells spread the decode core and come within 300 cells of the size
check's bar of 93,000 (1.5 times the planned 62,000). Run seqpath-1c adds 3,900 cells and is worse everywhere, including the engine loop,
which it does not change. The engine's range register moved from +0.20 to +0.01 ns between 1a and 1c with the engine
unchanged, so a gain under about 0.2 ns cannot be read from a single placement.

Function
--------

The testbench (``tb/run.sh``) was run on the copy of seqpath-1b. All 12 runs pass with ``FIGURE bins_per_cycle
1.671`` and ``FIGURE pair_start_max 6``, the figures of the unchanged RTL, so the two-bin lookahead gives the same
records and the same schedule::

    workload          0.7 s  BENCH PASS
                   FIGURE bins_per_cycle 1.671
    all runs          8.4 s

No assertion message appears in the logs. Whether the bench build enables the RTL assertions (the lookahead and the
state updates are compared there) was not checked. Runs seqpath-1c and seqpath-1d were not simulated.

What is needed
--------------

- The endpoints that take the pair's outcome are bounded by the engine's bin 1 path (bin 1's compare and value in
  ``arith_engine``), not by the element decoder. +0.45 ns at placement for them needs about 0.3 ns off that path in
  the engine, or a margin judged against the engine's own loop.
- For the paths from the element registers into ``state_q``, a shallower candidate path costs lookahead registers
  and element steps. The form of 1b costs 10,000 cells and loses more in placement than it gains. A lookahead that
  holds only the fields the steps and descriptors read was not tried.

Not run: the sign-off groups (no RTL change), clock tree and routing of any variant, the other modes and the fast
corner.

Commands
--------

Each variant was placed from a copy of the tree at 2a3c074 with its own ``rtl/seq_elem.sv``::

    make place BUILD=build/h_timing/base THREADS=4       # seqpath-1a
    make place BUILD=build/h_timing/try1t4 THREADS=4     # seqpath-1b, the same slacks as build/h_timing/try1 at 2 threads
    make place BUILD=build/h_timing/try2 THREADS=4       # seqpath-1c
    make place BUILD=build/h_timing/e1 THREADS=4         # seqpath-1d

The endpoint reports come from build/h_timing/elem_slack.tcl, elem_from.tcl, count.tcl and res.tcl, run with the
flow's place-and-route command and ``RESULTS``, ``PROJECT`` and ``ODB`` set to the run.
