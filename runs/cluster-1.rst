Outline for 53% and setup repair at placement
=============================================

The planned core of 2,069.76 by 1,379.70 um was sized for 0.6 mm2 of cells. The first full netlists came out
near 1.13 mm2, so run place-2 placed at 69.8% (cells and macros over the core) against the 53% target, and
the flow ran no setup repair before the clock tree. The decode loop missed by 2.32 ns after placement, spread
over the die::

    u_ctx_store.entry_state[4][1][0]  ->  u_bin_seq.u_elem.modes_q[15]   -2.32 ns (place-2)

Fix
---

- ``flow/settings.tcl`` derives the outline from one cell area (1,129,000 um2, the placed cells of run
  place-2), the macro area and the 53% target. The die is held at 1.5:1 with the fixed pin margin, and the
  core is snapped to whole sites and rows. ``scripts/check_floorplan.py`` now takes the core from the die and
  the margin, as the flow does.
- ``flow/place.tcl`` runs a bounded setup repair (five rounds) after design repair, so the placed figure is
  the one the clock tree starts from.

The macros, pins and supply taps are placed by query relative to the core, so they followed without edits.
The grid wrote new tap positions to supply_taps.txt and the sign-off power sources were set to them.

Results
-------

This run and the cluster runs after it use the netlist of commit 49dd15f (67,740 cells at synthesis).

==========================  ==============  ==============
Figure                      place-2         cluster-1
==========================  ==============  ==============
Die (um)                    2,136.96 x      2,443.68 x
                            1,425.06        1,629.18
Core (um)                   2,069.76 x      2,376.48 x
                            1,379.70        1,583.82
Utilization                 69.8%           52.8%
Placed WNS                  -2.63 ns        -1.04 ns
Placed TNS                  -2,065.84 ns    -552.43 ns
Decode loop, placed         -2.32 ns        -0.91 ns
Trial global route          not run         969 tracks over
==========================  ==============  ==============

The trial global route is a scratch session on place.odb with the flow's layer adjustments and no repair.
Its overflow is spread thin (527 gcell edges, all with free tracks). The floorplan check passes apart from
``floorplan_utilization``, which is still listed as open in signoff/pending and now reads as stale.

Not checked: the clock tree and routing of this outline, and the IR drop with the new tap positions.
