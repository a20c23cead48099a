loop-1: the element loop of release 1.2 at sign-off
===================================================

Release 1.2 (rel12-6) closes setup at slow by +0.020 ns. We read the loop's paths from sign-off's own view of the
layout: flow/loop_report.tcl in OpenROAD on rel12-6's final.def with sign-off's slow extraction
(parasitics/slow_1p08V_125C.spef of signoff-13) and constraints/func.sdc. Its report gives the same slacks as
sign-off's setup.rpt (+0.0195, +0.0689, +0.0772 ns for the three worst), and scripts/loop_paths.py splits each path.
73 endpoints of the clk group lie under +0.150 ns. 56 of them start at ``u_bin_seq.u_elem.state_q[0]``, the state
of bin 0's context, and the rest start at the lookahead registers ``look_q[1][68]`` and ``look_q[1][70]`` or at the
syntax sequencer's ``state_q[1]`` and ``itype_q[2]``.

The loop has two legs, each a cycle long:

- Leg A runs from the context states (``state_q``) through the engine's LPS tables and the two bin decisions to
  the candidate select, and ends in the lookahead (``look_q``), the significance map registers (``below_q``,
  ``map_*``), the mode list (``modes_q``) and the bit window's consume count.
- Leg B runs from the lookahead through two element steps, the next command's context indices, the tag compare
  on the working set and the state select, and ends in ``state_q``.

Each cell on the paths is given a role by its cones: without the engine's offset register in its fan-in it works
ahead of the bin decision; with the offset register in its fan-in and the engine's registers in its fan-out it is
part of the decision; otherwise it selects and updates after it.

Worst paths at slow, ns and um (clock: launch latency minus capture latency minus the reconvergence credit, so a
positive figure is lost to the clock; distance: Manhattan distance between the two registers; length: routed
length of the path's nets):

==========================================  ======  ===  =====  =====  ======  =====  ======  ========  ======  ====  ======
path                                        slack   lvl  clock  logic  inv/    wire   ahead   decision  select  dist  length
                                                                       buffer
==========================================  ======  ===  =====  =====  ======  =====  ======  ========  ======  ====  ======
``bin_seq.state_q[1]`` to ``state_q[2]``    +0.019  33   +0.10  4.57   1.67    0.15   5.80    0         0.44    1024  3137
``state_q[0]`` to ``look_q[1][62]``         +0.069  49   +0.23  4.88   1.21    0.13   1.50    1.79      2.80    1180  2789
``bin_seq.itype_q[2]`` to ``state_q[0]``    +0.077  36   -0.01  4.22   2.12    0.13   5.63    0         0.70    1147  2770
``state_q[0]`` to ``look_q[1][79]``         +0.081  50   +0.25  4.58   1.49    0.14   1.50    1.79      2.78    1068  3026
``look_q[1][68]`` to ``state_q[15]``        +0.084  45   -0.09  5.18   1.28    0.12   5.87    0         0.59    823   2622
``state_q[0]`` to ``below_q[39]``           +0.090  47   +0.24  5.31   0.78    0.10   1.50    1.79      2.81    628   2174
``look_q[1][70]`` to ``state_q[12]``        +0.095  43   -0.10  5.51   0.97    0.09   6.00    0         0.48    972   2100
``e_q[79]`` to ``state_q[1]``               +0.099  41   +0.09  3.90   2.39    0.12   5.60    0         0.70    862   2721
``state_q[15]`` to engine ``offset_q[7]``   +0.110  33   +0.21  5.37   0.83    0.05   2.35    3.84      0       732   1243
``state_q[0]`` to ``bs_buffer.consume_q[2]``  +0.112  42   +0.36  4.78   1.21    0.07   4.99    0         1.00    360   1698
==========================================  ======  ===  =====  =====  ======  =====  ======  ========  ======  ====  ======

(Registers without a unit are ``u_bin_seq.u_elem``'s. "logic", "inv/buffer" and "wire" split the cell and net
delays of the data path after the launching register's clock to output; "ahead", "decision" and "select" split the
same cell delays by role.)

What the RTL sets and what the placement sets
---------------------------------------------

- The RTL sets the depth: 33 to 53 cells a path. In leg B the lookahead's two element steps, the context index and
  the working-set compare take 5.6 to 6.0 ns before the bins select among the four candidates in the last 0.4 to
  0.7 ns. In leg A the LPS tables take 1.5 ns, the two decisions 1.8 ns, and the select 2.8 ns, of which about 1 ns
  is the buffer tree that carries the two bins to about 1,500 select inputs.
- The placement sets the distances. The two ends of a path lie 0.4 to 1.2 mm apart and its nets run 1.2 to 3.1 mm.
  The element sequencer alone holds 34,448 cells, spread over about 1.1 x 0.5 mm of the loop region. The engine's
  registers sit at the core's west edge (x about 70 um) beside the bit window, while the state registers that feed
  it sit at x about 525 um and the lookahead registers that its bins select at x about 1,030 um, so leg A crosses
  the cloud twice.
- Timed with no wire parasitics at all (same layout, same sizes), the worst slack of these paths is +1.14 ns, so
  about 1.1 ns of each path comes from its wires and the loads that they add to the gates.
- The clock takes 0.09 to 0.36 ns from paths that start at ``state_q[0]`` or ``e_q``, and gives 0.09 ns to those
  that end at ``state_q``: the ECO's useful-skew step delayed ``state_q``'s clock, which evens the slack between the
  legs. Over the two legs the loop has 0.15 ns in all, so the clock alone cannot give each leg +0.150 ns.

Plan
----

Written before any of it was tried, with the estimated gain on the worst leg at sign-off:

1. Extraction that agrees with sign-off in the ECO's rounds and the final report (runs/extraction-1.rst). No gain at
   sign-off by itself; the ECO then repairs against the slack that sign-off will read instead of one 0.07 to 0.09 ns
   lower, and the flow's final figure becomes a true one. Risk: none to rate or pair start; repair decisions change.
2. The engine in a region of its own between the bit window and the element sequencer, as the plan's floorplan puts
   it ("the engine and working set in the middle"). Leg A would stop crossing the cloud twice: estimate 0.2 to
   0.35 ns on leg A, little on leg B. Risk: the bit window's paths to the engine grow (the consume count has
   +0.11 ns), and the region's density can crowd the routes.
3. Setup repair in the ECO's rounds with the goal's margin, once the extraction agrees: estimate 0.05 to 0.1 ns.
   Risk: more cells and power, hold.
4. Less logic in leg A's select: the bins reach the lookahead through about 13 levels after the decision, of which
   four or five are a buffer tree. An RTL change that computes the second bin for both values of the first and
   selects at the register would cut two to four levels (0.2 to 0.4 ns) at the cost of a second decision path
   (about 300 cells). Risk: the locked bench, rate and pair start unchanged by construction, power about 0.2 mW.
   A deeper lookahead (registering the states two bins ahead) was not planned: it would double the element step
   logic (about 17,000 cells) and its power, against a budget of 1.8 mW.

scripts/loop_paths.py stops with exit 1 on a report without paths ("no path in ...") and on a DEF that lacks the
paths' nets (a copy of r13-8's final.def cut after 200 kB: "138 nets of the paths are not in the DEF"); both were
run once. The roles rest on the 40 worst paths; cells of later paths are counted as "unclassified" and the script
says so.
