ECO of the SLICE_MBS count: cases, patch and layout (eco-mbs-1 to eco-mbs-4)
==============================================================================

Release 1.0 counted a skipped MBAFF top macroblock into SLICE_MBS at its own end, before the bottom's mb_skip_flag and
mb_field_decoding_flag had decided its field flag and released its MB record (design review DR-27). The fix is an
ECO on the routed database of release 1.0 (eco/slice_mbs): the count takes such a top in the cycle its record leaves.

Cases on the release RTL
------------------------

The model writes eight slices into tests/cases/slice_mbs, each cut at the first whole word where its decoder stops as
wanted. To see every slice, the bench ran each one alone (a folder per slice, not committed) on the release 1.0 RTL
with the bench patch, through ``signoff run --only bench``:

::

    fail run/test=s0: BENCH FAIL case slice_mbs_0 slice 0: SLICE_MBS 11, the model completes 10 macroblocks
    fail run/test=s1: BENCH FAIL case slice_mbs_1 slice 0: SLICE_MBS 7, the model completes 6 macroblocks
    fail run/test=s2: BENCH FAIL case slice_mbs_2 slice 0: SLICE_MBS 7, the model completes 6 macroblocks
    fail run/test=s3: BENCH FAIL case slice_mbs_3 slice 0: SLICE_MBS 7, the model completes 6 macroblocks

Slices 0 to 3 are the four waiting-top stops (MBAFF P and B, data out in the bottom's skip flag or field flag), and
each reads one too high. Slices 4 to 7 (a coded bottom that fails after the top's record left, and two frame skip
runs that end in an error) pass on the release RTL, as they should. The same folder in the ``mbaff`` run stops at
slice 0 with the same message. On the patched copy all 12 bench runs pass (``make fix-bench``: design 14 of 14, bench
17 of 17 items).

Patch
-----

The patched copy synthesized to 83,034 cells in 1.5 minutes (the release's synthesis gave 83,319; only the cones of
the changed registers are taken). ``make fix-patch`` printed before any layout step:

::

    eco_cone: 16 registers, 109 cells added, 70 cells removed, 210 nets changed (109 new, 29 read, 88 of the old cone)

The bounds in signoff/cabac_dec_slice_mbs.toml were set from that line before the layout ran: ``cells_moved`` at 0,
``cells_added`` at most 130 (a fifth more for antenna diodes and repair buffers) and ``nets_rerouted`` at most 420
(as many nets again as the router may move beside the changed ones).

Layout
------

Each attempt started from the release's routed database (final-7 as ``make gds`` rebuilds it) and ran in about five
minutes at 8 threads. The figures are the layout tool's own timing of the functional mode, on its extraction scaled
to maximum RC for slow and minimum RC for fast.

1. eco-mbs-1 (e8caef6): the patch cells started at the mean of the start cells that they connect to. The count's
   carry chain spread over 150 um and its paths missed setup by 0.58 ns after routing.
2. eco-mbs-2: the cells then moved to the mean of all their neighbors for 20 rounds, and repair could size and buffer
   the patch while every start cell and net was held. The patch's paths passed with +1.28 ns. The worst path of the
   design, however, fell from +0.001 to -0.09 ns: it starts at ``u_bin_seq.state_q[2]``, which the patch read
   straight from the register, and the new load slowed the decode loop behind it.
3. eco-mbs-3 (5f23491): each patch input reads the copy of its register's output with the most setup slack (the
   register's own net, or the output of buffers or of two inverters behind it). For ``state_q[2]`` that is a net
   with 5.8 ns of slack, and for ``slice_param[47]`` one with 5.3 ns. The worst path of the design came to -0.003 ns,
   4.8 ps behind the release: ``net22967`` on it keeps its wires but gains 2.2 fF of coupling to new wires beside it.
   The first sign-off of this layout (signoff-eco-1) found one of the chosen copies, ``rebuffer75747/X``, driving 9
   loads against the library's 8, in every mode and corner, and was stopped there.
4. eco-mbs-4 (79334cf): the old logic is removed before the new is connected, so each copy counts its loads without
   it, and a copy qualifies only if the patch's loads keep it within the fanout limit.

==========================================  ============  ============  ============  ============
Attempt                                     eco-mbs-1     eco-mbs-2     eco-mbs-3     eco-mbs-4
==========================================  ============  ============  ============  ============
Patch paths, setup at slow, placement                     +1.310 ns     -0.677 ns     -0.675 ns
Patch paths, setup at slow, global route    -0.608 ns     +1.550 ns     +1.254 ns     +1.059 ns
Patch paths, setup at slow, routed          -0.581 ns     +1.276 ns     +0.903 ns     +0.820 ns
Patch paths, hold at fast, routed           +0.339 ns     +0.277 ns     +0.288 ns     +0.285 ns
Worst setup of the design at slow, routed   -0.58 ns      -0.09 ns      -0.003 ns     +0.002 ns
Nets routed again                           142           146           148           150
==========================================  ============  ============  ============  ============

The release reads +0.001 ns by the same measure. The placement figures rest on the tool's placement estimate of
every wire, which detours round the macros and blockages, so they read far below the routed ones.

In eco-mbs-4, repair at placement (all on patch cells, with every start cell and net held) inserted 5 buffers for
fanout, resized 2 cells for slew, then removed 11 buffers, resized 32 cells and rebuilt 7 small cones of the patch.
Incremental global routing of 127 nets left one gcell edge over capacity by one track, with free tracks beside it.
Detailed routing ended with no violation after 50 in its first pass, and no antenna violation was found, so no diode
was added. Total wire length went from 7,880,976 um to 7,888,642 um (+0.1%).

The clock tree report of the ECO layout equals the release's to within 3 ps in every row (for example ``clk`` over
all trees at slow: 1.872 to 2.323 ns and 0.451 ns of skew in both).

Checks of the ECO's own scripts
-------------------------------

scripts/eco_cone.py fails on a register list that matches nothing in the new netlist (``eco_cone: no register for
u_bin_seq.no_such_register*``, exit 1, run by hand on the ECO's netlists). The layout step's copy rule was seen to
fail once, in the first attempt at eco-mbs-4 before the old logic was removed first (``no copy of
u_bin_seq.slice_mbs\[0\] has room for 4 more loads``). The other failure paths of both scripts (a register missing
from the layout, a cell to remove that still drives loads, a patch file line of an unknown kind) were not exercised.
