Equivalence of the cluster-6 placement
======================================

Setup repair at placement now rebuilds logic cones and swaps pins, so the placed netlist that CI checks
against the RTL differs more from the synthesized one than before. The check was run on place.v of
cluster-6 with the project's job (20 minutes of budget, 4 threads).

The result is the same as eqcheck-2 on the flow without repair at placement: no answer (exit 2). The search
used its share at 899 s and found no relation between the registers. The report lists 34 compare points that
rest on registers without a partner (clock gates added by synthesis and registers that drive no port), and
the macro clock pins among the points not decided.

Nothing in this run points at the cluster or the repair, and nothing shows that the placed netlist is equal
either. The equivalence check of the layout netlist stays open.
