Hand-off of rel12-6 on sign-off's extraction
============================================

The hand-off of rel12-6 (handoff-8) wrote the layout tool's own extraction as its SPEF, scaled by 1.11 and 0.89 in
both resistance and capacitance, and read its constraints back in the layout tool's timer. That read setup -0.056 ns
in ``func`` and ``bist``, where sign-off reads +0.020 ns on the same layout. A chip-level run with that SPEF would
have timed the element loop about 0.07 ns late. Most of that is the extraction (runs/extraction-1.rst).

Change
------

- The typical SPEF is now OpenROAD's extraction of the final DEF with the kit's rules and the technology LEF's via
  resistances (flow/extract.tcl), which is how sign-off extracts the layout. Slow and fast are that file with the
  capacitance scaled by 1.12 and 0.88 and the resistance kept, the factors that sign-off gives its corners.
- Each mode's written SDC is read back at each corner in a session of its own, on the hand-off netlist with that
  corner's SPEF and the kit's Liberty, in OpenROAD's timer with on-chip variation and recovery, removal and clock
  gating checks on. That makes 12 sessions, run two at a time.
- scripts/handoff_timing.py holds the read-back's worst setup and hold to the figures in the sign-off report that
  ``HANDOFF_SIGNOFF`` names. It fails on a difference over 5 ps, on any negative slack, and on a figure or
  read-back that is missing. Without ``HANDOFF_SIGNOFF`` it prints that nothing was compared and checks only the
  sign of the slacks.
- The timing models are still written one mode and corner per session, now from the new SPEFs.

Run
---

handoff-9 ran the recipe on the release clone's results, with the views in the build folder and sign-off's report of
the same layout (signoff-12, whose timing figures equal signoff-13's)::

   make -o gds handoff BUILD=$SCRATCH/build RESULTS=$CLONE/build/release_1_2/results \
       HANDOFF_LOG=$SCRATCH/handoff.log HANDOFF_SIGNOFF=$CLONE/build/signoff/release_1_2 THREADS=2 HANDOFF_JOBS=2

with ``$CLONE`` the release clone and ``$SCRATCH`` a folder of its own.

It passed in 7 min 34 s. The extraction took 62 s and each read-back about 40 s. A first run of the same recipe,
before a comment in flow/handoff.mk changed, passed in 7 min 22 s with the same check lines. The GDS (480 cells), LEF
(245 signal pins, three north and three south taps a rail), LVS netlist (216,805 instances), scan chains (7,715 flops
in 16 chains of 482 to 483, 112 lockup latches) and the 12 timing models were written and read back. The typical
SPEF is sign-off's line for line but the ``*DATE`` line, and the other two equal sign-off's files value for value
(scripts/spef_compare.py)::

   spef_compare: 106761 nets and 3860723 elements equal within 1e-05    (slow, against *C_UNIT 1.12 PF)
   spef_compare: 106761 nets and 3860723 elements equal within 1e-05    (fast, against *C_UNIT 0.88 PF)

The slow and fast files hold the scaled values to six digits, where sign-off changes only the header's unit.

Results
-------

Slacks in ns, differences in ps. Every worst path is the one that sign-off reports.

==========   ==========   =======   ==========   ==========   ==========
Mode         Corner       Check     Sign-off     Read-back    Difference
==========   ==========   =======   ==========   ==========   ==========
func         slow         setup     0.0195       0.0195       0.0
func         slow         hold      0.3315       0.3315       0.0
func         typical      setup     1.8460       1.8460       0.0
func         typical      hold      0.1913       0.1913       0.0
func         fast         setup     2.4587       2.4587       0.0
func         fast         hold      0.0540       0.0540       0.0
shift        slow         setup     13.4856      13.4878      +2.2
shift        slow         hold      0.3315       0.3315       0.0
shift        typical      setup     17.8555      17.8517      -3.8
shift        typical      hold      0.1913       0.1913       0.0
shift        fast         setup     20.3518      20.3487      -3.1
shift        fast         hold      0.0539       0.0539       0.0
capture      slow         setup     13.4856      13.4878      +2.2
capture      slow         hold      0.3315       0.3315       0.0
capture      typical      setup     17.8555      17.8517      -3.8
capture      typical      hold      0.1913       0.1913       0.0
capture      fast         setup     20.3518      20.3487      -3.1
capture      fast         hold      0.0539       0.0539       0.0
bist         slow         setup     0.0195       0.0195       0.0
bist         slow         hold      0.3315       0.3315       0.0
bist         typical      setup     1.8460       1.8460       0.0
bist         typical      hold      0.1913       0.1913       0.0
bist         fast         setup     2.4587       2.4587       0.0
bist         fast         hold      0.0540       0.0540       0.0
==========   ==========   =======   ==========   ==========   ==========

::

   sdc func slow: clocks clk ring_clk tck, setup 0.0195 ns (u_bin_seq.state_q[1]$_DFFE_PN0P_/Q to
       u_bin_seq.u_elem.state_q[2]$_DFFE_PN0P_/D), hold 0.3315 ns (u_trst_sync.meta$_DFF_PN0_/Q to ...)
   sdc shift typical: clocks tck, setup 17.8517 ns (rst_n to u_arith_engine.range_q[6]$_DFFE_PN1P_/RESET_B), ...
   handoff_timing: PASS, 12 modes and corners, no negative slack, against sign-off

The only differences are in ``shift`` and ``capture`` setup, on the recovery check from ``rst_n`` to
``u_arith_engine.range_q[6]``. The input delay of ``rst_n`` counts from a reference register of ``tck``. Sign-off
picks the register nearest the mean arrival at each corner on its own (``u_nbr_store.din_top_q[123]`` at slow,
``u_bin_seq.slice_bins[23]`` at typical, ``u_bs_buffer.window[120]`` at fast), while the hand-off writes one SDC per
mode for all corners, resolved with the three corners loaded, and names ``u_nbr_store.right_top_q[55]``. The
reference arrivals differ by 2 to 4 ps. The functional modes name other registers too, but their worst paths start
and end inside the block.

Timer
-----

The layout tool's timer was also tried on the same files (handoff-9-layout): the hand-off check's SDC view, run by
hand in the layout tool with one corner a session, on the views of handoff-9. It reads a corner in about 2 s against
about 40 s in OpenROAD, and its setup figures lie within 3.3 ps of sign-off's. Its hold at typical in ``shift`` and
``capture`` does not::

   handoff_timing: shift typical hold 0.1913 0.1702 -0.0211  FAIL, over 0.005 ns
   sdc shift typical: clocks tck, ... hold 0.1702 ns (u_ring_node.ring_out_data[7]$_DFF_PN0_/Q to ring_out_data[7])

Sign-off reads the hold of that output at 0.3092 ns, and its worst hold there is ``u_trst_sync.held`` at 0.1913 ns.
The layout tool reads the output's hold 0.139 ns tighter, so the read-back runs in OpenROAD.

Before and after
----------------

================================  =========================================  ==============================
Read-back on rel12-6              handoff-8                                  handoff-9
================================  =========================================  ==============================
SPEF                              layout tool, R and C x1.11 and x0.89       OpenROAD, C x1.12 and x0.88
Timer                             layout tool, slow and fast in one session  OpenROAD, one corner a session
Setup, ``func`` and ``bist``      -0.056 ns                                  +0.0195 ns (slow)
Setup, ``shift`` and ``capture``  +13.37 ns                                  +13.4878 ns (slow)
Hold, worst                       +0.070 ns                                  +0.0539 ns (fast)
Compared with sign-off            no                                         yes, within 3.8 ps
================================  =========================================  ==============================

Failure on a bad input
----------------------

handoff-9-altered ran the same command into another folder with ``HANDOFF_SIGNOFF`` on a copy of the report in which
``setup_slack_func_slow_1p08V_125C_ns`` reads 0.029516 instead of 0.019516. make stopped with an error and wrote no
stamp::

   handoff_timing: func slow setup 0.0295 0.0195 -0.0100  FAIL, over 0.005 ns
   handoff_timing: FAIL, setup of func at slow differs by -0.0100 ns
   make: *** [flow/handoff.mk:52: handoff] Error 1

Without ``HANDOFF_SIGNOFF`` the script prints ``handoff_timing: NOT COMPARED with sign-off, no sign-off report was
given (HANDOFF_SIGNOFF)`` and passes only if no slack is negative. Called by hand on a copy of the read-back files
with the hold of ``bist`` at fast set to -0.001 ns and the ``func`` slow file removed, it failed on each::

   handoff_timing: FAIL, no read-back of func at slow: [Errno 2] No such file or directory: ...
   handoff_timing: FAIL, hold of bist at fast differs by -0.0550 ns
   handoff_timing: FAIL, hold of bist at fast is negative, -0.0010 ns

Not run
-------

- ``make handoff-1.2`` itself, and the hand-offs of releases 1.0 and 1.1 (``make handoff``, ``make fix-handoff``).
  They take the same recipe, but their views were not written again here.
- A read-back session that fails (a name the SDC misses, a sourced file) was not provoked in this run.
- The timing models were written and read back for their arcs as before. No chip-level run read them against the
  netlist's timing.
