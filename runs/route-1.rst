First detailed routing and the ECO on routed timing
===================================================

The global routes of run grt-9 (RTL of commit d0864a7, flow of 48cd4c2) were routed in detail on Metal1 to
Metal5 at 8 threads in 3 minutes 52 seconds (run route-1). The router ended with three Metal2 spacing markers and
the antenna check with 312 nets over the cumulative ratio::

    violation type: Metal Spacing   srcs: net:_000102_ net:net42207   bbox = (152.54, 636.84) - (152.74, 637.04) on Layer Metal2
    [INFO ANT-0002] Found 312 net violations.

The three markers sit at the east pin edge of the turned bitstream-buffer macro, between the access wires of
neighbouring pins (A_DOUT[23] and the tie of A_BM[23], and two more pairs). Every later routing pass left the same
three.

ECO runs
--------

The first ECO (eco-1) timed the routed design with ``extract_parasitics`` alone. That command does not hand its
result to the timer, so the design was timed without wire load: setup read met and the SRAM data inputs -0.63 ns
of hold. With the extraction written as SPEF and read back (commit e6afcc1) the routed design reads -0.95 ns of
setup at nominal RC and no hold miss (eco-2, final-1). One round of antenna diodes (10 cells) and rerouting cleared
the 312 antenna nets.

The ECO then sized cells on the late paths. The rounds below were run on copies of route-1's database; the first
two read both corners at nominal RC, eco-4 reads them scaled by the extraction rules' 11%, as sign-off does.

=======  =======================================  ==================  ================  ============
Run      Repair on the routed design              Setup, slow          TNS               Hold
=======  =======================================  ==================  ================  ============
final-1  hold only (eco-2)                        -0.95 ns (nominal)  -113.6 ns         +0.11 ns
eco-3    hold and sizing, one round, nominal      -0.23 ns            -32.7 ns          +0.03 ns
eco-3b   as eco-3 with buffers allowed            -0.23 ns            -31.3 ns          +0.11 ns
eco-4    hold and sizing, two rounds, scaled RC   -1.39, -0.45, -0.35  -269.7, -126.5, -96.2  +0.02 ns
=======  =======================================  ==================  ================  ============

Sign-off read -1.27 ns on final-1 (run full-1), between the nominal and the scaled readings of the flow. Buffering
gained nothing over sizing, and the second round gained 0.1 ns, so the ECO was set to three rounds of sizing on
scaled parasitics (commit 3108f0f). Every worst path still ends in the element sequencer's context-state
registers (``u_bin_seq.u_elem.state_q``, ``below_q``), which needs a change in the RTL.

Not checked in these runs: the other modes (sign-off times all four), the three router markers against the kit's
rule deck (sign-off's drc does), and the timing of eco-3b after a second round.
