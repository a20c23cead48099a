Power measurement
=================

We measure power from the bench's own runs on the layout netlist, at the typical corner (1.20 V, 25 C) that sign-off's
power check also reads. Sign-off reports the power of the run named in its configuration (``bist``) over the window of
its first run on all 13 macros, and judges the drop at it. Our script covers the rest of the power requirements: the
idle ratio, and the power of the decode workload, so that the heavier of the two workloads is known.

Windows
-------

Each figure is the average power over one window of one bench run. A window holds only the state it stands for, so
table loads, resets and TAP sequences stay outside it.

.. list-table::
   :header-rows: 1

   * - Window
     - Bench run
     - From
     - To
     - Length (power-1)
   * - ``workload``
     - ``test=workload``
     - first input word accepted
     - last output word of the slice
     - 23,510 cycles
   * - ``idle_starved``
     - ``test=idle``
     - start of the quiet window with slice 0 held at half its input (``FIGURE idle_start_ns``)
     - end of that window (``FIGURE idle_end_ns``)
     - 3,999 cycles
   * - ``idle_between``
     - ``test=idle``
     - start of the quiet window after slice 0 has ended
     - end of that window, before slice 1 starts
     - 999 cycles
   * - ``bist``
     - ``test=bist``
     - first rise of ``A_BIST_EN`` (all 13 macros together)
     - last fall of ``A_BIST_EN`` in that run
     - 5,125 cycles

Full load is the ``workload`` window. The idle ratio is the standard-cell power of the larger idle window over the
standard-cell power at full load, and it must not exceed 15%. Standard-cell power is the sum of the sequential,
combinational and clock groups of the report, and the macros are reported apart. The heavier workload is the one
of ``workload`` and ``bist`` with the larger total power, macros included.

Method
------

``make power`` runs three steps on ``NETLIST`` (default ``$(RESULTS)/final.v``), with ``SPEF`` optional:

#. ``scripts/power_activity.py`` copies the netlist and runs the ``workload``, ``idle`` and ``bist`` runs of the
   top-level testbench on it to their end, with the kit's cell models and no delays. Every run must print its pass
   line. Two monitors are bound into the bench (``tb/gate/power_window.sv`` and, in every macro model,
   ``tb/gate/power_bist_watch.sv``) and print the times of the window events. Each window is then simulated again
   from time 0, with activity recorded from the window's start and the run ended at its end. The start event must
   come at the same time again, and the recorded length must equal the window.
#. The simulator records one entry per net of the netlist, while the power report takes activity by pin. The script
   therefore gives every cell pin the activity of its net, macro bus pins bit by bit, and writes one SAIF file per
   window. It also prints the share of ``clk`` edges that pass each region gate and reach the flops of each unit.
#. ``flow/power.tcl`` runs once per window in the layout tool. It reads the typical Liberty of the cells and macros,
   the netlist and the SDC of the run's mode (``func``, or ``bist`` for the BIST window). Parasitics come from
   ``SPEF`` when given. Otherwise the wires are estimated from the placement in the DEF beside the netlist, with the
   kit's typical resistance and capacitance per micron. The report holds the activity annotation counts, the power
   groups and the power of each unit, taken from the first level of the instance names. ``scripts/power_check.py``
   then reads the four reports.

The check fails on a missing report or report line, on any line it does not recognize, on a window where under 90%
of the pins have activity of their own, and on an idle ratio over 15%. It prints the power of both workloads and
names the heavier. The reports and SAIF files are in ``$(POWER_BUILD)`` (default ``build/flow/power``). The whole
target takes about four minutes, most of it in the ``workload`` window. The check was seen to fail on a folder
without ``idle_between.rpt`` and on a ``workload.rpt`` whose ``Clock`` row had a word appended (runs/power-1.rst).

Results
-------

Run power-1 is the placed netlist of the main layout run on the RTL of commit d0864a7. Its figures are estimates,
because the wires are placement estimates and the netlist has no clock tree yet. Run power-2 is the netlist after
the clock tree of the same layout run, with the same wire estimates, and run power-3 its routed netlist with
parasitics extracted at nominal RC.

.. list-table::
   :header-rows: 1

   * - Figure
     - power-1 (placed)
     - power-2 (clock tree)
     - power-3 (routed)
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
   * - idle ratio (limit 15%)
     - 61.2% starved, 7.2% between slices
     - 69.7% starved, 9.0% between slices
     - 72.9% starved, 9.6% between slices
   * - ``workload`` total
     - 35.9 mW (macros 0.3 mW)
     - 46.0 mW (macros 0.3 mW)
     - 50.0 mW (macros 0.3 mW)
   * - ``bist`` total
     - 89.5 mW (macros 61.4 mW)
     - 101.2 mW (macros 61.4 mW)
     - 106.2 mW (macros 61.4 mW)
   * - heavier workload
     - ``bist``
     - ``bist``
     - ``bist``

The ``bist`` window is the heavier by a wide margin, so sign-off's power workload is the right run. The whole ``bist``
run averages only 19.4 mW on the placed netlist, because it also loads the tables three times and decodes slices, so
sign-off's power table takes the same window as our script. The bench prints it as ``FIGURE bist_window_start_ns`` and
``FIGURE bist_window_end_ns``, placed from the mbist cycle count since the bench cannot see ``A_BIST_EN``. At the
default period they read 50,292.961 ns and 88,822.711 ns, which are the times of the ``bist_on`` and ``bist_off``
events in the script's ``bist`` runs of power-1 to power-4. The macro power of the ``bist`` window (61.4 mW) is below
the 94 mW that the plan took from the datasheets.

.. list-table:: Sign-off power figure of the ``bist`` run
   :header-rows: 1

   * - Window
     - Run
     - ``power_mw``
   * - whole run
     - full-1
     - 31.8
   * - first run on all 13 macros
     - ``signoff run signoff/cabac_dec.toml -D layout=build/signoff_inputs/pass2 --only power`` (testbench 7c583e6)
     - 123.94 (macros 61.4)

The windowed figure is above the 106.2 mW of power-3 in its standard cells (62.6 mW against 44.8 mW). The two
runs differ in layout and in parasitics (sign-off's own extraction against a SPEF from the layout tool), and we have
not analysed the difference.

In runs power-1 to power-3 the idle ratio missed the limit in the starved window. The ``active`` output of
``bin_seq`` was high for the whole slice, and ``enable_nbr``, ``enable_ctx``, ``enable_bsbuf`` and ``enable_fifo``
all contain ``enable_core``, so one term kept five regions clocked while the slice waited for input. ``bin_seq`` now
drops its request while a command waits for bits alone (the bin_seq section gives the rule), and the engine's own
``active`` reopens the core when the window can supply the command. Run power-5 repeats power-1 on the placed
netlist of that RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - power-5 (placed)
   * - ``workload`` standard cells
     - 35.7 mW
   * - ``idle_starved`` standard cells
     - 2.6 mW
   * - ``idle_between`` standard cells
     - 2.6 mW
   * - idle ratio (limit 15%)
     - 7.2% starved, 7.2% between slices
   * - ``workload`` total
     - 36.0 mW (macros 0.3 mW)
   * - ``bist`` total
     - 89.4 mW (macros 61.4 mW)

No ``clk`` edge passes a region gate in the starved window, which now costs what the block costs between slices.
The clock tree and routes, which added 1.8 and 2.4 points between slices in runs power-2 and power-3, have not been
measured on this RTL.

Smaller terms remain in both idle windows. ``u_mbist`` sits on the ungated root and 86% of its flops see every
edge, and the ``clk`` side of ``ring_node`` runs on the root too.

Where it goes, and release 1.2
------------------------------

``make power-breakdown`` reports every instance in the ``workload`` and both idle windows with the activity that
``make power`` left, and tables the power by unit, clock tree, register, added cell kind and macro. The instances
must add up to each window's report. Release 1.1 spent 70% of its 51.4 mW on the clock, because the region gates
were open in nearly every cycle while most registers held their value (runs/power-11.rst). Release 1.2 adds 51
leaf gates in the RTL on about 3,790 of those bits (release_1_2/README.rst):

.. list-table::
   :header-rows: 1

   * - ``workload`` window, routed
     - release 1.1 (power-10)
     - release 1.2 (power-13)
   * - clock tree cells
     - 18.0 mW
     - 11.3 mW
   * - flops' clock pins
     - 18.0 mW
     - 7.7 mW
   * - other register power
     - 1.2 mW
     - 1.3 mW
   * - logic and repair
     - 13.9 mW
     - 14.9 mW
   * - macros
     - 0.3 mW
     - 0.3 mW
   * - total
     - 51.4 mW
     - 35.5 mW
   * - idle ratio
     - 9.1%
     - 8.5%

What is not covered
-------------------

* Extracted parasitics from sign-off's own extraction. The flow writes no SPEF yet, and power-3 used a SPEF written
  by the layout tool from a copy of the routed database.
* Glitches. The simulation has no delays, so only functional transitions are counted.
* The typical corner alone, with the kit's typical SRAM Liberty.
* Idle before the first slice, which the ``idle`` run also holds, is not a window of its own.
