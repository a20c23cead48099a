BIST run with routed delays
===========================

The full March C- run of all 13 macros through the TAP now runs on the routed netlist with the SDF of each corner,
after the scan shift and on the same SDFs, in ``make gate-delays``. We ran the recipe on a copy of the rebuilt
release layout (``final.v``, ``final.def``, ``final_slow.spef`` and ``final_fast.spef``, taken after the rebuild
had written its GDS). The copied files are identical to final-7 (same SHA-256), so the figures are those of the
release layout::

    make gate-delays RESULTS=<copy of the results> DELAY_BUILD=<work folder> DELAY_TIMEOUT=2400
    make gate-delays-bad RESULTS=<copy of the results> DELAY_BUILD=<work folder>

Both SDFs carried every cell output into the netlist, with no unannotated driver::

    sdf final_slow.sdf (slow): 105848 cells with 232411 paths to 106475 outputs, 106475 outputs delayed in the
    netlist, dropped 174195 conditional paths, 143368 timing checks and 257982 wire delays

Results
-------

===========================  =====================  =====================
Figure                       slow                   fast
===========================  =====================  =====================
Macros done, failing         13, 0                  13, 0
Address fields               0x00 on all 13         0x00 on all 13
Start to acknowledge         5,138 ``clk`` cycles   5,137 ``clk`` cycles
``A_BIST_EN`` high           5,125 cycles           5,125 cycles
Monitors, rule breaches      13, 0                  13, 0
BIST simulation              165.2 s                178.0 s
BIST script in all           176.1 s                191.6 s
Scan shift simulation        200.1 s                172.8 s
Result                       pass                   pass
===========================  =====================  =====================

The run without delays on the same netlist passes with 5,137 cycles in 8.1 s. ``make gate-delays`` took 16 min
11 s of wall time for both corners on one core, of which the two SDF writes took about 1.5 min each. Every
simulation ran under a 2,400 s time-out. A first pair of BIST runs on the release build's own results, with the
SDFs of gates-9, gave the same figures (189.8 s and 172.4 s of simulation).

What failed on the way
----------------------

The delay path refused the BIST bench, by design, with ``the delay simulator cannot bind the macro monitors``. The
simulator on that path rejects both ``bind`` and an assignment to a package variable from a module, each with a
``syntax error`` on a small case. The delay copy of the bench now instantiates one monitor per macro found in the
netlist, connected to that macro's ``A_CLK``, ``A_MEN``, ``A_BIST_EN`` and ``A_BIST_MEN``, and declares the
counters of the package in the bench. The bench in ``tb/gate/`` is unchanged.

The recipe wrote the SDF to ``$(CURDIR)/$(DELAY_BUILD)``, so a work folder outside the checkout failed. An earlier
run with an absolute work folder stopped at::

    Error: write_sdf.tcl, 25 cannot write file /work/main/var/cache/nampula/gd9/gate/delays/final_slow.sdf.

The path is now made absolute once, and the scan shift and the BIST take the same file.

Seen to fail
------------

``make gate-delays-bad`` lengthens the 64 clock to ``A_DOUT`` arcs of ``ctx_ram1`` in a copy of the slow SDF by
3 ns, from about 5.2 ns to 8.2 ns, past the 7.518 ns period. The BIST run then fails on that macro alone::

        6 ctx_ram1           1    1      00
    gate_bist: FAIL, simulation exit 0: ERROR: .../bist_run_tb.sv:133: GATE FAIL: 1 problems

The target passed (3 min 29 s) because the run failed in exactly this way.

Not checked
-----------

* Setup and hold windows at the macro pins. The SDF asks up to 1.00 ns of hold on ``A_BIST_DIN`` and 0.58 ns of
  setup on ``A_BIST_WEN`` at slow, but the macro model takes its inputs at the clock edge with no window and the
  simulator implements no timing checks. These rest on sign-off's timing of the ``bist`` mode.
* Wire delays (257,982 in each SDF), as in gates-9.
* The reset arcs. BIST mode holds the decode side in its asynchronous reset, and its flops take their clock to
  output delay when it asserts. Nothing after BIST exit is checked.
* The four-state check, which still has no delay run.
