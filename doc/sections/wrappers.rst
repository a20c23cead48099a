wrappers
========

Every SRAM macro, clock gate, clock mux and synchronizer in the block sits behind one of the wrappers below, so the
units never name a kit cell or macro. The RTL of the units instantiates these modules, and simulation of any of them
needs the kit's cell models (``sg13g2_udp.v`` and ``sg13g2_stdcell.v``) and, for the SRAM wrappers, the macro models
compiled with ``FUNCTIONAL`` defined.

SRAM wrappers
-------------

``sram_256x64``, ``sram_64x64`` and ``sram_256x32`` each hold one single-port macro
``RM_IHPSG13_1P_<size>_c2_bm_bist`` as instance ``u_macro`` and a read register. Both macro clock pins (``A_CLK`` and
``A_BIST_CLK``) take the wrapper's ``clk``. ``A_DLY`` is tied to 1 as the datasheet recommends, and both bit masks
(``A_BM`` and ``A_BIST_BM``) are tied to all ones, so every write writes the whole word.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width (256x64, 64x64, 256x32)
     - Description
   * - ``clk``
     - in
     - 1
     - region clock, both macro clock pins and the read register
   * - ``rst_n``
     - in
     - 1
     - reset of the instantiating unit, read only by the enable rule check (unused in synthesis)
   * - ``men``, ``wen``, ``ren``
     - in
     - 1
     - functional enable, write and read (``A_MEN``, ``A_WEN``, ``A_REN``)
   * - ``addr``
     - in
     - 8, 6, 8
     - functional word address
   * - ``din``
     - in
     - 64, 64, 32
     - functional write data
   * - ``rdata``
     - out
     - 64, 64, 32
     - read register
   * - ``bist_en``
     - in
     - 1
     - ``A_BIST_EN``: 1 hands the macro to the BIST port
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1
     - BIST enable, write and read
   * - ``bist_addr``
     - in
     - 8, 6, 8
     - BIST word address
   * - ``bist_din``
     - in
     - 64, 64, 32
     - BIST write data

Read timing
~~~~~~~~~~~

A read issued in cycle t (``men`` = ``ren`` = 1 sampled on the edge that ends cycle t) gives ``rdata`` in cycle t + 2.
The macro's clock-to-output time is 5.22 ns at the slow corner, which leaves too little of the 7.518 ns period for
logic, so its output goes straight into the read register and nothing else uses it. The register loads on every
edge, with no enable and no reset, so the path from the macro pins is one wire and one flop input. The macro output
holds its value until the next read, so ``rdata`` also holds between reads. Reads through the BIST port reach the
same register with the same timing. A write and a read together (write-through) return the written word. In the
kit model a write alone leaves the output as it was, but the datasheet does not say so, and units must not rely on
``rdata`` after a write.

``rdata`` is unknown until the first read after power-up, because the register has no reset. The read register must
be placed next to the macro's output pins.

Enable rule
~~~~~~~~~~~

The datasheet allows no read or write in the cycle before and the cycle after a change of ``A_BIST_EN``: both
``A_MEN`` and ``A_BIST_MEN`` must be 0 then. Each wrapper carries a simulation check of this rule (left out when
``SYNTHESIS`` is defined). When ``bist_en`` differs between two edges of ``clk``, with both values known, the check
requires ``men`` and ``bist_men`` to be 0 on both edges and on the edge after, one cycle more than the datasheet.
A breach is reported with ``$error``, which fails the simulation. The check counts the wrapper's own clock edges, so a
gated clock that stops in between does not hide a breach.

The macro pins carry arbitrary values from time zero until the first reset, and a simulation that starts from random
state would report breaches there. The check therefore starts when ``rst_n`` rises after at least three cycles low,
and stays on from then for the rest of the run, also while ``bist_hold`` keeps the decode side in reset during BIST.
Three cycles are needed because ``srst``, which ``ctx_init`` and ``ctx_store`` connect (inverted) as they have no
``rst_n`` port, can show a random level for a cycle or two before the reset reaches it. The other units connect their
``rst_n``. No plusarg turns the check off.

``tests/sram_rule/run.sh`` shows the check at work on ``sram_256x32`` alone. It builds a small bench with the open
simulator and runs four scenarios. A breach before the first reset and two legal ``bist_en`` changes must pass
quietly, and a breach after the reset, or while the reset is held again after it, must fire the check. The script
fails when any scenario ends otherwise. With the check disabled the two breach scenarios fail, and with the reset
qualification removed the scenario before reset fails.

The rule is kept by ``mbist`` for the BIST side and by the hold on the decode side: functional ``men`` must fall
within eight cycles of ``bist_hold`` rising and stay at 0 until ``bist_hold`` falls (see the mbist section).

Clock gate and clock mux
------------------------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Cell
     - Function
   * - ``clk_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
     - ``sg13g2_slgcp_1``
     - latch-based gate. ``enable`` or ``test_enable`` is latched while ``clk`` is low, and ``gclk`` is ``clk`` AND
       the latch. ``test_enable`` takes ``scan_en``.
   * - ``clk_mux``
     - ``clk0``, ``clk1``, ``select``, ``clk_out``
     - ``sg13g2_mux2_2``
     - ``clk_out`` is ``clk1`` when ``select`` is 1, else ``clk0``

The kit has no dedicated clock mux cell, so ``clk_mux`` uses the two-drive general mux. It does not switch without
glitches, which is acceptable because its select is ``scan_mode``. That changes only under TAP control, while neither
the functional state nor the chains matter.

Synchronizers
-------------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Function
   * - ``sync_2ff``
     - ``clk``, ``rst_n``, ``d``, ``q``
     - two flops in series on ``clk``, both cleared asynchronously by ``rst_n``. ``q`` follows ``d`` after two or three
       edges.
   * - ``rst_sync``
     - ``clk``, ``rst_n_in``, ``scan_mode``, ``rst_n_out``
     - ``rst_n_out`` falls with ``rst_n_in`` at once and rises on the second edge of ``clk`` after ``rst_n_in`` rises.
       While ``scan_mode`` is 1 it is ``rst_n_in`` itself.

The scan bypass of ``rst_sync`` keeps a pattern shifted through its flops from resetting the domain in the middle of
a load. The tester holds the reset ports inactive during shift and may drive them in capture. The bypass is a kit mux
cell (``sg13g2_mux2_1``) and not gates from synthesis, because a gate-built mux can pulse low when ``scan_mode``
switches with both inputs high. Through the ``trst_n`` synchronizer such a pulse would reset the TAP and drop scan
mode at the moment it is entered.

Simulation with the kit models
------------------------------

We checked that Verilator 5.046 and the simulator used by the team both build the wrappers with the kit's macro
models (``-DFUNCTIONAL``, the size's model and ``RM_IHPSG13_1P_core_behavioral_bm_bist.v``) and cell models. Verilator
needs these additions:

* ``sg13g2_udp.v`` before ``sg13g2_stdcell.v``, since the cells are built from its primitives.
* ``--timing`` and ``-Wno-SPECIFYIGN``, because the cell models hold specify blocks that Verilator ignores.
* ``-Wno-TIMESCALEMOD``, because the cell models set a timescale and the macro models and the RTL do not. Setting
  ``--timescale 1ns/1ps`` instead also works.

The functional macro model has no clock-to-output delay. It updates its output register on the read edge, and
the wrapper's read register samples it one edge later, as it does in silicon.
