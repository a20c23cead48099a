Idle power while a slice starves
================================

Runs power-1 to power-4 missed the idle limit while a slice waits for input mid-way: 61.2% of full-load
standard-cell power on the placed netlist and 72.9% routed, against 7.2% and 9.6% between slices. The region gates
of the decode core, neighbor store, context banks, bitstream buffer and output FIFO passed every ``clk`` edge in the
starved window.

Cause
-----

``bin_seq`` raised ``active`` for the whole slice. ``enable_core`` takes it, and the enables of the neighbor,
context, bitstream and FIFO regions all contain ``enable_core``, so one term kept five regions clocked. The engine's
own ``active`` already dropped on a short window, and every other unit's request was low in the starved window.

Fix
---

``bin_seq`` now drops its request in a cycle in which a job or raw command is outstanding (``jwait_q``) and its
command is presented (``cmd_valid``). In that state none of its registers changes until the engine answers, so the
core can stop anywhere in it. The top's enables are unchanged, so every event still opens its region the way it did:

- The engine's ``active`` reopens the core once the window holds enough bits for the command, or the last word.
- ``ctx_store`` keeps the core and bank clocks for a fill in flight, a hint or a request being served, and the
  banks for a write-back on the pins.
- A word in the record queue, or a record that ``seq_elem`` pushes in the cycle, keeps the request high, because
  ``se_fifo`` pops the queue on its own clock.
- The bitstream buffer takes the next word on its own request (skid, read and insert), and the FIFO drains to
  ``se_ready`` on its own.
- ``pair_start`` and ``mb_done`` come only from states that are not a wait, so the neighbor store's clock runs in
  those cycles as its section requires.
- Resets and BIST act through ``srst`` and ``bist_clock_on`` as before.

Cycle counts of the ring registers (``SLICE_CYCLES``, ``INIT_CYCLES``, ``PAIR_START_MAX``) are of the core clock, so
most of the starved time is no longer counted.

The first form of the term also required the command's states to be ready and no record push in the cycle, inside
the wait itself. Synthesis gave 83,049 cells for it and placement a worst setup slack of -0.06 ns (TNS -0.42 ns), and
without the states term 83,619 cells and -0.05 ns (TNS -0.24 ns). Both misses sat on the element side's loop
(``e_q`` to ``state_q``), which the term does not touch, so we took them for a different synthesis result rather than
a longer path. The kept form, with the record push moved out of the wait into the request, synthesizes to 82,695
cells and meets setup. The retry of a command's states after a working-set miss may then stop with the clock, and
it resumes with it. The two trial placements ran before the flow buffered every port at its pin (933b4d5), the kept
form both before (+0.03 ns) and after.

Results
-------

The bench was run with ``tb/run.sh`` on a copy of the working tree with the final RTL, and all 12 runs pass::

    workload          0.6 s  BENCH PASS
                   FIGURE bins_per_cycle 1.671
                   FIGURE init_cycles 88
                   FIGURE pair_start_max 6
    idle              0.1 s  BENCH PASS
                   FIGURE idle_start_ns 51687
                   FIGURE idle_end_ns 81752
    all runs          5.8 s

Placement and power were run with the flow of 933b4d5, which buffers every port at its pin::

    make place BUILD=build/h_idle THREADS=4
    make power NETLIST=build/h_idle/results/place.v POWER_BUILD=build/h_idle/power

The RTL before the change (2acbf21) was placed the same way with ``BUILD=build/h_idle/base`` for the first column of
the table below. It reads +0.01 ns there, against +0.12 ns with the earlier flow (run underrun-1).

The placed netlist passed the ``workload``, ``idle`` and ``bist`` runs of the bench, and every one of its 353,607
pins received activity. No ``clk`` edge passes a region gate in the starved window now::

    clock edges reaching                    workload  idle_starved  idle_between          bist
    gate core                                  1.000         0.000         0.000         1.000
    gate nbr                                   1.000         0.000         0.000         1.000
    gate ctx                                   1.000         0.000         0.000         1.000

    window          cells mW      seq     comb    clock  macro mW  total mW  annotated
    workload          35.741   19.236   12.889    3.616     0.290    36.031    100.0%
    idle_starved       2.558    2.105    0.012    0.441     0.002     2.560    100.0%
    idle_between       2.559    2.106    0.012    0.441     0.002     2.561    100.0%
    bist              27.998   20.974    2.989    4.036    61.418    89.417    100.0%
    idle ratio: 7.2% (idle_between), limit 15%
    heavier workload: bist
    power_check: PASS

In both idle windows what remains is mostly the ungated root: ``u_ring_node`` (1.0 mW), ``u_mbist`` (0.6 mW) and the
input skid of ``u_bs_buffer`` (0.4 mW).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (power-1, placement of 2acbf21)
     - After (power-5)
   * - RTL
     - d0864a7 (power), 2acbf21 (placement)
     - 98a9fc9
   * - cells at synthesis
     - 82,750
     - 82,695
   * - worst setup slack after placement
     - +0.01 ns (+0.12 ns before 933b4d5)
     - +0.03 ns
   * - TNS
     - 0
     - 0
   * - worst hold (ideal clocks)
     - -0.57 ns
     - -0.60 ns
   * - ``workload`` standard cells
     - 35.6 mW
     - 35.7 mW
   * - ``idle_starved`` standard cells
     - 21.8 mW
     - 2.6 mW
   * - idle ratio, starved and between slices
     - 61.2%, 7.2%
     - 7.2%, 7.2%
   * - ``bist`` total (macros)
     - 89.5 mW (61.4 mW)
     - 89.4 mW (61.4 mW)

The worst setup path is still on the element side::

    Startpoint: u_bin_seq.u_elem.look_q[0][68]$_DFFE_PN0P_
    Endpoint: u_bin_seq.u_elem.state_q[14]$_DFFE_PN0P_
                                      6.93   data arrival time
                                      6.95   data required time

The sign-off groups were run on commit 98a9fc9 with ``signoff run signoff/cabac_dec.toml --only lock,design,bench
--out build/h_idle/signoff``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 96 s
    SIGNOFF PARTIAL cabac_dec (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

The bench changed after these runs (5d35c0d: a rate floor on the workload run and five more damaged slices). On an
export of 062b742, which holds it, ``tb/run.sh`` passes all 12 runs again with the same figures, and the three
sign-off groups pass with bench 17 of 17 items in 92 s.

Not checked: the clock tree, routing and extracted stages (power-2 to power-4 grew the ratio by up to 2.4 points
between slices, which leaves a wide margin), the other modes and the fast corner, glitch power and corners other
than typical. The 55 fewer cells at synthesis were not traced to their logic.
