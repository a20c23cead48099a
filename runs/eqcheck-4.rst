Equivalence through the synthesis netlist
=========================================

The whole-design comparison of the placed netlist with the RTL never ended in a verdict (eqcheck-1 to
eqcheck-3). eqcheck-3 gave the checker the hints that synthesis now writes (its stages and the enables
behind the 33 clock gates it inferred), and still ran out of its 1,200 s with 5,640 RTL registers
unrelated. The report says why: the hints were read as data only, since they describe the synthesis
netlist, and the placed netlist is another one. Scan insertion swapped about 7,300 flops for scan flops,
stitching added two lockup latches (chains 0 and 13), and placement buffered and resized the cells, so
none of the 32,816 compare points could follow the hints. The clock pins of the macros, behind the
region clock gates, were the first points left open (about 10,000 gates over 280 to 296 inputs and
registers each).

The check is now made in two steps, and both have to pass:

* ``layout``: the synthesis netlist against the placed netlist. The registers keep their names through
  scan insertion, so they pair one to one, and the step needs no hints. It holds ``scan_en`` at 0, takes
  the scan outputs off both sides and starts from the three resets held for four cycles.
* ``rtl``: the RTL against the synthesis netlist, with the hints of the same synthesis run, which name
  exactly this netlist. X in the RTL (the index past the end of the 63-entry significance table in
  ``seq_elem``, and one x constant) is read as any value, since synthesis was free to pick one, and the
  inferred clock gates stand for the enables they replace.

Results on the same placed netlist (68,677 cells at synthesis, ``build/flow_eq``):

=========  ==========================================  ==========================  =========
Run        Compared                                    Verdict                     Wall
=========  ==========================================  ==========================  =========
eqcheck-3  RTL against placed netlist, with hints      no answer (exit 2), budget  1,183 s
eqcheck-4  synthesis netlist against placed netlist    equivalent (exit 0)         31 s
eqcheck-5  the same, one NAND2 made a NOR2 in a copy   not equivalent (exit 1)     80 s
eqcheck-6  RTL against synthesis netlist, hints        no answer (exit 2), budget  1,163 s
eqcheck-7  the same, registers paired one to one       no answer (exit 2)          610 s
=========  ==========================================  ==========================  =========

eqcheck-5 changed the gate that combines ``bs_valid`` and ``bs_ready`` in a copy of the placed netlist.
The check found 133 differing points, the first ones the data inputs of the bit-window skid register
``u_bs_buffer.skid_data[0]``, and named the changed gate as the single cell whose repair mends them all.
A first broken copy, with a NAND2 on the low bit of the engine's ``range_q`` made a NOR2, had no answer
after 600 s on one thread and was stopped; a fault deep in the decode loop can end without a verdict.

What this proves, and what not
------------------------------

eqcheck-4 proves the placed netlist equal to the synthesis netlist from reset with ``scan_en`` low: scan
flops, lockup latches, the stitched chains, buffering and sizing changed no function. It does not prove
the synthesis netlist equal to the RTL. That step (eqcheck-6) had no answer within the budget: with the
hints of the very netlist it compared, the clock pins of the macros stayed open (9,128 to 9,768 gates
over 275 to 287 inputs and registers each, through the region clock gates), the 33 inferred clock gates
found no partner, and 5,640 RTL registers stayed unrelated, with no run found in which the two sides
part. So the hints alone do not explain the earlier endings; the region clock gates and their enable
cones are the next suspect. The trial that pairs the registers one to one (eqcheck-7) points the same
way: it stopped because the core region's clock gate ``u_cg_core.u_cell``, the same library cell by the
same name on both sides, found no partner on either side, and the macro clock pins and about 7,000
further points rest on it. A run of the same step that read x in the RTL as a free value was stopped
after about 480 s with no answer.

Open: the RTL step, so the placed netlist is not yet proved equal to the RTL and the equivalence target
still fails; it runs the layout step first. The next step is the region clock gates: why
``u_cg_core.u_cell`` does not pair, whether synthesis rebuilt the enables of the region gates, and a
proof with those gates kept as they are written. The check is not yet split by unit, because synthesis
builds the design flat and the placed netlist has no unit boundaries; a split needs the RTL step per
kept module. Glitches on clocks and resets and the clock-domain crossings are looked at by neither step;
they stay with the sign-off crossing check. The budgets are now 180 s for the layout step and 720 s for
the RTL step, 900 s in all.
