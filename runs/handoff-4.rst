Hand-off views of final-6
=========================

handoff-4 ran ``make handoff`` on the final database of run final-6, with the output folder and the stamps moved out
of the build tree (``HANDOFF``, ``HANDOFF_LOG`` and ``STAMPS`` on the command line, ``-o gds -o final``) at 4
threads. It passed in 2 min 41 s, against 94 s for handoff-3 on final-5, which wrote fewer views and checked less.

Three things were missing from the hand-off of handoff-3:

- The constraints were copies of constraints/, which source the sign-off's clock arrival procedures from a file of
  this machine. Each mode's SDC is now read on the final database with the clock tree marked built and all three
  corners loaded, and written back by ``write_sdc`` in a session of its own (flow/handoff_sdc.tcl). The written file
  names the chosen reference register of each clock and sources nothing. ``write_sdc`` names the slow library in
  ``set_driving_cell``, so that option is removed.
- There was no typical corner. The models and parasitics now come in slow, typical and fast. The typical model reads
  ``sg13g2_stdcell_typ_1p20V_25C`` and the macros' ``typ_1p20V_25C`` views, and its SPEF is the nominal extraction.
- The GDS was not part of the folder. It is copied in as cabac_dec.gds.

The timing models now read the written func.sdc (without its driving cells), so they no longer need the sign-off
file either.

Views and read-back
-------------------

==================  ==============================  =====================================================================
View                File                            Read back, result
==================  ==============================  =====================================================================
Layout              cabac_dec.gds                   KLayout: one top cell ``cabac_dec``, 2,602.56 x 1,735.02 um, 479 cells
Abstract            cabac_dec.lef                   openroad: size of the die, 67 pins west and 67 east on Metal3,
                                                    111 south on Metal2, VDD and VSS with 3 north and 3 south taps on
                                                    TopMetal2, obstructions on Metal1 to TopMetal2
LVS netlist         cabac_dec.v                     openroad against the kit's LEFs: 219,136 instances, VDD and VSS
Parasitics          cabac_dec_{slow,typical,fast}   107,570 nets, scaled by 1.11 and 0.89 from the typical file
                    .spef
Timing models       cabac_dec_{slow,typical,fast}   sta: 106 setup, 103 hold and 103 clock-to-output arcs on the
                    .lib                            timed ports at every corner, then instantiated in a top of its own
Constraints         func, shift, capture, bist      the layout tool on the LVS netlist with the slow and fast SPEFs,
                    .sdc                            with ``source`` refused and every object query required to match
Scan chain order    scan_chains.txt                 7,715 flops in 16 chains of 482 to 483, 39 lockup latches
==================  ==============================  =====================================================================

The abstract, the netlist and the three models list the same 245 signal pins.

Arcs read at the model's instance, with propagated clocks and 10 fF on the outputs:

==========================================  ===============  ===============  ===============
Arc                                         slow             typical          fast
==========================================  ===============  ===============  ===============
``bs_data[0]`` setup to ``clk``             -0.86 ns         -0.56 ns         -0.40 ns
``bs_data[0]`` hold to ``clk``              1.22 ns          0.79 ns          0.55 ns
``clk`` to ``se_data[0]``                   2.68 to 2.71 ns  1.68 to 1.70 ns  1.12 to 1.13 ns
``ring_in_data[0]`` hold to ``ring_clk``    0.40 ns          0.28 ns          0.20 ns
``ring_clk`` to ``ring_out_data[0]``        2.01 to 2.07 ns  1.22 to 1.27 ns  0.80 to 0.82 ns
``tdi`` hold to ``tck``                     1.51 ns          0.99 ns          0.70 ns
``tck`` falling to ``tdo``                  2.84 to 2.91 ns  1.78 to 1.84 ns  1.18 to 1.21 ns
``bs_data[0]`` capacitance                  9.5 fF           8.9 fF           8.4 fF
==========================================  ===============  ===============  ===============

The written constraints, read on the netlist at slow (setup) and fast (hold):

=========  =====================  ===========  ==========
Mode       Clocks                 Setup        Hold
=========  =====================  ===========  ==========
func       clk, ring_clk, tck     +0.002 ns    +0.109 ns
shift      tck                    +19.129 ns   +0.051 ns
capture    tck                    +19.129 ns   +0.051 ns
bist       clk, ring_clk, tck     +0.002 ns    +0.109 ns
=========  =====================  ===========  ==========

The flow's own final report on the same scaled parasitics read 0.00 ns of setup and +0.11 ns of hold in func, so the
written SDC times the layout as the committed constraints do. Sign-off of this layout (full-5) read +0.063 ns of
setup and +0.052 ns of hold on its own extraction.

Each check was seen to fail on a bad input: an abstract without one VDD tap, one without the TopMetal2 obstruction, a
pin moved to the south edge, an abstract of another width against the GDS, a fast model without the ``tdi`` hold arc,
the committed func.sdc (it sources a file), a written SDC that sources a file inside an ``if``, and one that names a
pin the netlist lacks. ``make handoff`` with a mode that has no constraints file stopped with an error.

Weaknesses and what was not checked
-----------------------------------

- The models are written in the functional mode. The scan ports are held there, so they have no arcs, and the
  crossings' bounds are left out because they name a clock with ``-to``, which makes the models tighter. The 5%
  derates of the functional SDC are in every model, typical included.
- The arcs carry the clock tree's insertion (about 1.8 to 2.3 ns on ``clk`` at slow), so an input holds 1.2 ns after
  the edge at the ``clk`` pin. The chip's clock must reach the block's drivers about as late as the block's own
  registers.
- The reference registers were chosen with three corners loaded. Sign-off times one corner a run and may choose
  another register, so its port budgets can differ by that register's distance from the mean.
- The written SDC names registers of this netlist. It serves the netlist with its SPEF, not the black-box model.
- Not run here: LVS and DRC of the GDS (sign-off's), a typical-corner sign-off, and reading the views in a tool other
  than OpenROAD, OpenSTA and KLayout. The abstract's antenna values were not checked.
