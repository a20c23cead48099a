shift-slack-1: shift and capture setup of rel12-6 on two machines
=================================================================

On the same final.def of release 1.2 (sha256 bae7ff789161), sign-off read the worst setup slack of ``shift`` and
``capture`` at slow as +14.841 ns on the earlier machine (r12-slack6) and +13.486 ns on the later one (r12-slack7,
signoff-12, signoff-13). Every other figure of the two runs was the same.

What was compared
-----------------

Of the earlier run only the figures were kept (runs/rel12.rst and runs/runs.csv); its report, its effective
constraints and the versions of the tools that it ran were not. So the comparison is between those figures and the
report of signoff-13 (timing/shift/slow_1p08V_125C of the release run):

- The worst path runs from ``rst_n``, an input that ``shift`` times against ``tck`` with a 25 ns delay, through the
  reset synchronizer's bypass mux and the reset distribution tree (10.7 ns at slow, most of it the tree's buffers),
  to the recovery check of ``u_arith_engine.range_q[6]``. Arrival 38.196 ns, required 51.682 ns.
- The input delay counts from a reference pin. The constraints ask for the register whose clock arrives nearest the
  mean; sign-off chose ``u_nbr_store.din_top_q[123]`` at 2.336 ns (2.453 ns with the late derate). The 7,844 clock
  sinks of ``tck`` in ``shift`` arrive between 2.149 and 2.705 ns, so no other choice of reference pin moves the
  slack by more than 0.37 ns. The difference of 1.355 ns is therefore not the reference pin.
- That leaves the path itself (the reset tree's extraction or delay calculation) or the required time. Neither can
  be compared without the earlier report.

What stays unexplained
----------------------

The cause of the 1.355 ns is not found. The slack is +13.5 ns or more on both machines, far from a miss. From
release 1.3 on, the run records name the sign-off command's version (1.6d here) and the OpenROAD version (26Q2)
with each sign-off, and the release run keeps the worst path of every mode in its record, so that a later difference
can be traced.
