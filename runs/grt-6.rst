Global route reserve and the routability trial
==============================================

The layout of commit d0864a7 was rebuilt from synthesis on a new machine (run grt-6). Placement, the clock tree
and global routing repeated run grt-5's timing: -1.67 ns before setup repair on global routes and -1.88 ns after
it. After repair the routes overflowed the adjusted capacity on 1,835 gcell edges by 2,142 tracks (grt-5's table
row gives 4,389; the cause of the difference was not looked into). The overflow was mostly vertical and lay in
the west half of the decode core (x 500 to 1,000 um, y 500 to 1,250 um)::

    [INFO GRT-9010] 1835 gcell edges exceed the adjusted capacity by 2142 tracks; all have free tracks.

Every overflowing edge still had free tracks, so the overflow was against the share of tracks held back for the
detailed router (0.65 of Metal2, 0.5 of Metal3, 0.15 above). The same clock-tree database was routed with three
smaller reserves, and a placement with routability-driven spreading was tried on the same floorplan.

==========  ===============================  ================  =================  ==============
Run         Reserve Metal2/3/4/5              Overflow, tracks  WNS before repair  WNS after repair
==========  ===============================  ================  =================  ==============
grt-6       0.65 / 0.5 / 0.15 / 0.15          2,142             -1.67 ns           -1.88 ns
grt-7       0.5 / 0.4 / 0.15 / 0.15           693               -1.28 ns           -1.16 ns
grt-8       0.4 / 0.4 / 0.1 / 0.1             86                -1.73 ns           -1.80 ns
grt-9       0.35 / 0.35 / 0.05 / 0.05         53                -1.71 ns           -2.19 ns
==========  ===============================  ================  =================  ==============

Run grt-9's reserve was kept (commit 48cd4c2). Its 53 remaining edges are one track over, at the two mouths of the
north channel between the neighbor-store macro rows (x 468 and 2,110 um, y 1,346 to 1,454 um) and at single
edges under the supply straps. Detailed routing starts from it.

The routability trial (place-4) swelled cells in crowded places during global placement. A trial global route of
its placement overflowed by 1,099 tracks against 1,152 for the plain placement, and its worst slack on global
routes was -1.72 ns against -0.71 ns, both with ideal clocks. It was not kept.

Timing on global routes
-----------------------

The worst slack on global routes moves by up to 0.6 ns between these runs, for the same placement and tree. The
worst path is always the element sequencer's context-state register, 55 to 60 gate levels from the element and
macroblock-type registers::

    u_bin_seq.u_elem.e_q[46] -> u_bin_seq.u_elem.state_q[12]     +0.01 ns after the clock tree
    u_bin_seq.mbtype_q[3]    -> u_bin_seq.u_elem.state_q[6]      -1.80 ns on global routes (grt-8)

A few nets of that cone are long (0.26 pF behind an inv_2 in grt-8), and which ones depends on the routes. The
setup repair on global routes judged the target out of reach and stopped early; it sized 9,577 cells down and
1,066 buffers in, and it made the worst slack worse in grt-6 and grt-9. The path needs logic changes in the
sequencer or a longer path budget; the router and repair do not close it.

Not checked here: the other modes and the fast corner on global routes, and the effect of the smaller reserve on
detailed routing time and violations, which run route-1 shows.
