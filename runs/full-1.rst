First full sign-off
===================

The whole sign-off ran on the first routed layout (run final-1: RTL of commit d0864a7, flow of e6afcc1) in 90
minutes. It ended with SIGNOFF FAIL: 19 checks passed and ten failed, with the bench's open item on the list.

::

    FAIL  crossings    6 of 8 items passed
    FAIL  electrical   28 of 37 items passed
    FAIL  slack        82 of 84 items passed
            fail setup/func/slow_1p08V_125C: -1.2657 ns (at least 0), u_bin_seq.u_elem.pend_q$_DFFE_PN0P_/Q to
            u_bin_seq.u_elem.state_q[3]$_DFFE_PN0P_/D; 649 of 17028 endpoints miss, by 193.3 ns in all
    FAIL  drc          3 of 4 items passed
            fail rule/M2.b: 3 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (152.64, 826.34) ...
    FAIL  routing      5 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed

What failed, by cause:

==============================  ================================================  ==============================
Checks                          Cause                                             Fix
==============================  ================================================  ==============================
rtl, mutants                    the sign-off's SystemVerilog reader rejects a      2acbf21 (function returns the
                                function with inout arguments in ``seq_elem``      element)
bench, coverage, gatesim        run ``test=frame``: the bin count of a slice cut   e9ff6a6 (before this run's
                                short (the RTL of this layout predates the fix)    layout was replaced)
crossings                       no entries for the internal crossings              2ff7f7f
electrical                      58 ports meet logic without a buffer; 16 SRAM      933b4d5 (buffers at the ports,
                                mask pins over their slew limit; one buffer over   repair of limits in the ECO)
                                its load limit
slack                           setup at slow in func and bist, all in the         open; sizing on the routed
                                element sequencer's context-state path             design (eco-4) and the RTL
drc, routing                    three Metal2 spacing markers at the turned         open
                                bitstream-buffer macro's pins
record                          the run was not made with ``--record``             the next full run records
==============================  ================================================  ==============================

Hold was met in every mode at both corners (+0.029 ns), and so were the clock checks, the constraint checks, the
power grid, the static IR drop at the BIST workload, LVS and the antenna check. The power check's figure, 31.8 mW,
averages the whole ``test=bist`` run, whose March C- part is only a share of it.

The routing check alone took 36 minutes. Its later tiles ran after the flow had written the next layout into the
same folder at 13:48, so some tiles may have read that layout; the routers of both layouts reported only these three
markers. Later full runs judge a copy of the layout (commit b5a6484).

Not run: the project's own power, scan and BIST checks on this netlist as part of the run; the gate-level checks on
it were run by ``make gate-checks`` (scan shift on 16 chains of 481 and 482 flops with 39 lockup latches, four-state
reset and a BIST run of 5,137 cycles, all passing).
