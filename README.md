# Nampula-CABAC

Nampula-CABAC is the CABAC entropy decoder of an H.264 High-profile broadcast decoder for interlaced pictures up to
4096 pixels wide. It decodes two bins per cycle at 133 MHz, derives neighbor contexts for frame, field and MBAFF
pictures, and emits the macroblock-layer syntax as 64-bit records. It is a flat block, `cabac_dec`, in IHP SG13G2
with 13 SRAM macros, full scan on 16 chains, and a March C- memory BIST run through an IEEE 1149.1 TAP.

![Routed layout of release 1.2 (rel12-6)](doc/layout.png)

Release 1.2 is the release 1.1 design with leaf clock gates on the register groups that were clocked in every
cycle with nothing to load, laid out anew beside the released layouts with release 1.1's clock, outline, pins,
macros, grid, modes, constraints and limits. Its decode workload draws 35.5 mW against release 1.1's 51.4 mW. `make
signoff` on a clean checkout builds release 1.2 from synthesis to GDS and signs it off: SIGNOFF PASS, 29 checks (signoff-13).
Releases 1.0 and 1.1 stay signed off and keep their own targets, `make signoff-1.0` and `make signoff-1.1`, which rebuild their
layouts byte for byte. signoff/pending is empty. The items that stay open are listed below; none of them is a
sign-off check.

## Targets and results

The results are those of release 1.2, the layout rel12-6 and its sign-off signoff-13 in the release run. Where
release 1.1 read otherwise, its figure follows in brackets (signoff-eco-3 on eco-mbs-4, power-10).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at slow, 5% OCV | 7.518 ns, setup slack at least 0 in every mode at both corners | met: +0.020 ns at slow in `func` and `bist` (+0.069), +1.85 ns at typical and +2.46 ns at fast; `shift` and `capture` +13.49 ns at slow (+19.05) | signoff-13 |
| Hold, 5% OCV | at least 0 in every mode at both corners | met, +0.054 ns worst, in every mode at fast; release 1.1 read +0.062 ns in `shift` and `capture` and +0.108 ns in `func` and `bist` at fast | signoff-13 |
| Slew, capacitance and fanout | the library's and the macros' limits | met | signoff-13 |
| SRAM read-data loads | the datasheet's 64 fF | 31.9 fF worst, at `u_init_ram2` A_DOUT[12] (29.7) | `make sram-load` in the release run (gates-14) |
| Decode workload power | at most 43.7 mW, 15% below release 1.1 | 35.51 mW (51.43), 31% below; the clock trees 11.3 mW (18.0) and the flops' clock pins 7.7 mW (18.0) | power-13 |
| Idle standard-cell power | at most 15% of full load | 8.5% while a slice starves mid-way and between slices (9.1%) | power-13 |
| Power of the two workloads | the heavier sets the IR check | all-macro BIST 88.6 mW (106.3), 61.4 mW of it in the macros | power-13 |
| Static IR drop | 1.6% at the heavier workload's own power (2% at 1.25 times) | VDD 0.27% (3.20 mV) and VSS 0.25% (3.03 mV) at sign-off's 96.6 mW in the March C- window of `test=bist` (0.47% and 0.34% at 124 mW); 0.33% and 0.32% at 1.25 times, scaled | signoff-13 |
| Sustained rate, intra residual | at least 1.5 bins a cycle | 1.671 bins a cycle, on the RTL and on the routed netlist, as in release 1.1 | signoff-13 |
| Slice-start initialization | under 240 cycles | 88 cycles | signoff-13 |
| Pair start to first bin | at most 6 cycles | 6 cycles; every slice's PAIR_START_MAX equals the model's by the rule of the interface specification, or lies in its 5 to 6 where the rule leaves the count open | signoff-13 |
| Full BIST run, all 13 macros | under 20,000 cycles | 5,137 cycles from start to acknowledge on the routed netlist, 5,138 at slow and 5,137 at fast with the routed delays (as in release 1.1); 5,354 in the bench on the RTL | gates-14 |
| Scan chains | 16, lengths within 2% | 16 chains of 482 and 483 flops (0.21% apart), 112 lockup latches (39), one at every change of clock tree; shift through every chain passes on the routed netlist, and with the routed delays at slow and at fast | gates-14 |
| Outline and pins | 1.5:1 at 53% utilization; release 1.1's pins | die 2,602.56 x 1,735.02 um, core 2,535.36 x 1,689.66 um; the 245 signal pins at release 1.1's places, layers and sizes | signoff-13; rel12-6 |
| Cell count | planned 31,000 (estimate) | 79,927 at synthesis by sign-off's count (83,021), 105,999 placed | signoff-13 |
| Equivalence of the netlist with the RTL | proved | equiv against release 1.2's synthesis netlist and rtl against release 1.2's RTL pass; the project's three-step equivalence of the placed netlist passes too | signoff-13; eqcheck-16 |
| DRC and LVS | no marker, no waiver | DRC clean with the kit's main rules, LVS passes, router clean (the macros are black boxes, as the kit gives them) | signoff-13 |
| Clock trees | skew and insertion per tree reported | at slow, `clk` 2.09 to 2.64 ns of insertion and 0.55 ns of skew over its seven trees (0.12 to 0.47 ns within each), `ring_clk` 1.20 to 1.23 ns and 0.03 ns, `tck` 2.31 to 2.32 ns and 0.02 ns; release 1.1 read 1.87 to 2.32 ns on `clk` | final_clock_tree.rpt of rel12-6, printed in the release run (gates-14) |
| Bench coverage of the RTL | 90% of lines and of branches | 99.56% of lines, 98.82% of branches (99.49% and 98.86%), five `mbist` points excluded with reasons | signoff-13 |
| Mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | 29 of 30, after one drawn mutant was proved equivalent and replaced, and 16 of 20 in control logic (27 and 16); the five survivors are listed below | signoff-13 |

The release run is `make signoff` on a clean clone of 92cd729 with an empty build folder, on a machine that held
none of the earlier builds. The flow took 21 minutes and wrote rel12-6's final.def byte for byte (sha256
bae7ff789161); the sign-off gave SIGNOFF PASS for release 1.2 with 29 checks in 46 minutes (signoff-13); the
project's checks passed in 15 minutes (gates-14, power-15, eqcheck-16, gates-14-slow, gates-14-fast); 82 minutes in
all. The run before it, on 914e2be (signoff-12), failed only the rtl check: sign-off's RTL reader took the context
store's entry states, written under 16 clocks, for one RAM that it could not map. 92cd729 reads the array whole,
and synthesis gives the same netlist byte for byte (runs/signoff-12.rst). The record of release 1.2's sign-off
figures is in runs/signoff.csv.

## Closed in this pass and open

Release 1.2 closes, with the run that shows it:

- The decode workload's power: 35.51 mW on the routed netlist against 51.43 mW, with the idle ratio at 8.5%
  (power-13). Where the power went and the plan are in runs/power-11.rst, the levers with their estimates and
  measured savings in runs/power-12.rst, the layout runs in runs/rel12.rst and the sign-off in runs/signoff-12.rst.
- The review of release 1.1: the make targets that check equivalence are named `equivalence` and
  `ci-equivalence`, and the Makefile runs the equivalence script by a name that tools/tools.mk gives, so that no
  tool is named outside tools/; the release 1.1 table below says what repair removed and added in the ECO.

Open, each written down where it belongs:

- Setup at slow closes by 0.020 ns in the element loop of the syntax sequencer. Release 1.2's layout needed the
  place and route tool's high effort and a last ECO step on five long nets and twelve clock pins; the loop moved by
  about 0.2 ns between layouts that differed only in their pins (rel12).
- The hand-off's SPEF is the layout tool's scaled extraction. Read back with it, the written SDCs give setup
  -0.056 ns in `func` and `bist`, where sign-off's own extraction of the same layout gives +0.020 ns (handoff-8,
  signoff-13). A chip-level timing run with the SPEF would read the element loop that much late.
- The new RTL's gates were checked by the locked bench, its coverage and mutants, and the equivalence of each
  netlist with the patched RTL. No proof compares release 1.2's RTL with release 1.1's.
- The leaf gates add 73 lockup latches to the scan chains and raise the clock insertion on `clk` by about 0.3 ns,
  which the timing models carry.
- The plan gives the leaf gates to synthesis. Release 1.2 writes 51 of them in the RTL (release_1_2/README.rst), and
  the plan's design review was not repeated for that change.
- In the seven I slices with more than one pair the bench holds PAIR_START_MAX to 5 to 6 only, because the count
  depends on the context working set's replacement order, which the model does not follow. A pair of such a slice
  can still go from 5 to 6 unseen (pairstart-1).
- The reset run passes on the RTL before the ring FIFO fix too, since a zero-delay simulation cannot show the
  asynchronous hazard that the fix removes.
- The four-state check has not run with the routed delays, and no delay run simulates wire delays or the setup and
  hold windows of the macro pins.
- No chip-level timing run has read the timing models, and the shift models have no `scan_en` arc, since `shift`
  holds it at 1.
- flow/functional_eco.tcl repeats a few blocks of the frozen flow, which release 1.1 was signed off with.
- The cell count is 2.6 times the plan's estimate of 31,000. Most of the cells are the syntax sequencer's candidate
  logic and the context working set, and sign-off's size check passes.
- The mutants check of release 1.2 (signoff-13) leaves five survivors: 14 (`other_ends0` in the engine) and 95
  (the mvd phase case in `i_zero`), which the testbench section traces to redundant logic, and 90, 91 and 104 in
  `seq_elem`, which it traces to unreachable code (there numbered as in release 1.1, 104 as 105). No proof of
  equivalence was run for any of them. Release 1.1 left 13, 20 and 95 open with their causes.

## Release 1.2

| | |
|---|---|
| Commit | 92cd729 (the release run); after it, dd78b5a and 8a94af0 give the equivalence script's name from tools/tools.mk, with which the three releases' layouts rebuild byte for byte (rebuild-13); a later commit shares the flow's extraction and late-register procs, with the same layouts again (rebuild-14); the rest hold records and documents |
| What changed | 51 leaf clock gates in the RTL on about 3,790 register bits (release_1_2/clock_gates.patch, on a copy of release 1.1's RTL), with the context store's entry states read whole so that sign-off's RTL reader takes them for registers; a new layout with release 1.1's pins placed from a list, high layout effort, and a last ECO step on long nets and clock pins |
| Power | workload 51.43 mW to 35.51 mW; clock tree cells 18.02 to 11.26 mW, flop clock pins 18.05 to 7.73 mW; idle 9.1% to 8.5%; BIST window 106.3 to 88.6 mW (power-10, power-13) |
| Sign-off verdict | SIGNOFF PASS, 29 checks (signoff-13), from `make signoff` on a clean clone; the run before it, on 914e2be, failed only the rtl check (signoff-12) |
| Project checks | scan shift, four-state reset, BIST, idle ratio and workloads, SRAM read-data loads, clock trees, neighbor record, equivalence of the placed netlist with the RTL: all pass on the routed netlist (gates-14, power-15, eqcheck-16); scan shift and BIST with the routed delays at slow and fast (gates-14-slow, gates-14-fast) |
| Hand-off views | GDS, LVS netlist, LEF, Liberty at slow, typical and fast for each of the four modes, SPEF at the three corners, SDC per mode, scan chain order, each read back (`make handoff-1.2`, handoff-8) |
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

It runs `signoff run signoff/cabac_dec.toml --only lock,design,bench,coverage,mutants`, the flow through global
placement with its constraint and floorplan checks, the gate-level scan shift, four-state reset and BIST runs on the
placed netlist, the equivalence check of that netlist against the RTL, `signoff run --early` on the placed design,
the neighbor record check, `make bad-inputs`, in which the SRAM load check, the picture script and the power
breakdown must each fail on a bad input that a script in tests/cases writes, `make fix-bench`, every bench run on
the patched copy of release 1.1, and `make bench-1.2`, every bench run on release 1.2's copy. A check listed in
signoff/pending is reported as open and does not stop CI.

`make ci` passed through `.ci/run` on a fresh clone of bbaf173 with an empty HOME in 12 minutes, with the bench
on the release 1.1 and release 1.2 copies (run ci-16), and before that on 8a94af0 in 15 minutes (ci-15).

`make signoff` builds release 1.2 from a clean checkout to GDS (release_1_2/release_1_2.mk), runs the whole
sign-off with its own configuration, signoff/cabac_dec_release_1_2.toml, and `--record`, then the project's own
checks on the routed netlist: scan shift, four-state reset, the BIST run, the idle ratio and the power of both
workloads (`make power-1.2`), the SRAM read-data loads (`make sram-load`), the insertion and skew of every clock
tree, the neighbor record check, the equivalence of the placed netlist with release 1.2's RTL
(`make equivalence-1.2`), and the scan shift and BIST run with the routed delays at slow and at fast
(`make gate-delays-1.2`). Every check runs even when one before it fails. `make handoff-1.2` writes release 1.2's
views for chip integration and reads each one back (doc/integration.rst).

Releases 1.0 and 1.1 keep their targets. `make signoff-1.0` rebuilds final-7 from synthesis to GDS and signs it off
with signoff/cabac_dec.toml, and `make signoff-1.1` makes the ECO on it (eco/slice_mbs) and signs that off with
signoff/cabac_dec_slice_mbs.toml. Run one of the three whole sign-offs at a time, since two at once exceed the
machine's memory. `make handoff` and `make fix-handoff` write the views of those layouts, and `make gate-delays` and
`make fix-gate-delays` run their delay simulations. The frozen RTL, flow and settings still rebuild final-7 and
eco-mbs-4 byte for byte after every change that release 1.2 made to a shared script (runs rebuild-12, rebuild-13 and rebuild-14).

The ECO's targets work on copies in build/slice_mbs: `fix-source` applies the patches in eco/slice_mbs to a copy of
the RTL and bench, `fix-bench` runs the bench on it, `fix-synth` synthesizes it, `fix-patch` takes the changed
registers' fan-in cones and prints the patch size, `fix-layout` places and routes the patch in a copy of the release
database (flow/functional_eco.tcl), and `fix-gds` streams it. signoff/cabac_dec_slice_mbs.toml is its sign-off
configuration, with the same locked limits and a [frozen] table. Release 1.2's targets work the same way on
build/release_1_2 (release_1_2/README.rst).

Other targets: `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds`, `report STAGE=name`,
`picture`, `gate-checks`, `power`, `power-breakdown`, `handoff`, `equivalence`, `cases` (regenerates tests/cases from the model) and
`model-check` (the model against streams from x264, outside CI). `BUILD` and `THREADS` can be set on the command
line. scripts/unit_picture.py draws a placed or routed DEF with its cells coloured by unit
(doc/placement_final5.png before the loop region, doc/placement.png after it).

Tools needed: the `signoff` command, which is the project's sign-off, Verilator, Icarus Verilog, OpenROAD, Yosys,
KLayout, ImageMagick, Python 3 with numpy, and the synthesis, layout, simulation and equivalence tools named in
tools/README.rst.

## Documents

- doc/plan.rst: the specification, with its floorplan, clocking and budgets.
- doc/interface.rst: ports, registers, records and the outcome of every conflict.
- doc/design_review.rst: faults found in the plan and the tests that cover them.
- doc/integration.rst: notes for chip integration, with the scan chain order and the TAP sequence for BIST.
- model/README.rst: the reference model, the scheduling estimate and the x264 check.
- runs/: the table of runs and a record of each run that decided something.
