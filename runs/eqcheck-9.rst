Equivalence through an ungated netlist
======================================

The RTL step compared the RTL with the synthesis netlist and never reached a verdict (eqcheck-3, eqcheck-6
to eqcheck-8). We repeated it on the build of d0864a7 (82,437 cells, the RTL that eqcheck-8 read) with a
300 s budget and looked at which part of synthesis the checker could not follow.

Cause
-----

* The hints are written and read. Synthesis writes its 25 stages and names three of them as middle
  netlists, and the checker reports that the path through them ran out of time with 34,296 compare
  points open.
* The hand-instantiated kit cells are not the cause. The reference takes the six region gates, both
  clock muxes and the eight reset bypass muxes from the cell Liberty, exactly as the netlist does, and its
  list of black boxes is empty. Only the 13 macros are compared at their pins.
* The clock gates that synthesis inferred are. No stage holds them (each stage keeps the enables as
  registers with an enable pin), so they appear only in the last step to the netlist. Comparing the last
  stage with the netlist alone, without the RTL and without hints, also gave no answer in 200 s, and the
  checker named all 31 inferred gates as registers without a partner. It lets an inferred gate stand for
  the enable it replaced only when the registers are paired one to one, while the RTL step needs free
  registers because the RTL holds x (the index past the end of the 63-entry table in ``seq_elem``, and x
  constants) that synthesis resolved to some value.
* Unit by unit is not needed. The design is flat, and without the inferred gates the whole design
  proves in about 80 s.

The line of eqcheck-7 that named the core region gate ``u_cg_core.u_cell`` without a partner on both
sides lists every gate that stands for an enable. It appears again in eqcheck-10, where the registers
pair and the step ends with a difference, so it was a symptom and not the cause.

Fix
---

The equivalence script now runs synthesis a second time with the same script, RTL copy and constraints,
but without inferred clock gates, and proves the chain in three steps. The synthesis netlist itself is
unchanged: a fresh synthesis of d0864a7 with the changed script is identical byte for byte to the one
made before the change, and floorplan and placement reported their inputs unchanged.

========  ==========================================  ============================================
Step      Compared                                    Registers
========  ==========================================  ============================================
layout    synthesis netlist, placed netlist           free, from the three resets
gates     ungated netlist, synthesis netlist          paired one to one, inferred gates as enables
rtl       RTL, ungated netlist                        free, from the three resets, with the hints
========  ==========================================  ============================================

Every step lists the three clocks, holds ``scan_en`` low and leaves out the scan outputs only. Two
settings of the old RTL step were dropped, because the proof no longer needs them: registers without a
reset no longer take their first value after the reset, and the RTL step no longer lets gates stand for
enables. X in the RTL is still read as any value. A trial that read it as a free value left 40 points
behind it open after 200 s.

Results
-------

===============  =========================================  ========================  ==========
Run              Input                                      Verdict                   Wall
===============  =========================================  ========================  ==========
trial            RTL step as before, d0864a7                no answer, budget         300 s
trial            last stage against synthesis netlist       no answer, no relation    202 s
eqcheck-9        make eqcheck, d0864a7                      equivalent, all 3 steps   5 min 12 s
eqcheck-10       one NAND2 made a NOR2 in a copy            not equivalent (gates)    6 min 50 s
eqcheck-11       make eqcheck, fresh build of 04bf648       equivalent, all 3 steps   8 min 43 s
eqcheck-12       RTL step, one NAND2 made a NOR2 in a copy  not equivalent            316 s
eqcheck-13       make eqcheck, 5871233                      equivalent, all 3 steps   5 min 31 s
===============  =========================================  ========================  ==========

In eqcheck-9 the ungated synthesis took 80 s, the layout step 37 s, the gates step 20 s and the RTL step
79 s, at 4 threads. The 5 min 12 s include the main synthesis, which CI has already run.

eqcheck-10 ran the script on a copy of the synthesis folder in which the NAND2 ``_139220_`` in the data
cone of the engine's ``range_q[0]`` was made a NOR2. The gates step found the difference in 82 s at
``range_q[0]`` and named the changed cell as one whose repair mends it. The layout step on the same copy
named the same cell but ended after 159 s without a verdict, and the RTL step passed, since it does
not read the synthesis netlist. The script exited 1.

eqcheck-11 repeated the check on a fresh build of 04bf648 (82,750 cells), with synthesis and placement
in the 8 min 43 s. The ungated synthesis took 94 s (84,151 cells, never laid out) and the steps 37 s,
19 s and 87 s. It ran with the budgets of 120 s for the gates step and 360 s for the RTL step, which
were raised afterwards as below.

eqcheck-12 put the fault into the RTL step. In a copy of the ungated netlist of eqcheck-11 the NAND2 of
``bs_valid`` and ``bs_ready`` was made a NOR2. The step found the difference at ``bs_ready`` after 316 s
and named the changed cell, which should be the complement of ``skid_accept``. A first copy with a NAND2
in the data cone of ``range_q[0]`` gave no answer within 360 s, which fails the check but does not
locate the fault. From these two the budgets are now 180 s for the gates step and 540 s for the RTL
step, 900 s with the layout step, as before.

eqcheck-13 ran ``make eqcheck`` on 5871233, the commit of the three-step check with these budgets. The
synthesis netlist came out identical to that of eqcheck-11, so placement was not run again. The ungated
synthesis took 90 s and the steps 36 s, 20 s and 86 s, all equivalent, in 5 min 31 s with synthesis.

Not checked
-----------

A fault deep in the decode loop can end the RTL step without an answer (eqcheck-12), which fails the
check but names no cell. The ungated netlist is checked only as the middle of the chain and is never
timed or laid out. Glitches on clocks and resets and the clock-domain crossings are left to the sign-off
crossing check, as before.
