# Nampula-CABAC

Nampula-CABAC is the CABAC entropy decoder of an H.264 High-profile broadcast decoder for interlaced pictures up to
4096 pixels wide. It decodes two bins per cycle at 133 MHz, derives neighbor contexts for frame, field and MBAFF
pictures, and emits the macroblock-layer syntax as 64-bit records. It is a flat block, `cabac_dec`, in IHP SG13G2
with 13 SRAM macros, full scan on 16 chains, and a March C- memory BIST run through an IEEE 1149.1 TAP.

![Routed layout of release 1.5 (r15-1)](doc/layout.png)

Release 1.5 is release 1.4's RTL with the context prefetch of I_NxN macroblocks mended (release_1_5/README.rst),
laid out anew with release 1.4's flow settings and release 1.1's clock, outline, pins, macros, grid, modes,
constraints and limits. `make signoff` builds it from synthesis to GDS and signs it off: SIGNOFF PASS with 29 checks,
and every project check passes on its routed netlist (signoff-17). Release 1.5 is the signed-off release. Releases
1.0 to 1.4 keep their own targets (`make signoff-1.0` to `make signoff-1.4`).

## Targets and results

The results are those of release 1.5, the layout r15-1 and its sign-off signoff-17. Where release 1.4 read otherwise,
its figure follows in brackets (signoff-15 on r14-2, gates-16, power-18).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at slow, 5% OCV | 7.518 ns, setup slack at least 0 in every mode at both corners | met: +0.017 ns at slow in `func` and `bist` (+0.267), +2.01 ns at typical and +2.64 ns at fast; `shift` and `capture` +16.07 ns at slow | signoff-17 |
| Hold, 5% OCV | at least 0 in every mode at both corners | met, +0.120 ns worst at fast (+0.119); +0.364 ns at slow | signoff-17 |
| Slew, capacitance and fanout | the library's and the macros' limits; the 256x32 macros' read data against their own 64 fF | met | signoff-17 |
| SRAM read-data loads | the datasheet's 64 fF | 37.3 fF worst, at `u_init_ram2` A_DOUT[14] (45.2) | gates-17 |
| Idle standard-cell power | at most 15% of full load | 9.3% while a slice starves mid-way and between slices (9.5%) | power-19 |
| Power of the two workloads | the heavier sets the IR check | decode workload 36.51 mW (32.57); all-macro BIST 88.62 mW (88.06), 61.37 mW of it in the macros | power-19 |
| Static IR drop | 1.6% at the heavier workload's own power (2% at 1.25 times) | 0.31% (3.77 mV) at sign-off's 96.9 mW in the March C- window of `test=bist` (0.30%); 0.39% at 1.25 times, scaled | signoff-17 |
| Sustained rate, intra residual | at least 1.5 bins a cycle | 1.540 bins a cycle, the worst of nineteen 12 x 6 4:2:0 intra slices: sixteen I_NxN 4x4 slices, fields and frames, 1.540 to 1.575 (release 1.4's RTL: 1.450 to 1.472), and 1.560 Intra16x16, 1.585 I_NxN 4x4 with Intra16x16, 1.734 8x8 (1.546, 1.529, 1.722); 1.770 on the MBAFF workload slice (1.738) | signoff-17 |
| Slice-start initialization | under 240 cycles | 88 cycles | signoff-17 |
| Pair start to first bin | at most 6 cycles | 5 in every run; the rule gives 5, and 6 with fewer than 14 bits left | signoff-17 |
| Full BIST run, all 13 macros | under 20,000 cycles | 5,137 cycles from start to acknowledge on the routed netlist, also with the routed delays at slow and fast; 5,354 in the bench on the RTL | gates-17; signoff-17 |
| Scan chains | 16, lengths within 2% | 16 chains of 486 and 487 flops, 110 lockup latches (117); shift through every chain passes on the routed netlist, and with the routed delays at slow and fast | gates-17 |
| Outline and pins | 1.5:1 at 53% utilization; release 1.1's pins | die 2,602.56 x 1,735.02 um, core 2,535.36 x 1,689.66 um; 51.8% utilization at placement, 55.1% in the routed layout (52.5%); release 1.1's pin list | signoff-17 |
| Cell count | planned 31,000 (estimate) | 82,187 at synthesis (81,173); 113,140 in the routed layout (100,430); cell area 1,495,336 um2 (1,384,278) | signoff-17 |
| Equivalence of the netlist with the RTL | proved | equiv and rtl pass at sign-off; the project's three-step equivalence of the placed netlist passes | signoff-17; eqcheck-19 |
| DRC and LVS | no marker, no waiver | DRC clean with the kit's main rules, LVS passes | signoff-17 |
| Clock trees | skew and insertion per tree reported | `clk` insertion 2.23 to 2.79 ns at slow, mean 2.37 ns (2.19 to 2.46, 2.32); 0.56 ns of skew over its seven trees at slow (0.27), 0.54 ns of it in the decode core's tree | final_clock_tree.rpt of r15-1 |
| Bench coverage of the RTL | 90% of lines and of branches | 99.59% of lines, 98.90% of branches | signoff-17 |
| Mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | 27 of 30 and 16 of 20; survivors 1, 14, 29, 90, 91, 95 and 104 | signoff-17 |

The release run is `make signoff` in the working checkout of e6ec529, whose build folder for release 1.5 had been
made by `make gds-1.5` from the same committed patches just before (r15-1): 71 minutes for the sign-off command and
about 20 for the project's checks (runs/signoff-17.rst). It was not repeated on a clean clone. CI passed on a fresh
clone of e6ec529 (ci-21).

## Open

- Release 1.5 meets setup at slow by +0.017 ns, where release 1.4 had +0.267 ns. The worst path is the element loop
  in ``seq_elem`` (the lookahead register through the bin decision to the command's context states), which the mend
  does not touch. The routed layout holds 12,710 more cells than r14-2 (55.1% utilization against 52.5%), most of
  them added by repair from the clock tree stage on, and the decode workload draws 3.9 mW more (36.5 against 32.6 mW).
  Why this layout needed so much more repair than r14-2 was not analysed.
- The release run signed off the build folder that `make gds-1.5` had made in the same checkout from the committed
  patches; `make signoff` was not repeated on a clean clone for release 1.5.
- The I_NxN slices follow the reported fault's bins (about 490 a macroblock) and share of coded 8x8 blocks, but
  with coded_block_flag 1 in about 52% of the 4x4 blocks, since the generator cannot give 90% of them coded with a
  significance of 0.45 in so few bins. A second set with 90% coded blocks and about 490 bins a macroblock read 1.477
  to 1.507 bins a cycle on release 1.4's RTL and 1.547 to 1.573 on release 1.5's; it is not kept in tests/cases.
- Mutant survivors 14, 90, 91, 95 and 104 lie in code that releases 1.4 and 1.5 leave as it was, and are proved
  equal to the design on release 1.2's RTL (proof-mutants-1); that proof was not rerun on release 1.4 or 1.5.
  Survivors 1 (the element lookahead's significance run) and 29 (the category that mb_qp_delta names when no luma
  block is coded) change which context words are fetched early, and no test catches them yet.
- flow/scan.tcl changed for release 1.4 (a chain leaves a clock tree on a plain flop). The frozen layouts of
  releases 1.0 to 1.3 were not rebuilt after that change; the rule leaves their chains as they were unless a tree's
  run ended on a synchronizer's first stage, which their crossings checks would have failed.
- The bench holds PAIR_START_MAX of I slices to the range 5 to 6 of the earlier releases, which the frozen benches
  share; releases 1.4 and 1.5 read the low end. The limit on writes queued behind a waiting start rests on a timing
  argument and one simulated clock phase.
- A pair start can exceed 6 cycles when the input runs dry at the pair's first bin, since the counted cycles at the
  start of a wait add to it; no bench run starves there. A reading of the ring crossing found a phase case, after a
  ring reset falling one to two ring edges after the ring side reopened, in which the core could take a stale entry;
  it is not simulated.
- Release 1.3 misses its own goal of +0.150 ns (+0.080 ns) and its second layout with netlist-placed pins reads
  -0.193 ns; signoff/pending keeps both rows for release 1.3. Releases 1.4 and 1.5 have no goal beyond the
  specification's.
- Older items stand: shift and capture slack differed by 1.355 ns between machines on one final.def
  (runs/shift-slack-1.rst); hold at fast with reduced resistance is not timed (DR-33); the four-state check has not
  run with the routed delays; no chip-level timing run has read the timing models; flow/functional_eco.tcl repeats a
  few blocks of the frozen flow; the cell count is 2.6 times the plan's estimate. The make includes of releases 1.2
  to 1.5 repeat one shape (source, layout stages, checks, CI and sign-off targets) with their own names, since each
  frozen release keeps its own file; release_1_5/release_1_5.mk is a copy of release 1.4's with its patches added.

## Release 1.5

| | |
|---|---|
| Commit | e6ec529 (the release run); the commits after it hold records and documents |
| What changed | the context prefetch of I_NxN macroblocks (release_1_5/rtl.patch): a burst of the header words at an I macroblock's mb_type, the residual category named at the prediction modes, held hint words kept in the LRU order, the intra mode word fetched at an I slice's pair start; sixteen I_NxN 4x4 slices in the bench's workload run (release_1_5/bench.patch, tests/cases/intra_nxn), which fail on release 1.4's RTL |
| Setup at slow | +0.017 ns in `func` and `bist` |
| Power | workload 36.51 mW, idle 9.3%, BIST window 88.62 mW (power-19) |
| Sign-off verdict | SIGNOFF PASS, 29 checks (signoff-17) |
| Project checks | scan shift, four-state reset, BIST, idle ratio and workloads, SRAM read-data loads, clock trees, neighbor record, equivalence of the placed netlist with the RTL, scan shift and BIST with the routed delays at slow and fast: all pass (gates-17, power-19, eqcheck-19) |
| Hand-off views | GDS, LVS netlist, LEF, Liberty for each mode and corner, SPEF by OpenROAD's extraction, SDC per mode read back within 1.3 ps of sign-off, scan chain order (`make handoff-1.5`, handoff-13) |
| Items in signoff/pending | none for release 1.5 |

## Release 1.4

| | |
|---|---|
| Commit | bd05aaf (the release run); the commits after it hold records and documents |
| What changed | seven RTL mends (release_1_4/rtl.patch): pair starts within 6 cycles, a prefetch burst per residual category, write_lost for ring writes dropped at a full FIFO, numbered load and slice reports, no report for a slice across a ring reset, INIT_CYCLES after a slice without a first bin, PAIR_START_MAX of a pair decoded alone; the bench's tests of each (release_1_4/bench.patch); chain stitching that leaves a clock tree on a plain flop |
| Setup at slow | +0.267 ns in `func` and `bist` |
| Power | workload 32.57 mW, idle 9.5%, BIST window 88.06 mW (power-18) |
| Sign-off verdict | SIGNOFF PASS, 29 checks (signoff-15) |
| Project checks | scan shift, four-state reset, BIST, idle ratio and workloads, SRAM read-data loads, clock trees, neighbor record, equivalence of the placed netlist with the RTL, scan shift and BIST with the routed delays at slow and fast: all pass (gates-16, power-18, eqcheck-18) |
| Hand-off views | GDS, LVS netlist, LEF, Liberty for each mode and corner, SPEF by OpenROAD's extraction, SDC per mode read back within 2.8 ps of sign-off, scan chain order (`make handoff-1.4`, handoff-11) |
| Items in signoff/pending | none for release 1.4 |

## Release 1.3

| | |
|---|---|
| Commit | 089871f (the release run); the commits after it hold records and documents |
| What changed | no RTL change; the ECO's rounds and the final report time OpenROAD's extraction spread as sign-off's, the placer weights twice as many late nets twice as strongly, and a last ECO round repairs setup towards +0.150 ns a few cells at a time (release_1_3/README.rst) |
| Setup at slow | +0.020 ns to +0.080 ns in `func` and `bist`; goal +0.150 ns missed and listed |
| Power | workload 35.19 mW to 33.79 mW on the same kind of extraction (35.51 mW on release 1.2's own); idle 8.6% to 9.3%; BIST window 88.4 to 88.1 mW (power-17, power-16) |
| Sign-off verdict | SIGNOFF OPEN: 28 checks pass, the goals check is open on setup_slack_ns (signoff-14) |
| Project checks | scan shift, four-state reset, BIST, idle ratio and workloads, SRAM read-data loads, clock trees, neighbor record, equivalence of the placed netlist with the RTL: all pass on the routed netlist (gates-15, power-16, eqcheck-17); scan shift and BIST with the routed delays at slow and fast (gates-15-slow, gates-15-fast) |
| Hand-off views | GDS, LVS netlist, LEF, Liberty at slow, typical and fast for each mode, SPEF by sign-off's extraction, SDC per mode read back against the sign-off report, scan chain order (`make handoff-1.3`, handoff-10) |
| Items in signoff/pending | cabac_dec_release_1_3:goals:setup_slack_ns |

## Release 1.2

| | |
|---|---|
| Commit | 92cd729 (the release run); after it, dd78b5a and 8a94af0 give the equivalence script's name from tools/tools.mk, with which the three releases' layouts rebuild byte for byte (rebuild-13); a later commit shares the flow's extraction and late-register procs, with the same layouts again (rebuild-14); the rest hold records and documents |
| What changed | 51 leaf clock gates in the RTL on about 3,790 register bits (release_1_2/clock_gates.patch, on a copy of release 1.1's RTL), with the context store's entry states read whole so that sign-off's RTL reader takes them for registers; a new layout with release 1.1's pins placed from a list, high layout effort, and a last ECO step on long nets and clock pins |
| Power | workload 51.43 mW to 35.51 mW; clock tree cells 18.02 to 11.26 mW, flop clock pins 18.05 to 7.73 mW; idle 9.1% to 8.5%; BIST window 106.3 to 88.6 mW (power-10, power-13) |
| Sign-off verdict | SIGNOFF PASS, 29 checks (signoff-13), from `make signoff` on a clean clone; the run before it, on 914e2be, failed only the rtl check (signoff-12) |
| Project checks | scan shift, four-state reset, BIST, idle ratio and workloads, SRAM read-data loads, clock trees, neighbor record, equivalence of the placed netlist with the RTL: all pass on the routed netlist (gates-14, power-15, eqcheck-16); scan shift and BIST with the routed delays at slow and fast (gates-14-slow, gates-14-fast) |
| Hand-off views | GDS, LVS netlist, LEF, Liberty at slow, typical and fast for each of the four modes, SPEF at the three corners, SDC per mode, scan chain order, each read back (`make handoff-1.2`, handoff-8); since release 1.3's flow the SPEF is sign-off's extraction and the SDCs read back within 3.8 ps of sign-off (handoff-9) |
| Items in signoff/pending | none |

## Release 1.1

| | |
|---|---|
| Commit | a345621; the commits after it hold records and documents |
| What changed | SLICE_MBS counts a skipped MBAFF top when its MB record leaves (DR-27), as an ECO on release 1.0's routed database; the exact pair-start check in the bench; timing models of every mode; the BIST run with the routed delays |
| ECO size | 95 cells added (at most 130), 0 start cells moved or resized, 70 removed and listed, 219 nets routed again (at most 420), within bounds set from the patch before the layout ran; the patch file held 109 cells, of which repair at placement removed 11 buffers, added 5 and rebuilt 7 small cones, which left 95 (signoff-eco-3) |
| Sign-off verdict | SIGNOFF PASS, 30 checks (signoff-eco-3), with SIGNOFF PASS for release 1.0 in the same `make signoff` on a clean clone (full-7, 29 checks) |
| Project checks | scan shift, four-state reset, BIST, idle ratio and workloads, SRAM read-data loads, clock trees: all pass on the ECO's netlist (gates-12, power-10); scan shift and BIST with the routed delays at slow and fast (gates-11) |
| Hand-off views | GDS, LVS netlist, LEF, Liberty at slow, typical and fast for each of the four modes, SPEF at the three corners, SDC per mode, scan chain order, each read back (`make fix-handoff`, handoff-7) |
| Items in signoff/pending | none |

## Release 1.0

| | |
|---|---|
| Commit | 4eede70 |
| Sign-off verdict | SIGNOFF PASS, 28 checks (full-6), from `make signoff` on a fresh clone with an empty build folder |
| Project checks | scan shift, four-state reset, BIST, idle ratio and workloads, SRAM read-data loads, clock trees: all pass (gates-8, power-9) |
| Hand-off views | GDS, LVS netlist, LEF, Liberty and SPEF at slow, typical and fast, SDC per mode, scan chain order, each read back (handoff-5) |
| Items in signoff/pending | none |

The RTL, the flow from synthesis to GDS and the release's sign-off configuration are frozen at release 1.0, so
`make gds` still rebuilds final-7. The bench has since gained the exact pair-start check, which passes on the release
RTL.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

On the delivered release, release 1.5 (`make ci-1.5`), it runs `signoff run signoff/cabac_dec_release_1_5.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement in build/release_1_5 with its
constraint and floorplan checks, the gate-level scan shift, four-state reset and BIST runs on the placed netlist, the
equivalence check of that netlist against the RTL, and `signoff run --early` on the placed design. Then it runs the
neighbor record check, `make bad-inputs`, in which the SRAM load check, the picture script and the power breakdown
must each fail on a bad input that a script in tests/cases writes, `make fix-bench`, `make bench-1.2` and `make
bench-1.4`, every bench run on the patched copies of releases 1.1, 1.2 and 1.4 (release 1.3's RTL and bench are
release 1.2's), `make proof-gates`
and `make proof-mutants`, the proofs of release 1.2's clock gates and mutant survivors (proofs/), and `make
mbist-reset`, the unit bench of resets in the middle of a BIST run (tests/units/mbist_reset). The layouts of the
frozen releases are not built in CI; their targets below rebuild them. A check listed in signoff/pending is reported
as open and does not stop CI.

`make ci` passed through `.ci/run` on a fresh clone of e6ec529 with an empty HOME in 53 minutes, on release
1.5, with release 1.5's sign-off running beside it (run ci-21); on release 1.0's flow it took 21 minutes (ci-18).

`make signoff` builds release 1.5 from a clean checkout to GDS (release_1_5/release_1_5.mk), runs the whole
sign-off with its own configuration, signoff/cabac_dec_release_1_5.toml, and `--record`, then the project's own
checks on the routed netlist: scan shift, four-state reset, the BIST run, the idle ratio and the power of both
workloads (`make power-1.5`), the SRAM read-data loads (`make sram-load`), the insertion and skew of every clock
tree, the neighbor record check, the equivalence of the placed netlist with the RTL (`make equivalence-1.5`), and
the scan shift and BIST run with the routed delays at slow and at fast (`make gate-delays-1.5`). Every check runs
even when one before it fails. `make handoff-1.5` writes release 1.5's views for chip integration, reads each one
back and holds the read-back timing to the sign-off report (doc/integration.rst).

Releases 1.0 to 1.4 keep their targets. `make signoff-1.0` rebuilds final-7 from synthesis to GDS and signs it
off with signoff/cabac_dec.toml, `make signoff-1.1` makes the ECO on it (eco/slice_mbs) and signs that off with
signoff/cabac_dec_slice_mbs.toml, `make signoff-1.2` builds and signs off rel12-6, and `make signoff-1.3` builds and signs off r13-8, with
`make gds-1.3-pins` and `make slack-1.3-pins` for its second layout, and `make signoff-1.4` builds and signs off r14-2. Run one whole sign-off at a
time, since two at once exceed the machine's memory. `make handoff` and `make fix-handoff` write the views of those layouts, and `make gate-delays` and
`make fix-gate-delays` run their delay simulations. The frozen RTL, flow and settings still rebuild final-7 and
eco-mbs-4 byte for byte after every change that releases 1.2 and 1.3 made to a shared script, and release 1.2's
flow still rebuilds rel12-6 (runs rebuild-12 to rebuild-15).

Releases 1.4 and 1.5 are new layouts and need none of release 1.1's ECO scripts and patches (eco/slice_mbs,
flow/functional_eco.tcl, scripts/eco_cone.py). They stay in the tree, outside `make signoff` and the layout steps of
CI, and rebuilt eco-mbs-4 byte for byte at 089871f (rebuild-15).

The ECO's targets work on copies in build/slice_mbs: `fix-source` applies the patches in eco/slice_mbs to a copy of
the RTL and bench, `fix-bench` runs the bench on it, `fix-synth` synthesizes it, `fix-patch` takes the changed
registers' fan-in cones and prints the patch size, `fix-layout` places and routes the patch in a copy of the release
database (flow/functional_eco.tcl), and `fix-gds` streams it. signoff/cabac_dec_slice_mbs.toml is its sign-off
configuration, with the same locked limits and a [frozen] table. Release 1.2's and 1.3's targets work the same way
on build/release_1_2 and build/release_1_3 (release_1_2/README.rst, release_1_3/README.rst).

Other targets: `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds`, `report STAGE=name`,
`picture`, `gate-checks`, `power`, `power-breakdown`, `handoff`, `equivalence`, `cases` (regenerates tests/cases from the model) and
`model-check` (the model against streams from x264, outside CI). `BUILD` and `THREADS` can be set on the command
line. scripts/unit_picture.py draws a placed or routed DEF with its cells coloured by unit
(doc/placement_final5.png before the loop region, doc/placement.png after it).

Tools needed: the `signoff` command, which is the project's sign-off, Verilator, Icarus Verilog, OpenROAD, Yosys,
KLayout, ImageMagick, Python 3 with numpy, SymbiYosys with Yices and a C++ compiler for the proofs, and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst.

## Documents

- doc/plan.rst: the specification, with its floorplan, clocking and budgets.
- doc/interface.rst: ports, registers, records and the outcome of every conflict.
- doc/design_review.rst: faults found in the plan and the tests that cover them.
- doc/integration.rst: notes for chip integration, with the scan chain order and the TAP sequence for BIST.
- model/README.rst: the reference model, the scheduling estimate and the x264 check.
- runs/: the table of runs and a record of each run that decided something.
