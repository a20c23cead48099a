Hand-off views on the clock-tree database
=========================================

handoff-1 ran the hand-off scripts on a copy of the clock-tree database of a build of commit d0864a7 (82,437 cells
at synthesis, the same figures as cts-5 and grt-5), at 2 threads. No routed database exists yet, so the run checks
the commands and the views' agreement, not the parasitics.

flow/handoff.tcl wrote the abstract and the LVS netlist and then stopped at the extraction, as it must on an unrouted
layout. The extraction counted 104,614 faults of the layout, nets whose metal does not reach all their pins, and kept
no parasitics (excerpt in tools/logs/handoff-1.txt).

To take the rest of the chain through, a nominal SPEF from placement estimates with the kit's layer values stood in
for the extraction (``estimate_parasitics -placement -spef_file``, from a scratch script outside the project).
scripts/scale_spef.py scaled its 99,705 nets (1,326,065 values) to both corners, and flow/timing_model.tcl wrote a
model per corner in its own session, 27 s at slow and 23 s at fast. The read-back sessions then listed the same 245
signal pins in the abstract, the netlist (103,862 instances after linking) and both models.

=======================  ==============  ==============
Figure                   slow model      fast model
=======================  ==============  ==============
Setup checks             106             106
Hold checks              103             103
Rising-edge output arcs  204             204
Falling-edge arcs        2 (``tdo``)     2 (``tdo``)
=======================  ==============  ==============

The scan chain report on the LVS netlist gave 16 chains of 481 and 482 flops (7,703 in all, 0.21% spread) with 39
lockup latches, 32 of them on chain 0, where the gated branches of ``u_mbist`` and ``u_ctx_init`` come first in the
tree order. No chain inverts.

Two choices follow from this run:

- The layout tool does not implement ``adjust_rc``, so the corners cannot be scaled inside the extraction session.
  The nominal SPEF is written once and scaled by 1.11 and 0.89 afterwards, and the timing models read the scaled
  files.
- Decap cells stay in the LVS netlist. The kit's CDL gives ``sg13g2_decap_4`` two MOS devices, while
  ``sg13g2_fill_1`` has none, so a netlist without decap cells would leave devices of the layout unmatched.

Both read-back checks were seen to fail on a bad input. An abstract cut short inside a pin stops ``read_lef``
(ODB-0292), and a fast-corner model with the ``se_ready`` pin group removed lists 244 pins, so the comparison with the
abstract fails at that line.

The slow model shows 0.40 pF on the ``tdo`` net and 3.5 to 7.3 ns from the falling edge of ``tck``, because the
``tdo`` flop (``u_tap_ctrl.tdo``) is placed at (448, 1459) um, about 2.5 mm of wire from its pin on the south edge.
This meets the 25 ns budget with ample room but is not the flop next to its pin that the port rule asks for.

Not run: the extraction on routed metal, and ``make handoff`` from start to end, which stops at the extraction on
this copy.
