Design review
=============

The plan was reviewed before design work by readers who had no part in it and who had only the requirements and the
plan. Each finding below was worked through as a concrete case, and the plan was fixed. No requirement was eased. The
last column names the test or run that covers the finding and its state when this table last changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-01
     - After an odd number of slice completions the core's toggle and the ring's copy are both 1. A core reset alone
       clears the core toggle, and the ring side sees a false slice-done and raises ``ring_irq``. In the mirror case a
       ring reset alone makes the core start a slice on reset parameters.
     - high
     - Each side receives the other side's reset through a synchronizer and ignores the handshake while it is
       asserted. Events in flight are dropped.
     - Bench run ``resets``: each reset alone after odd and even event counts on every crossing. Passes.
   * - DR-02
     - The ring has no back-pressure. A toggle handshake passes one word per two to three ring cycles, and init reads
       block table writes for about twelve ring cycles, so a back-to-back load of 920 words keeps about one in three.
     - high
     - A 16-entry asynchronous FIFO with Gray pointers carries every ring write into ``clk``. ``ctx_init`` drains it
       between init reads.
     - Bench run ``ring``: back-to-back packets and a packet landing during slice-start init, then a slice decoded
       against the model. Passes.
   * - DR-03
     - ``tdo`` is launched on the falling edge at 25 ns and captured at the next rising edge with a 25 ns output
       budget, which leaves about -0.9 ns of slack at slow and -0.5 ns at fast in every mode.
     - high
     - The output budget of ``tdo`` is referenced to the falling edge of ``tck``, with the reason in the SDC.
     - ``signoff run --early`` on the placed design passes (sdc, constrained, exceptions in all four modes). The
       whole sign-off on the routed layouts (runs full-1 and full-2) meets setup and hold on every ``tck`` path in all
       four modes at both corners, ``tdo`` included.
   * - DR-04
     - A reset synchronizer on a chain asserts its reset when a 0 is shifted through it: a 0 in the ``rst_n``
       synchronizer clears every ``clk`` flop mid-load, and a 0 in the ``trst_n`` synchronizer resets the TAP and
       drops scan mode mid-shift.
     - high
     - In scan mode each reset synchronizer passes its raw reset port. The ``trst_n`` synchronizer stays off the chains
       with the TAP.
     - Scan shift simulation through every chain with all-zero, all-one and 0011 patterns; passes on the placed
       netlist in CI and on the routed netlist of the first layout (16 chains of 481 and 482 flops, 39 lockup
       latches, ``scan_mode`` held in all 1,928 shift cycles).
   * - DR-05
     - The TAP sets ``bist_mode`` asynchronously to ``clk`` while the macros are read, against the datasheet's idle cycle
       around an ``A_BIST_EN`` change. After March C- or scan the init tables hold background values (m = n = 0 gives
       pStateIdx 62 and valMPS 0 for every context), and the next slice decodes wrongly without an error.
     - medium
     - ``bist_mode`` is synchronized into ``clk`` and holds the decode side as a reset. ``A_BIST_EN`` changes only
       between idle cycles. ``tables_valid`` is cleared on scan or BIST entry, and a slice start is refused until the
       tables are reloaded.
     - Bench run ``bist``: BIST through the TAP started during traffic, the enable-rule assertion in every SRAM
       wrapper, a refused start before reload and a correct slice after it. Passes. The gate-level BIST run on the
       placed netlist passes in 5,137 cycles with no enable-rule breach.
   * - DR-06
     - An inter B macroblock needs 104 bits of bottom-row mvd if the vertical magnitude is kept to 66 (a field
       macroblock halves a frame neighbor's value), plus reference flags and the rest: 131 bits, over the 128 of the
       store.
     - high
     - The vertical magnitude is coded in 6 bits as 51 classes (0 to 33 exact, 34 to 65 in pairs, 66 and above). The
       bit map is in the interface specification.
     - ``model/check_nbr_record.py`` over every field/frame and top/bottom combination and magnitudes 0 to 200; the
       ``mbaff`` case in bench run ``mbaff``. Both pass (11,635,488 record cases, in CI). The case has 16 only in
       frame and 65 only in field macroblocks.
   * - DR-07
     - After a dense I_NxN bottom macroblock the 16-word working set has evicted the words of mb_field_decoding_flag
       and mb_skip_flag. A bank fetch takes three cycles, so the first bin of the next pair lands in cycle 8, or 9 if
       the bank gate had closed.
     - high
     - The three pair-start context words, fixed by the slice type, are fetched at every pair start in parallel with
       the neighbor read.
     - Assertion in ``bin_seq`` that every pair reaches its first bin within six cycles, on the ``mbaff`` case of dense
       intra pairs followed by P and B pairs; ``PAIR_START_MAX`` read by the bench (6); the scheduling model's count
       (6 at 16 words).
   * - DR-08
     - The single-port FIFO carries at most 0.5 words a cycle. A dense 4x4 block of levels of 1 needs 0.52 words a
       cycle at two bins a cycle, and one-word header elements fill the skid, taking the rate to about 1.38 bins a
       cycle.
     - medium
     - Bound stated as 0.5 words a cycle through the macros, bypass from the write skid to the output skid while the
       FIFO is empty, at most one word per level, and busy header groups share words.
     - Scheduling model: 0.50 words a cycle and no FIFO stall on ``dense_level1``. Bench ``workload`` with
       ``se_ready`` high: 1.67 bins a cycle.
   * - DR-09
     - A dense 4x4 luma block cycles through 10 to 11 context words. At 8 words every block misses every word, about
       1.17 bins a cycle, so sizing the working set to the cell count alone can lose the rate.
     - medium
     - The size is chosen first by the scheduling model for 1.5 bins a cycle with margin, then among those that reach
       it, the one nearest 31,000 cells.
     - Scheduling model at 8, 16 and 32 words: 1.41, 1.88 and 1.91 bins a cycle, so 16 words. Bench
       ``bins_per_cycle`` at 16 words, the worst slice of the ``workload``, ``intra_rate`` and ``intra_nxn`` cases:
       1.540 (signoff-17).
   * - DR-10
     - Stacked macro rows 60 um apart leave no rows between two 40 um halos, so the outer row's read registers and
       ``ctx_init`` have nowhere to go.
     - medium
     - Stacked rows stand at least 120 um apart, leaving 40 um of rows between the halos. The band depths and core
       height were recomputed.
     - Floorplan check script in CI: the north channel measures 121 um with 9 rows and the south 120.6 um with 31
       rows. With the global-route reserve of grt-9 the channel mouths are one track over on a few edges, and the
       detailed router routes every layout (route-1 to route-3); sign-off's routing check finds only the Metal2
       markers at the turned bitstream-buffer macro's pins (run full-1).
   * - DR-11
     - A turned macro's Metal4 supply pins run parallel to the horizontal Metal5 straps, so no via is made and the
       bitstream buffer and FIFO macros stay unpowered.
     - high
     - Turned macros get their own grid with vertical TopMetal1 straps stacked to Metal4, or stay unturned.
     - ``check_power_grid`` after the grid step in the CI flow passes on both rails. Sign-off's grid, macros and
       static IR checks pass on the routed layouts (runs full-1 and full-2), and so does LVS.
   * - DR-12
     - The loop budget assumed plain flops. With scan flops (clock-to-output 0.36 ns, setup 0.34 ns) and leaf skew the
       two-bin loop has about 6.2 ns of logic, not 6.4.
     - medium
     - Budget restated as 6.2 ns with scan flops.
     - Trial syntheses of the engine and working set. With registered context states and the element-side lookahead,
       setup is met after placement (worst slack +0.12 ns, runs place-loop4-2 and place-3) and after the clock tree
       (run cts-5). On routes the loop's element side misses: sign-off read -1.27 ns on the first layout (full-1) and
       -1.69 ns on the second (full-2); the ECO's sizing and buffering take the fourth to -0.13 ns in the flow's own
       reading at scaled RC (final-3). With useful skew in the ECO, sign-off reads -0.159 ns on 42 endpoints of the
       layout that the committed flow builds, all in a loop of the element sequencer's registers (full-4). The
       engine's bin 1 arrives 6.52 ns after the clock, so the element sequencer alone cannot close it (run
       seqpath-1). Open.
   * - DR-13
     - At-speed BIST of all 13 macros draws about 94 mW of macro power alone, more than the decode workload, so an IR
       check on the decode run does not cover the requirement. Mid-slice starvation also kept three regions clocked.
     - medium
     - The sign-off power workload is the heavier run, and the project's script gives the other. Regions also close
       when the bit window cannot supply a pair.
     - Sign-off's power workload is the bench run ``bist``. Bench run ``idle`` starves a slice mid-way and idles
       between slices (passes). ``make power`` measures both workloads and both idle windows on the layout netlist:
       ``bist`` is the heavier (106.2 mW against 50.0 mW on the routed netlist, run power-3). ``bin_seq`` drops its
       clock request while a command waits for bits alone, and the placed netlist then meets the idle ratio with
       7.2% starved and 7.2% between slices (72.9% starved on routes before, run power-3), with no ``clk`` edge
       through the core, neighbor or context gate in the starved window (run power-5). On the routed
       netlist of the frozen RTL the ratio is 9.5% both starved and between slices, with ``bist`` at 106.1 mW
       against 50.7 mW for the workload (run power-6), and on the layout of the committed flow 9.0%, with ``bist`` at
       108.7 mW against 53.1 mW (run power-7). Sign-off's power window is the March C- run of ``bist``, and its IR
       check passes there with 0.43% at 126.7 mW (full-4).

A second reading of the plan found these cases. They were taken into the specification and the tests.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-14
     - A transmission error leaves the decoder short of end_of_slice_flag when the word flagged ``bs_last`` is used. If
       the regions only wait for more words, the block hangs or decodes the next slice as part of the broken one. A
       false early end leaves the rest of the slice at the head of the next one, and legal cabac_zero_words do the same.
     - high
     - ``bs_last`` is the slice boundary. Data running out or a macroblock address beyond the picture ends the slice
       with an error in the SLICE_END record, and after every slice end the input is discarded through ``bs_last``.
     - Case ``damaged`` (a cut slice and a slice with cabac_zero_words), in the bench run ``frame``. The records
       match. The cut slice's bin count is one short and stands open.
   * - DR-15
     - A core reset of three ``clk`` cycles between two ``ring_clk`` edges returns the FIFO's read pointer to 0 while the
       write pointer stays at 5, so the core executes the last five ring writes again, a slice start among them.
     - high
     - Each side of the FIFO clears its own pointer on its own clock, learns of the other side's reset through a
       synchronized open flag, and passes transfers again only once the other side has shown that it is cleared (DR-25
       replaced the first fix, in which either reset cleared both pointers asynchronously).
     - Bench run ``resets``: a three-cycle ``rst_n`` pulse after ring writes; no command is replayed. Passes.
   * - DR-16
     - An asynchronous reset that falls just before a clock edge during an init read or a table write changes a macro
       address or enable inside its setup window, which can corrupt the tables that ``rst_n`` must keep. Recovery and
       removal checks cover only the release.
     - medium
     - Flops that drive the macro pins and clock-gate enables take a synchronous reset, synchronized to ``clk`` on
       assertion too, so that these paths are timed.
     - Bench run ``resets`` decodes after ``rst_n`` alone with the old tables (passes). Sign-off setup and hold on the
       synchronous reset paths wait for the routed design.
   * - DR-17
     - A core reset of 1 us during the first table load drops about 25 ring words, but the load runs on to word 920 and
       ``tables_valid`` is set with holes in the tables.
     - medium
     - ``rst_n`` also cancels a load in progress. ``tables_valid`` is cleared when a load begins and set only when the
       core has written all 920 words in order with no reset in between.
     - Bench run ``ring``: a load interrupted by ``rst_n`` leaves ``tables_valid`` clear and starts are refused.
       Passes.
   * - DR-18
     - High profile allows monochrome (chroma_format_idc 0). A monochrome stream has no intra_chroma_pred_mode and no
       chroma part in coded_block_pattern, so a 4:2:0-only sequencer takes the wrong bins and every later element of the
       slice is wrong.
     - high
     - A monochrome bit in the slice parameters makes ``bin_seq`` skip intra_chroma_pred_mode, the chroma part of
       coded_block_pattern, the chroma residual and the chroma I_PCM samples.
     - Case ``monochrome`` from the model, in the bench run ``frame``, matches word for word.

The first full pass of the frozen RTL (run full-4) was read against the plan and the sign-off reports, and these
faults were found. Each led to a change of the RTL, the flow or the bench after freeze.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-19
     - The two-bin loop spread over the core. Its worst paths ran 1.3 mm between the element registers at x = 2,078 um
       and the state registers at x = 830 um, and the worst crossed the core twice, so setup at slow missed by 0.159 ns
       on 42 endpoints after sizing, buffering and skew. The cell-level timing read gave 4.5 ns of logic and 2.3 ns of
       buffers and wire on these paths, where ideal wires would take 0.03 ns.
     - high
     - The loop is placed in one region by unit at the west end of the decode core, sized from its own cell area at
       0.5 density, and the region is removed before repair and the tree. The bitstream buffer moves out of the west
       edge (DR-21), and every read register stands in a strip along its macro's pin edge.
     - Placement runs region-1 to region-12 on the frozen netlist: +0.27 ns placed with 3 registers under 0.4 ns,
       against 149 without the region. Sign-off setup at slow +0.063 ns in ``func`` and ``bist`` on the layout of the
       committed flow (full-5).
   * - DR-20
     - The useful-skew ECO counted 0.08 ns a buffer where extraction gives 0.10 to 0.12 ns, would also have delayed a
       clock gate or latch, and repaired hold in the functional mode only, so a delayed register's chain link was left
       to sign-off.
     - medium
     - Only flip-flops take a later clock, and any other cell that would stops the ECO. Each round counts the skew
       buffers' delay as its extraction times them. Shift and capture are timed beside ``func`` at both corners, so
       hold repair covers all three.
     - With the loop closed the ECO delayed 6 registers through 10 buffers, 0.123 ns each on the extraction
       (final-6). The three-mode ECO found 252 hold misses where ``func`` alone showed 126 (eco-7).
   * - DR-21
     - The turned bitstream buffer's data and mask pins stand 0.25 um apart on Metal2 along an edge that runs in
       Metal2's own direction. Two access wires left an M2.b marker that the router's marker step and a blockage did
       not remove, and IHP has no waiver.
     - high
     - The buffer stands unturned in the north-west corner of the north band with its pins facing south, where each
       pin is reached straight down its own Metal2 track, and the neighbor banks move against the north-east.
     - Detailed routing of the new floorplan ends with no violation (final-6), and sign-off's DRC on that layout
       (full-5).
   * - DR-22
     - ``scan_en`` was held by case analysis in every mode, so its 25 ns budget was never checked, and its 7,742 loads
       hung on chains of up to 25 repair buffers.
     - medium
     - A fanout-8 buffer tree is planned by region after placement repair, five buffers from the pin to every load,
       and ``capture`` holds only ``scan_mode``, so every scan-enable pin is timed against the port budget.
     - Timing read on sign-off's extraction of final-6: the worst scan-enable pin is reached 2.29 ns after the port,
       +20.6 ns of setup at slow and +1.36 ns of hold; sign-off's ``capture`` timing passes (full-5).
   * - DR-23
     - The ``tdo`` register stood 2.5 mm of wire from its pin.
     - low
     - The register is placed in a 30 um box on the rows nearest the pin.
     - final-6: 85 um from the pin, the nearest rows outside the init table's halo.
   * - DR-24
     - The flow platform's 256x64 and 64x64 SRAM views give the read-data pins' load limit in farads under a
       picofarad unit, so sign-off cannot bound the load of the bitstream buffer, the neighbor banks and the context
       banks. The 256x32 views, from the kit, give 0.064 pF.
     - medium
     - Sign-off waives the read-data pins of those seven macros alone and checks the six 256x32 macros against their
       own limit. A project check adds each read-data net's extracted capacitance and its loads' pin capacitance and
       holds all 13 macros to the datasheet's 64 fF. ``make signoff`` runs it.
     - ``make sram-load`` on final-6: 640 nets, 29.7 fF worst. It fails on the overloaded case that
       tests/cases/sram_load/make_overload.py writes (``make bad-inputs``, in ``make ci``).
   * - DR-25
     - Either reset cleared both pointers of the ring write FIFO asynchronously, so a ring reset alone moved the core
       side's read pointer, valid flag and head entry asynchronously to ``clk``, and a pop decided in that cycle could
       capture a mixed entry.
     - high
     - Each side is cleared only by its own domain on its own clock and sees the other side's reset through a
       synchronizer; transfers wait until both sides are clear.
     - Bench run ``resets``: each reset alone in mid-load at five ``clk`` phases, the first ring write after each,
       then a complete load and a slice against the model; passes (bf58f8b). It passes on the old RTL too, because a
       zero-delay simulation cannot show the asynchronous hazard. The crossings check passes (full-5).
   * - DR-26
     - The element sequencer's six-index lookahead read entry 63 of a 63-entry significance table when a block reached
       index 62, and the equivalence reference read it as unknown.
     - medium
     - The 8x8 tables get a stated entry 63 (the value of entry 62). A legal stream has no significance flag at index
       63, and an assertion fails any run that decodes a bin there.
     - Every bench run carries the assertion, and it has not fired. Whether the cases reach index 62 of an 8x8
       block was not checked. Sign-off's equiv and rtl checks pass (full-5, full-6).
   * - DR-27
     - SLICE_MBS on error slices and SLICE_STATUS bits 31:16 were undefined, so the bench did not check them.
     - medium
     - Both are defined in the interface specification and written by the model for every slice end.
     - The bench compares all 32 bits of both registers at every slice end, error slices included (c87e1e0). One
       case differed in the release 1.0 RTL: a skipped MBAFF top was counted at its own end, so SLICE_MBS read one
       too high when the bottom then failed before its skip or field flag. The cases in tests/cases/slice_mbs reach
       it, and their four slices of that kind fail on the release 1.0 RTL. Release 1.1 counts such a top when its
       MB record leaves, as an ECO on the release layout (eco/slice_mbs), and the patched bench passes (run
       eco-mbs-4).
   * - DR-28
     - The SRAM wrappers' enable-rule assertions fired from the random state before reset.
     - low
     - The check starts once reset has been low for three cycles and stays on in every run.
     - tests/sram_rule: a deliberate breach fires it, and the script fails when the check is removed.
   * - DR-29
     - The bench held pair start to an upper bound of six cycles, so a change that costs a cycle went unseen (the
       ``nbr_store.above_valid_q`` mutant survived).
     - low
     - The interface specification gives the pair-start count by condition, and the bench compares every slice's
       PAIR_START_MAX with the model's bounds from that rule.
     - Bench runs: exactly 5 in every P and B slice, 5 to 6 in the seven I slices with more than one pair, where a
       pair can still go from 5 to 6 unseen (open). The mutant is caught in the idle run (pairstart-1).


The leaf gates of release 1.2 and the plan for the release 1.3 loop were reviewed in the same way. Each case was
then checked against the release 1.2 RTL, the constraints, the flow and the release run's sign-off reports
(signoff-13). Five cases do not occur in the design, but the plan said too little or the wrong thing, so only its
text changes. One case holds: release 1.3 misses its own setup goal, which stays listed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-30
     - At power-up, or after ``rst_n`` while the block idles, the region gates would stay closed, so the flops on
       macro pins and gate enables would never see their synchronous reset and ``A_BIST_EN`` could stay unknown.
     - none
     - None needed. Every region gate's enable and the BIST sequencer's gate enable include the synchronous reset
       (``srst``), so every region is clocked while a reset acts. Only the plan's text gains that sentence.
     - The four-state reset simulation of the routed netlist finds no unknown ``A_MEN``, ``A_BIST_EN`` or
       ``A_BIST_MEN`` on the 13 macros after reset (gates-14). Bench run ``resets`` applies ``rst_n`` alone in
       mid-traffic. Passes.
   * - DR-31
     - The working set's entry states are gated and take bin 0's and bin 1's updated states, so they end loop paths
       behind their own gates, while the plan says that no loop register is gated.
     - low
     - The plan's text only. Sign-off times the 896 entry state bits with the gate in the capture clock path. The
       worst of them at slow (``entry_state[7][4][1]`` from ``u_elem.state_q[0]``) has +0.136 ns, one of the 73 loop
       endpoints under +0.150 ns.
     - Sign-off setup at slow in ``func`` and ``bist`` (signoff-13). The loop report (loop-1) lists these endpoints
       only by count.
   * - DR-32
     - The loop budget derates only the data path. The 5% derate on the two clock paths less their common part
       costs more than the 0.05 ns skew allowance, and the leaf gates raised the insertion by 0.3 ns.
     - low
     - The plan's text only. Sign-off applies the derates to clock and data. The loop's clock share (skew and
       derates less the common path) is about 0.4 ns over its two legs, the same within 0.04 ns before and after
       the leaf gates, so the higher insertion did not reach the loop. The budget table gains a line for it.
     - Clock share over the two legs in rel12-1 against release 1.0's flow. Sign-off setup at slow +0.020 ns
       (signoff-13).
   * - DR-33
     - The plan closes every mode at slow with maximum RC and at fast with minimum RC. Sign-off and the release 1.3
       flow both spread only the capacitance (1.12 at slow, 0.88 at fast) and keep the resistance nominal, and no
       crosstalk delay is computed.
     - medium
     - The plan's corner names are corrected. The release 1.3 extraction does equal sign-off's. The kit's extraction
       rules hold one nominal model, so no corner rules exist to use. Raising the resistance by 11% at slow costs about
       11 ps on the loop's worst path, which a release 1.3 margin must cover. No limit asks for crosstalk.
     - extraction-1 (OpenROAD's extraction with the capacitance times 1.12 gives sign-off's 20 worst slacks to
       1e-6 ns) and handoff-9 (every mode and corner within 3.8 ps of sign-off). Hold at fast with less resistance
       is not run (open).
   * - DR-34
     - The plan says that repair closes the loop in release 1.3, but names no run, slack or margin, and a later
       metal change moves the loop's capacitance.
     - medium
     - Holds. The plan now names the goal and the layout: +0.080 ns at slow against +0.150 ns, read alike by the
       flow, which times the same extraction, and by sign-off, and the goal stands in signoff/pending. The flow
       extracts after the fillers, and sign-off extracts the final DEF, so every metal change is timed. A second
       layout with the pins that the floorplan places reads -0.193 ns, so the margin rests on the pin list (listed
       too).
     - signoff-14 (SIGNOFF OPEN on the goal alone), r13-8 and r13-pins in runs/rel13.rst.
   * - DR-35
     - Most gated bits are clocked only under load, so the gates cut full-load power more than idle power and the
       idle ratio rises toward 15%.
     - none
     - None needed. The idle ratio fell from 9.1% to 8.5%, because the slice report and the BIST sequencer, which
       run while the decode side idles, are gated too. The plan gains the figures.
     - ``make power`` on the routed netlists: 4.680 mW idle against 51.427 mW (power-10) and 3.005 mW against
       35.514 mW (power-13).
   * - DR-36
     - The plan puts lockup latches only where a chain passes from ``clk`` to ``ring_clk`` or ``tck``. A step from
       ``tck`` into a ``clk`` flop would then fail hold in ``shift`` by the difference in insertion.
     - low
     - The plan's text only. The stitching adds a latch on the launching tree's clock wherever two neighbors hang
       on different trees (a clock port, a clock mux or a clock gate), in either direction. The release layout has
       all four crossings between the domains, each with its latch (``scan_lockup_0_53`` from ``tck`` to ``clk``,
       ``scan_lockup_10`` from ``ring_clk`` to ``clk``).
     - Sign-off hold in ``shift`` at fast +0.054 ns (signoff-13). Scan shift through 16 chains with 112 lockup
       latches with delays at fast (gates-14-fast). Both pass.
   * - DR-37
     - ``capture`` holds ``scan_en`` at 0, so no mode times ``scan_en`` to the clock gates' test enables or the scan
       enable pins.
     - low
     - The plan's mode table only. The ``capture`` constraints hold ``scan_mode`` alone and time ``scan_en`` against
       its 25 ns budget. All 110 gate test enables are timed (57 in the RTL, 53 from synthesis), worst +20.353 ns of
       setup at slow and +0.676 ns of hold at fast.
     - Sign-off ``capture`` timing at both corners (signoff-13).
   * - DR-38
     - ``rst_n`` or ``trst_n`` during a March C- run clears ``A_BIST_MEN`` and ``A_BIST_EN`` on one edge, against
       the datasheet's idle cycle.
     - none
     - None needed. The asynchronous core reset or the TAP reset aborts the run first, and the sequencer leaves
       through its drain and disable cycles, which its gate clocks. The synchronous reset then finds
       ``A_BIST_MEN`` low, and it still drops ``A_BIST_EN`` a cycle after ``A_BIST_MEN``. The plan's wording for
       the sequencer gate changes.
     - A unit simulation of ``mbist`` with the rule checked on all 13 macros (bist-reset-1). It covers ``rst_n`` of 1
       to 9 cycles at six points of a run, ``trst_n`` at six points and a cleared ``bist_mode``, with 676 enable
       changes and no breach. It fails on a sequencer that drops ``A_BIST_EN`` at an abort. Bench run ``bist``
       covers ``trst_n`` and a cleared ``bist_mode`` in mid-run, each followed by a table load and a slice, and
       passes. No bench case has ``rst_n`` in mid-run (open).
