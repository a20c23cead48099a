arith_engine
============

``arith_engine`` is the arithmetic decoder of H.264, clause 9.3.3.2. It resolves one command a cycle: a pair of
bins of any kind (regular, bypass, terminate), the initialization of clause 9.3.1.2, or a read of 1 to 16 raw bits
for I_PCM alignment and samples. It holds only the 9-bit range and offset registers and two flags for the end of a
slice. Context states come from ``ctx_store`` in the same cycle and the updated states go back to it at the end of
the cycle.

Commands
--------

``bin_seq`` drives ``cmd`` and ``cmd_valid`` from registers, and the engine answers combinationally in the same
cycle. When ``res_valid`` is low the command has not completed and ``bin_seq`` holds it unchanged.

.. list-table::
   :header-rows: 1

   * - ``cmd.op``
     - Action
     - Bits taken
   * - ``CMD_PAIR``
     - bin 0 from ``cmd.bin0``, then bin 1 from ``cmd.bin1_zero`` when bin 0 is 0 or from ``cmd.bin1_one`` when
       it is 1; a bin 1 entry with ``valid`` low makes it a single bin
     - 0 to 14
   * - ``CMD_INIT``
     - range 510, offset from the next 9 bits
     - 9
   * - ``CMD_RAW``
     - ``res_raw`` holds the next ``cmd.raw_bits`` bits right-aligned, the first bit in the highest taken position
     - ``raw_bits``

The pair follows DecodeDecision, DecodeBypass and DecodeTerminate with RenormD exactly. A terminate bin that
decodes to 1 is not renormalized, so the bit position is then exactly after the last bit that the encoder's flush
wrote (clause 9.3.3.2.2.3), and a following ``CMD_RAW`` reads the alignment bits. A terminate bin 0 of 1 also
drops bin 1 (``res_count`` is 1) because the arithmetic segment has ended. A regular bin uses the state of its
context (valMPS in bit 6, pStateIdx in bits 5:0). When bin 1 uses the context of bin 0, it takes the state that
bin 0 leaves, and its update is the one written back.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - decode core clock, asynchronous reset
   * - ``cmd``, ``cmd_valid``
     - in
     - ``pair_cmd_t``, 1
     - command from ``bin_seq`` registers
   * - ``res_valid``
     - out
     - 1
     - the command completes in this cycle
   * - ``res_count``
     - out
     - 2
     - 1 or 2 bins (pairs only)
   * - ``res_bin0``, ``res_bin1``
     - out
     - 1
     - bin values
   * - ``res_raw``
     - out
     - 16
     - raw bits of ``CMD_RAW``
   * - ``underrun``
     - out
     - 1
     - the command needs bits beyond the end of the slice; ``res_valid`` is low
   * - ``underrun_bin0``
     - out
     - 1
     - with ``underrun``, bin 0 of the pair has all its bits and its value is on ``res_bin0``
   * - ``win_data``, ``win_count``, ``win_last``
     - in
     - 96, 7, 1
     - bit window of ``bs_buffer``, bit 95 next
   * - ``consume``
     - out
     - 5
     - bits taken this cycle, 0 when ``res_valid`` is low
   * - ``ctx_ready``
     - in
     - 1
     - every regular context of the command is in the working set
   * - ``state_bin0``, ``state_zero``, ``state_one``
     - in
     - 7 each
     - states of the contexts of ``bin0``, ``bin1_zero`` and ``bin1_one``
   * - ``update0``, ``update0_state``
     - out
     - 1, 7
     - new state of bin 0's context
   * - ``update1``, ``update1_state``
     - out
     - 1, 7
     - new state of bin 1's context (``bin1_one``'s when ``res_bin0`` is 1, else ``bin1_zero``'s)
   * - ``active``
     - out
     - 1
     - the edge at the end of this cycle is needed

Stalls and the end of a slice
-----------------------------

A command waits for its worst case of bits: 14 for a pair (two bins of at most 7 renormalization shifts, the
shift of rLPS = 2 at pStateIdx 63), 9 for ``CMD_INIT`` and ``raw_bits`` for ``CMD_RAW``. ``res_valid`` is high
when ``cmd_valid`` is high, ``ctx_ready`` is high (pairs only), and ``win_count`` reaches the worst case.

Once ``win_last`` is high no more bits come for the slice, so a command that finds fewer bits than its worst case
is decided on its exact count. The count is registered in the first such cycle and used in the next, which keeps
``res_valid`` off the decode path. That costs one cycle for each of the last few commands of a slice. In the second
cycle the command completes if its bits are in the window, or ``underrun`` is raised, and stays raised while the
command is held, so that ``bin_seq`` ends the slice with cause 1. The check relies on the window and the command
holding between the two cycles, which they do because nothing is consumed.

A pair can run short in bin 1 alone. Bin 0 is then decoded, since all its renormalization bits are in the window,
and it counts in SLICE_BINS, because only the bin that needs a missing bit goes uncounted (Nampula-CABAC interface
specification, Output records). The first cycle also registers whether bin 0's own bits fit, and the second raises
``underrun_bin0`` together with ``underrun``. The engine does not write bin 0's context
back, because the slice ends and the next one initializes every context.

Loop structure
--------------

The loop is range and offset through two bins back to range and offset, from registered context states (run
place-loop3, below) to ``bin_seq``'s outcome select behind it. Everything that does not depend on the range is formed from registers
and looked-up states in parallel with bin 0:

- bin 0's rLPS, its renormalized value and shift (per state, with the quarter from the range register);
- the rLPS rows of all four quarters for the two bin 1 candidates, and for the states after an MPS and after an
  LPS of bin 0, as constant tables indexed by bin 0's state, so that forwarding costs no second lookup;
- offset minus range, and the bypass and terminate results of bin 0.

Bin 1 is then evaluated three times, once for each outcome of bin 0, and the outcome picks one:

- after an LPS of bin 0 the range comes from the table, so bin 1 starts before bin 0's compare ends;
- after an MPS, bin 1's sums are formed as three-input adds for both renormalization shifts and all four quarters,
  and bin 0's rMPS picks one;
- after a bypass or terminate bin 0, bin 1 follows from registers and its table row.

Timing budget
-------------

The core period is 7.518 ns. With scan flops at the slow corner (clock to output 0.36 ns, setup 0.34 ns), 0.225 ns
of setup uncertainty, 0.05 ns of skew and 5% derates, the loop has 6.2 ns of logic. The trial synthesis of the
engine with the working set (16 words, scan flops, slow corner, wire estimate, no layout) gives these figures:

.. list-table::
   :header-rows: 1

   * - Structure
     - Cells
     - Path
     - Result
   * - bin 1 in series with bin 0
     - 2,880 (engine)
     - state to offset register
     - 5.5 ns without wires
   * - bin 1 per outcome of bin 0
     - 4,155 (engine)
     - state to offset register
     - meets 7.518 ns with states arriving at 1.6 ns
   * - with the working set
     - 18,324 (1,451 flops)
     - command register to offset register
     - arrives at 7.72 ns, about 7.3 ns of logic; least period 8.53 ns

The combined figure misses the 6.2 ns budget by about 1.1 ns. The working-set lookup, from the command register
through the tag compare and the state select, takes about 2.5 ns of it. These are estimates from synthesis, not
from layout.

A trial of the whole decode core (``bin_seq`` with ``seq_elem`` and ``ctx_select``, the engine and the working set,
registers kept by name, plain flops, slow corner, wire estimate) gives these figures:

.. list-table::
   :header-rows: 1

   * - Version
     - Cells
     - Worst path
     - Slack
   * - first sequencer
     - 46,704
     - element state to command register, through three steps
     - -2.12 ns
   * - candidates read from registers
     - 43,308
     - command register through lookup, engine and outcome select back to the command register
     - -1.68 ns
   * - states of the next command in registers, twelve candidate lookups
     - 56,000
     - element state through the candidate steps and a lookup port to the state registers
     - -2.60 ns

The last row puts the states of the next command into registers and looks up the contexts of the four candidate
commands in parallel with the engine, with the updates of the current pair forwarded behind the outcome select. The
engine then starts from registers, but the candidate contexts are ready only after about 7 ns of step logic, and the
twelve lookup ports cost about 12,000 cells. That version passed the ten model cases at 1.68 bins a cycle and was not
adopted. It first needs candidate contexts within about 3 ns of the clock edge.

The registered-state loop that was adopted reads six working-set words by tag each cycle and picks the next
command's states per outcome from them, with a one-bin element lookahead and the map contexts of four indices in
registers, so the candidate contexts come early enough. After placement (run place-loop3-3, func, slow, ideal
clocks) the engine loop from the states back to the state registers is at -0.34 ns and the lookup has 2.05 ns of
slack. The worst path, at -0.47 ns, runs on the element side through two element steps and the state pick. The
change costs 16,353 cells (84,093 in all at synthesis).

Before that change, after placement of the whole design at the slow corner in ``func`` the worst path ran from the command register
through the lookup, the engine and ``consume`` into the window register of ``bs_buffer``, with a slack of -3.73 ns
(-4.63 ns in the first placement).

Clock request and reset
-----------------------

``active`` is ``cmd_valid`` and (``win_count`` at the worst case or ``win_last``). It depends on no flop of the
engine, so a wait for bits lets the region close. The registers change only on an edge where ``res_valid`` is high
or on the end-of-slice check, both of which ``active`` covers.

``rst_n`` sets the range to 510, the offset to 0 and clears the end-of-slice flags. Every slice and every I_PCM
macroblock starts with ``CMD_INIT``, so no decoded value depends on the reset values.
