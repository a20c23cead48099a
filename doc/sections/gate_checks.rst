gate_checks
===========

Three checks of our own run on the netlist that the layout flow writes: a scan shift through every chain, a
four-state reset check and a full memory BIST run through the TAP. Sign-off does not trace the chains, look for
unknown outputs after reset or run the BIST, so these checks cover that part of the exit criteria. Each takes the
netlist path as an argument. Today that is the placed netlist, and the routed netlist will take its place once the
flow writes one.

Every check copies the netlist into its own work folder under ``build/gate/`` before it reads it, so a flow run in
the meantime cannot change the input under it. The benches live in ``tb/gate/`` and run in four states through
``tools/gatesim.sh``, with the kit's cell models, the macro models compiled with ``FUNCTIONAL`` and no timing.
A check passes only when the simulator exits with 0, the bench prints its pass line and every result line the
script expects is present and in range. A missing file, a crash, a time-out (600 s by default) or a missing line
fails the check.

Running
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
   * - scan shift
     - ``python3 scripts/scan_shift.py --netlist NETLIST``
   * - four-state reset
     - ``python3 scripts/four_state.py --netlist NETLIST``
   * - memory BIST
     - ``python3 scripts/gate_bist.py --netlist NETLIST``

``scripts/gate_checks.mk`` holds the targets ``gate-scan``, ``gate-reset``, ``gate-bist`` and ``gate-checks`` (all
three), with ``GATE_NETLIST`` defaulting to the placed netlist.

Scan shift
----------

The chains are traced in the netlist first. Each chain is walked backwards from ``scan_out[k]`` through its
scan-mode AND gate, then from flop to flop through the ``SCD`` pins, lockup latches, buffers and inverters, until it
reaches ``scan_in[k]``. The trace fails on an open or foreign driver, a loop, a chain that inverts its data, a flop
on two chains and a scan flop on no chain. The flop count of each chain is its expected shift length, since a
lockup latch passes its bit in the same cycle.

The bench releases the three resets, resets the TAP with TMS and enters scan mode with instruction ``0x2`` and a 1
in the SCAN_MODE register, as the tap_ctrl section gives it. It then holds ``scan_en`` at 1 and TMS at 0, so the TAP
stays in Run-Test/Idle, and shifts on ``tck``. ``clk`` and ``ring_clk`` keep running, because the clock muxes
must take their trees over to ``tck``. ``rst_n`` and ``ring_rst_n`` stay high.

Each chain of length L gets L zeros, L ones, L bits of ``0011`` repeated and L zeros to flush. ``scan_in``
changes on the falling edge and ``scan_out`` is read on the next falling edge. The checks are:

* from shift L on, every output bit equals the input bit of L shifts before, with no unknown bit,
* the first 1 leaves the chain exactly L shifts after it entered,
* ``u_tap_ctrl.scan_mode`` is 1 on every shift cycle (DR-04).

The all-zero pattern passes through the reset synchronizers on the chains, so a missing scan bypass would reset
the domain in the middle of the load and corrupt the ones that follow.

Four-state reset
----------------

The netlist starts with every flop and latch unknown. The data inputs (``bs_data``, ``bs_last``,
``ring_in_data``, ``ring_in_sop``) are driven unknown for the whole run, with their valid inputs low. The three
resets are low from time 0 and released at 200 ns (``rst_n``), 260 ns (``ring_rst_n``) and 310 ns (``trst_n``), with
all three clocks at their own frequencies, and the TAP is then reset by TMS. After 64 further ``clk`` cycles the
bench samples on every falling edge of ``clk`` for 400 cycles:

* the control outputs ``bs_ready``, ``se_valid``, ``se_last``, ``ring_out_valid``, ``ring_out_sop``, ``ring_irq``,
  ``tdo`` and ``scan_out[15:0]``,
* ``A_MEN``, ``A_BIST_EN`` and ``A_BIST_MEN`` of every macro, through a monitor bound into each macro model.

One unknown sample, or fewer than 13 monitored macros, fails the check. The script also reports the time from
which each output has been known.

Memory BIST
-----------

The bench follows the BIST sequence of the tap_ctrl section: MBIST_CTRL ``0x1FFFD``, then ``0x1FFFF``, whose
capture must read ``0x1FFFD``. It then polls MBIST_CTRL with ``0x1FFFD`` after every 50 idle ``tck`` cycles until
busy reads 0, and gives up 20,000 ``clk`` cycles after the start. MBIST_STATUS must read done, all 13 per-macro done
bits, no fail bit and no failing address. The bench leaves BIST mode by writing 0 to MBIST_CTRL.

The run length is counted in ``clk`` cycles while the start toggle (``u_tap_ctrl.bist_request``) differs from the
completion toggle (``u_mbist.bist_ack``), and it must be under 20,000. The macro monitors also check the enable rule
of the mbist section at the macro pins: no ``A_MEN`` or ``A_BIST_MEN`` in the cycle before, the cycle of and the
cycle after a change of ``A_BIST_EN``.

Results
-------

The first placed netlist (83,005 instances, 7,239 scan flops, 2 lockup latches) passed the scan shift and failed
the other two checks. ``se_last`` of ``se_fifo`` had no reset and reloaded an unreset flop while ``se_valid`` was 0,
so it stayed unknown, and the BIST sequencer took its synchronous reset from the decode side's ``srst``, which the
top holds while BIST mode is on, so the run never started. Both were fixed in the RTL (``se_last`` is reset and
loads only with a word, and ``mbist`` takes a synchronous reset from the core reset alone).

Later placements showed two faults of the stitching. With all clock gates traced through to their root, a chain
passed between gated branches without a lockup latch and raced in the zero-delay simulation on 13 of 16 chains, so
each clock gate now counts as a tree of its own (41 lockup latches). The timing-driven first placement had buffered
the tie-low net of the synthesis clock gates' test enables, so those 33 gates kept their test enable at 0 and left
chain 0 unknown. The stitching now traces that net through its buffers (runs/scan-1.rst).

Results on the placed netlist of commit d608aa8 in the CI flow:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
     - Wall time
   * - scan shift
     - pass
     - 16 chains of 480 and 481 flops with 41 lockup latches, every length as traced, no mismatch, ``scan_mode`` 1
       in all shift cycles
     - 5.9 s
   * - four-state reset
     - pass
     - the eight control outputs known from 7.5 ns, no unknown macro enable
     - 0.4 s
   * - memory BIST
     - pass
     - done on all 13 macros, no fail, 5,137 ``clk`` cycles from start to acknowledge, ``A_BIST_EN`` high for 5,125
     - 4.3 s

Failing inputs
--------------

Each check was run on a damaged netlist made in ``build/gate/bad/`` and failed as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - Damage
     - Outcome
   * - scan shift
     - ``SCD`` of flop 200 of chain 5 tied to 0
     - trace fails: chain 5 reaches a net without driver, 252 flops from ``scan_out``
   * - scan shift
     - ``SCE`` of flop 100 of chain 7 tied to 0, chain intact
     - simulation fails: 804 mismatches and 126 unknown bits on chain 7, all other chains clean
   * - four-state reset
     - ``A_MEN`` of ``u_ctx_ram1`` left open
     - 400 unknown samples on that macro
   * - memory BIST
     - bit 63 of ``A_BIST_DIN`` of ``u_ctx_ram1`` tied to 0, in the synthesized netlist of the corrected top
     - macro 6 fails at address 0x00, all others pass

Delay runs
----------

The scan shift and the BIST run also run on the routed netlist with the delays of the routed extraction, at the
slow and at the fast corner (``make gate-delays``). ``scripts/write_sdf.tcl`` reads the routed DEF with the LEFs and
one corner's libraries, reads that corner's SPEF and writes the SDF. ``scan_shift.py`` and ``gate_bist.py``, each
with ``--sdf FILE --corner CORNER``, then run the same benches as above on that SDF through ``tools/delaysim.sh``.
The BIST run is judged as without delays: done and no fail on all 13 macros, under 20,000 cycles, 13 monitors and no
enable-rule breach. ``RESULTS`` names the layout folder and ``DELAY_BUILD`` the work folder, so a copy of a layout
can be run outside the flow's folders::

    make gate-delays RESULTS=/path/to/results DELAY_BUILD=/path/to/work

The simulator on that path annotates SDF, but not this SDF in useful time. Its annotator searches the whole flat
scope for every SDF cell: it read 6% of the file in its first 6 minutes, so the 105,517 cells would have taken about
100 minutes, and each wire delay took about 45 ms more. It also splits an instance path at every dot, escaped or
not, cannot read a path to one bit of a macro bus, and crashed on a copy with conditional paths and timing checks.
``scripts/sdf_sim.py`` therefore carries the SDF into the netlist itself:

* Every cell output, the macro read-data bits included, drives its net through a delayed assignment with the rise
  and fall delay of the SDF. An output with several arcs takes the largest at slow and the smallest at fast. The
  reset arcs of the flip-flops are left out: the SDF gives RESET_B to Q a fall delay of 0.0000 ns, which as the
  smallest arc let every falling Q pass the next flop of its chain in one edge (run gates-7), and the resets stand
  still while the chains shift.
* The run fails unless every output named in the SDF is found in the netlist.
* The cell and macro models run without their specify blocks, since the delays sit in the netlist.

Each run uses a copy of its bench and the TAP tasks. Functions and tasks are static, because the simulator crashed
reading their automatic variables. The ``scan_mode`` check waits 10 ns after the SCAN_MODE update instead of 1 ns,
because at slow ``scan_mode`` rises 2 ns after the ``tck`` edge. The simulator takes no ``bind`` and cannot assign a
package variable from a module, so the BIST copy instantiates one macro monitor per macro of the netlist, on that
macro's pins, and holds the monitors' counters itself.

Results on the routed netlist of the release layout, final-7 (scan shift in run gates-9, BIST in run gates-10, both
with ``make gate-delays``):

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Result
     - Figures
     - Time
   * - scan shift
     - slow
     - pass
     - 16 chains of 482 and 483 flops, every length as traced, no mismatch and no unknown bit, ``scan_mode`` 1 in
       all 1,932 shift cycles
     - 165.5 s of simulation
   * - scan shift
     - fast
     - pass
     - the same
     - 118.9 s of simulation
   * - memory BIST
     - slow
     - pass
     - done on all 13 macros, no fail, 5,138 ``clk`` cycles from start to acknowledge, ``A_BIST_EN`` high for 5,125,
       13 monitors and no enable-rule breach
     - 165.2 s of simulation
   * - memory BIST
     - fast
     - pass
     - the same with 5,137 cycles
     - 178.0 s of simulation

The whole of ``make gate-delays`` (two SDFs and four runs) took 16 minutes on one core. ``make gate-delays-bad``
runs the BIST on a copy of the slow SDF in which the read data of ``ctx_ram1`` comes 3 ns later, past the clock
period (``tests/cases/bist_delay/make_late_read.py``). It passes only if that macro alone fails. On final-7 the
macro failed at address 0x00. That is the first read of a March element, where a read one cycle late returns the
last word of the element before, while later reads in an element expect the same value as the read before them.

On final-6 the fast run first failed with 310 to 341 mismatches on every chain, because the reset arcs gave each
falling Q no delay (runs/gates-7.rst). It passes on final-6 too once they are left out.

The delays leave out the following:

* Wire delays. The SPEF sets the cell delays through the loads, but the 257,651 wire delays of the SDF (up to
  0.44 ns at slow) are not simulated.
* Arc detail. A multi-input gate runs at its slowest arc at slow and its fastest at fast. Buffers, inverters and
  clock gates have one arc each, and a flip-flop's clock to output is taken over its scan-enable conditions, so the
  clock trees and the chain links are exact up to their wires.
* Timing checks. A hold or setup miss shows only as a wrong bit at ``scan_out`` or a BIST fail, never as a timing
  message.
* Setup and hold windows at the macros. The macro model takes its inputs at the clock edge that reaches its pin,
  and its only delay is the SDF's clock to ``A_DOUT`` arc. The SDF asks up to 1.00 ns of hold on ``A_BIST_DIN``
  and up to 0.58 ns of setup on ``A_BIST_WEN`` at slow (0.39 ns and 0.25 ns at fast), which the simulator does not
  check. These windows rest on sign-off's timing of the ``bist`` mode.
* Reset timing in the BIST run. BIST mode holds the decode side in its asynchronous reset, and with the reset arcs
  left out a flop takes its clock to output delay when the reset asserts. Nothing after BIST exit is checked.

What is not checked
-------------------

* Timing of the four-state check, which runs without delays.
* The wire delays at both corners.
* Capture. No pattern is captured with ``scan_en`` at 0, and the chains are not checked against an ATPG pattern set.
* Functional traffic. The benches drive no bitstream or ring words, which the top-level testbench covers.
