Power of the placed netlist: idle ratio and workloads
=====================================================

First run of ``make power`` on the placed netlist of the main layout run (RTL of commit d0864a7, 102,275
instances), at the typical corner with wires estimated from the placement. No parasitics were extracted and the
netlist has no clock tree, so the figures are estimates. Run power-2 repeats the measurement on the netlist after
the clock tree of the same layout run, and run power-3 on its routed netlist (three router markers left) with
parasitics extracted at nominal RC. The netlists of power-2 and power-3 and the SPEF were written from copies of
the layout run's databases with ``write_verilog``, ``extract_parasitics`` and ``write_spef``.

::

    make power NETLIST=build/h_power/place.v POWER_BUILD=build/h_power/power-1
    make power NETLIST=build/h_power/cts.v POWER_BUILD=build/h_power/power-2
    make power NETLIST=build/h_power/route.v SPEF=build/h_power/route.spef POWER_BUILD=build/h_power/power-3
    make power NETLIST=build/h_power/final.v SPEF=build/h_power/final.spef POWER_BUILD=build/h_power/power-4

The netlist passed the ``workload``, ``idle`` and ``bist`` runs of the testbench, and every one of its 354,877 pins
received activity from the windows. The check fails on the idle ratio:

::

    window          cells mW      seq     comb    clock  macro mW  total mW  annotated
    workload          35.633   19.254   12.764    3.615     0.290    35.923    100.0%
    idle_starved      21.794   18.162    0.017    3.615     0.167    21.961    100.0%
    idle_between       2.560    2.106    0.012    0.441     0.002     2.561    100.0%
    bist              28.049   21.034    2.980    4.035    61.417    89.466    100.0%
    idle ratio: 61.2% (idle_starved), limit 15%
    heavier workload: bist

Between slices every region gate is closed and standard-cell power is 7.2% of full load. In the starved window the
combinational power falls to 0.02 mW, but the sequential power stays at 18.2 mW against 19.3 mW at full load,
because the flops are still clocked. The share of ``clk`` edges that pass each region gate shows it:

::

    clock edges reaching        workload  idle_starved  idle_between      bist
    gate core                      1.000         1.000         0.000     1.000
    gate nbr                       1.000         1.000         0.000     1.000
    gate ctx                       1.000         1.000         0.000     1.000
    gate bsbuf                     1.000         1.000         0.000     1.000
    gate fifo                      1.000         1.000         0.000     1.000
    gate init                      0.003         0.000         0.000     1.000

A probe on the RTL at the middle of the starved window found ``seq_active`` high and every other region request
low. ``bin_seq`` raises ``active`` for the whole slice, and ``enable_core`` passes it on to the four regions whose
enables contain ``enable_core``. The RTL has no term that closes the decode, neighbor and context regions when the
bit window cannot supply the next pair, which the clock gating section of the plan asks for. The fix belongs in
``bin_seq`` and the region enables of the top and is not made here. The largest units in the starved window are
``u_bin_seq`` (5.3 mW), ``u_ctx_store`` (4.4 mW), ``u_nbr_store`` (3.5 mW), ``u_se_fifo`` (1.8 mW) and the core
region gate with its load (1.8 mW).

With the clock tree the buffers add 10 to 14 mW to each window in which the regions are clocked, and the ratio grows:

.. list-table::
   :header-rows: 1

   * - Figure
     - power-1 (placed)
     - power-2 (clock tree)
     - power-3 (routed, extracted)
   * - ``workload`` standard cells
     - 35.6 mW
     - 45.7 mW
     - 49.7 mW
   * - ``idle_starved`` standard cells
     - 21.8 mW
     - 31.8 mW
     - 36.3 mW
   * - ``idle_between`` standard cells
     - 2.6 mW
     - 4.1 mW
     - 4.8 mW
   * - idle ratio, starved and between slices
     - 61.2%, 7.2%
     - 69.7%, 9.0%
     - 72.9%, 9.6%
   * - ``workload`` total
     - 35.9 mW
     - 46.0 mW
     - 50.0 mW
   * - ``bist`` total (macros)
     - 89.5 mW (61.4 mW)
     - 101.2 mW (61.4 mW)
     - 106.2 mW (61.4 mW)

Run power-4 takes the final netlist of the same layout run, after the ECO stage and the fill, with its
own extraction, through the default path of ``make power``. It gives the figures of power-3 within 0.02 mW: 72.9%
starved, 9.6% between slices, ``workload`` 50.0 mW and ``bist`` 106.2 mW.

The ``bist`` window is the heavier workload in all four runs, which confirms sign-off's choice of ``test=bist``.
Sign-off's own power check, however, is configured with no window, so it averages the whole ``bist`` run, which
also loads the tables three times and decodes slices. Over that whole run (0 to 303,559 ns, recorded once by hand
with the same runner and report) the placed netlist draws 19.4 mW, 4.4 mW of it in the macros, which is less than
the ``workload`` window. The drop would then be judged at the lighter load. A window on the March C- run in the
sign-off power table needs the bench to print the run's start and end as figures, which it does not yet.

With every region gate closed, as between slices, the ratio is 7.2%, so closing the regions while a slice starves
is expected to meet the limit.

The check was also run on two damaged copies of the power-1 reports in ``build/h_power/bad/``. With
``idle_between.rpt`` removed it stops with "report missing", and with a word appended to the ``Clock`` row of
``workload.rpt`` it stops with "line not understood" on that line. Both exit 1.

Not checked: glitch power and corners other than typical. The extractions of power-3 and power-4 are the layout
tool's at nominal RC, not sign-off's.
