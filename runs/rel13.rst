rel13: layouts of release 1.3
=============================

Release 1.3 lays release 1.2's RTL out again with release 1.1's pins, and aims at +0.150 ns of setup slack at slow
in every mode. The plan written before any try is in runs/loop-1.rst. Every layout below starts from the same
synthesis netlist, byte for byte release 1.2's. Slacks are at slow in ``func``; "flow" is the layout tool's final
report, which from r13-4 on times OpenROAD's extraction spread as sign-off's (runs/extraction-1.rst) and so reads as
sign-off does.

Tries
-----

=======  ==========================================================  ====================  ===================
run      change                                                      global route, ns      ECO and final, ns
                                                                     before/after repair
=======  ==========================================================  ====================  ===================
rel12    release 1.2 (rel12-6)                                       -0.60 / -0.28         flow -0.06 on the
                                                                                           layout tool's own
                                                                                           extraction; sign-off
                                                                                           +0.020
r13-1    engine and context state registers (6,850 cells) in a      -1.04 / -1.31         dropped
         region of their own at density 0.6, centred between the
         bit window and the element sequencer's registers
r13-2    engine registers alone (3,743 cells) at density 0.5         -0.79 / -0.91         dropped
r13-3    rel12's routes; OpenROAD's extraction and a setup margin    as rel12              round 2 -0.76,
         of 0.15 ns in every ECO round                                                     stopped
r13-4    rel12's routes; OpenROAD's extraction, margin 0 in the      as rel12              rounds -0.27, -0.02,
         rounds, then the tool's repair on extracted routes                                -0.02; final +0.01
r13-5    r13-4 with the decaps out of that repair's way, aimed at    as rel12              final +0.03
         0.25 ns in its own extraction
r13-6    r13-5 at high effort in the ECO                             as rel12              final +0.03, the same
                                                                                           rounds
r13-7    placement weights twice as many late nets twice as          -0.68 / 0.00          rounds -0.01, 0.00;
         strongly; ECO as r13-5                                                            final +0.04
r13-8    r13-7's placement; margin round of few cells at +0.15 ns    -0.68 / 0.00          margin round +0.017
         after the rounds, in place of the tool's repair on routes                         to +0.076; final
                                                                                           +0.08
r13-9    r13-8 with the margin round also allowed to buffer          -0.68 / 0.00          margin round +0.017
                                                                                           to +0.074; stopped
=======  ==========================================================  ====================  ===================

What each try showed:

- r13-1 and r13-2. With the engine between the bit window and the lookahead, the paths into the context states
  and the significance map grew, and a tenth of the die asked for more tracks than detailed routing can fill, near
  the region (GRT-9012, up to 141%). The first placement's spread follows real pulls: the engine sits with the
  working set and the bit window, and the state registers that close leg B sit by the working set.
- r13-3. Aimed at 0.15 ns, the first round's setup repair added 3,968 buffers and resized 9,658 cells, and the
  rerouting of 13,259 nets made the next round read -0.76 ns, after which the skew step delayed 1,137 registers.
- r13-4 to r13-6. The tool's repair on routes times its own extraction, which read the loop 0.10 to 0.24 ns better
  than OpenROAD's spread extraction on the same routes (+0.083 against -0.02 ns before its first round in r13-4,
  +0.277 against +0.04 ns after it in r13-7), so its margin is no measure of sign-off's. It gained 0.02 ns.
- r13-7. Stronger timing weights in global placement took global routing from -0.28 to 0.00 ns after repair. The
  ECO still stops near zero, because its rounds aim at zero.
- r13-8. One more round on a new extraction, whose setup repair aims at +0.15 ns and changes a few cells at a
  time, took the flow from +0.017 to +0.076 ns and stopped where further steps gained less than they cost
  (RSZ-9933, at 20% of area for 1% of period). Allowed to buffer as well (r13-9), the round took its buffering step
  back and ended at +0.074 ns, so the repair's own moves are spent there.

r13-8 is release 1.3's layout. Its sign-off read +0.080 ns at slow in ``func`` and ``bist`` (signoff-14), the
figure of the flow's final report.

A second layout of the same netlist with the same flow, but with the pins that place_pins gives from the netlist in
place of release 1.1's list (r13-pins, ``make gds-1.3-pins``), read -0.57 ns at global routing before repair and
-0.40 after, -0.21 ns after the ECO's rounds, and -0.19 ns at the end; sign-off's slack check on it
(``make slack-1.3-pins``) read -0.193 ns, 26 endpoints in ``func`` and ``bist`` at slow, the worst from
``u_bin_seq.u_elem.state_q[1]`` to ``state_q[4]``. The flow and sign-off agree there too. So the release's +0.080 ns
rests on the pin list: the pins move the first placement of the decode core, and the loop with it, by more than
its margin. The robustness goal of +0.100 ns on such a layout is missed by 0.29 ns.

r13-8 was run again in the working tree and in the release clone, and gave the same eco.def and final.def byte for
byte (final.def sha256 5c28de933418).

The loop after the change
-------------------------

r13-8's final DEF and its slow extraction, read as loop-1 read rel12-6 (flow/loop_report.tcl, scripts/loop_paths.py):
15 endpoints of the 300 worst in the clk group lie under +0.150 ns, against 73 on rel12-6.

==========================================  ======  ===  =====  =====  ======  =====  ======  ========  ======  ====  ======
path                                        slack   lvl  clock  logic  inv/    wire   ahead   decision  select  dist  length
                                                                       buffer
==========================================  ======  ===  =====  =====  ======  =====  ======  ========  ======  ====  ======
``state_q[0]`` to ``entry_state[6][6][5]``  +0.080  45   +0.15  4.44   1.79    0.14   1.48    2.20      2.54    412   3058
``state_q[2]`` to ``map_last_q[20]``        +0.083  57   +0.31  4.20   1.86    0.16   1.47    1.76      2.83    1332  3163
``state_q[0]`` to ``entry_state[7][3][5]``  +0.100  48   +0.09  3.69   2.57    0.15   1.48    2.20      2.57    736   3414
``state_q[2]`` to ``map_sig_q[20]``         +0.102  56   +0.31  4.22   1.81    0.15   1.47    1.76      2.80    1328  3221
``state_q[2]`` to ``cmd_q[7]``              +0.114  50   +0.23  4.46   1.67    0.12   1.47    1.76      2.90    845   2627
``state_q[2]`` to ``e_q[62]``               +0.125  53   +0.08  4.25   1.89    0.13   1.47    2.11      2.56    1379  2903
``itype_q[4]`` to ``state_q[17]``           +0.143  36   -0.04  4.17   2.12    0.15   5.81    0         0.48    816   2847
==========================================  ======  ===  =====  =====  ======  =====  ======  ========  ======  ====  ======

(``entry_state`` is the context store's, ``itype_q`` the syntax sequencer's, the others ``u_bin_seq.u_elem``'s.)

Leg B, from the lookahead into the context states, no longer limits: its worst now has +0.143 ns. What is left is
leg A into the registers that the bins select, the working set's entries among them, which are gated (DR-31). Its
paths start at a state register whose clock the skew step delayed by 0.2 to 0.3 ns, run 45 to 57 cells and cross
up to 1.4 mm of the decode core. The rest of the gain needs a shorter leg A: fewer levels after the bin decision or
a decode core whose lookahead registers and working set stand nearer the engine. Neither is a change of the flow's
settings, so release 1.3 goes on with +0.08 ns and lists the goal in signoff/pending.
