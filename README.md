# Nampula-CABAC

Nampula-CABAC is the CABAC entropy decoder of an H.264 High-profile broadcast decoder for interlaced pictures up to
4096 pixels wide. It decodes two bins per cycle at 133 MHz, derives neighbor contexts for frame, field and MBAFF
pictures, and emits the macroblock-layer syntax as 64-bit records. It is a flat block, `cabac_dec`, in IHP SG13G2
with 13 SRAM macros, full scan on 16 chains, and a March C- memory BIST run through an IEEE 1149.1 TAP.

![Routed layout of release 1.1 (eco-mbs-4)](doc/layout.png)

The design is **signed off**. Release 1.1 is release 1.0 with one functional fix made as an ECO on its routed
database: SLICE_MBS no longer counts a skipped MBAFF top macroblock whose bottom fails before the pair's field flag
is known (design review DR-27). `make signoff` on a clean checkout builds release 1.0's layout from synthesis to GDS
and signs it off, then synthesizes the patched RTL, routes the patch into a copy of the release database and signs
that off with its own configuration. On a clean clone it gave SIGNOFF PASS for release 1.0 (29 checks, run full-7) and for release 1.1 (30 checks, run signoff-eco-3), and every one of the project's own checks passed on both. signoff/pending is empty. The items that stay open are listed below;
none of them is a sign-off check.

## Targets and results

The results are those of release 1.1, the ECO layout eco-mbs-4 and its sign-off signoff-eco-3. Where release 1.0 read
otherwise, its figure follows in brackets (full-6 on final-7).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at slow, 5% OCV | 7.518 ns, setup slack at least 0 in every mode at both corners | met: +0.069 ns at slow in `func` and `bist` (+0.065), +2.15 ns at typical and +2.74 ns at fast; `shift` and `capture` +19.05 ns (+19.06); the patch's own paths +0.82 ns by the layout tool | signoff-eco-3; eco-mbs-4 |
| Hold, 5% OCV | at least 0 in every mode at both corners | met, +0.062 ns worst (`shift` and `capture` at fast); `func` and `bist` +0.108 ns at fast | signoff-eco-3 |
| Slew, capacitance and fanout | the library's and the macros' limits | met | signoff-eco-3 |
| SRAM read-data loads | the datasheet's 64 fF | 29.7 fF worst of 640 nets, as in release 1.0; the views give no usable limit | `make sram-load` in `make fix-signoff` |
| Sustained rate, intra residual | at least 1.5 bins a cycle | 1.671 bins a cycle, on the RTL and on the routed netlist | bench `test=workload`, gatesim in signoff-eco-3 |
| Slice-start initialization | under 240 cycles | 88 cycles | signoff-eco-3 |
| Pair start to first bin | at most 6 cycles | 6 cycles; every slice's PAIR_START_MAX equals the model's by the rule of the interface specification, or lies in its 5 to 6 where the rule leaves the count open | signoff-eco-3; pairstart-1 |
| SLICE_MBS on error slices | as the interface specification defines it | every slice of every case equals the model, the four slices that reach DR-27 included (one too high on the release 1.0 RTL) | signoff-eco-3; eco-mbs-4 |
| Full BIST run, all 13 macros | under 20,000 cycles | 5,137 cycles from start to acknowledge on the routed netlist, no enable-rule breach; with the routed delays 5,138 at slow and 5,137 at fast, all done, no fail | gates-12; gates-11 |
| Scan chains | 16, lengths within 2% | 16 chains of 482 and 483 flops (0.21% apart), 39 lockup latches, as in release 1.0; shift with all-zero, all-one and 0011 patterns passes on the routed netlist, `scan_mode` held, also with the routed delays at slow and at fast | gates-12; gates-11 |
| Outline | 1.5:1 at 53% utilization | die 2,602.56 x 1,735.02 um, core 2,535.36 x 1,689.66 um, unchanged by the ECO ([frozen] outline) | signoff-eco-3 |
| ECO size | bounds set from the patch before the layout ran | 95 cells added (at most 130), 0 start cells moved or resized, 70 removed and listed, 219 nets routed again (at most 420); the patch file held 109 cells, of which repair at placement removed 11 buffers, added 5 and rebuilt 7 small cones, which left 95 | signoff-eco-3 |
| Cell count | planned 31,000 (estimate) | 83,319 at the release's synthesis, 83,034 at the ECO's, of which only the patch's cones are used | final-7; eco-mbs-4 |
| Idle standard-cell power | at most 15% of full load | 9.1% while a slice starves mid-way and between slices (routed netlist, nominal extraction, typical corner) | power-10 |
| Power of the two workloads | the heavier sets the IR check | all-macro BIST 106.3 mW (61.4 mW in the macros), intra residual decode 51.4 mW | power-10 |
| Static IR drop | 1.6% at the heavier workload's own power (2% at 1.25 times) | VDD 0.47% (5.61 mV) and VSS 0.34% (4.11 mV) at 124 mW in the March C- window of `test=bist`; 0.59% and 0.43% at 1.25 times, scaled | signoff-eco-3 |
| Equivalence of the netlist with the RTL | proved | equiv against the patched copy's netlist and rtl against the patched RTL pass on the ECO layout | signoff-eco-3 |
| DRC and LVS | no marker, no waiver | DRC clean with the kit's main rules, LVS passes, router clean (the macros are black boxes, as the kit gives them) | signoff-eco-3 |
| Clock trees | skew and insertion per tree reported | at slow, `clk` 1.87 to 2.32 ns of insertion and 0.45 ns of skew over its seven trees (0.10 to 0.41 ns within each), `ring_clk` 1.22 to 1.27 ns and 0.05 ns, `tck` 2.39 to 2.43 ns and 0.05 ns; every row within 3 ps of release 1.0 | final_clock_tree.rpt of eco-mbs-4 |
| Bench coverage of the RTL | 90% of lines and of branches | 99.49% of lines, 98.86% of branches, five `mbist` points excluded with reasons | signoff-eco-3 |
| Mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | 27 of 30, and 16 of 20 in control logic (26 and 16 in release 1.0, before the exact pair-start check); the survivors are listed with their causes in the testbench section | signoff-eco-3 |

The release run is `make signoff` on a clean clone with an empty build folder. The clone was made at 5f23491, where `make gds` built final-7 from synthesis to GDS in 32 minutes, and was advanced to 5ef8e78 for `make signoff`. Release 1.0's sign-off (full-7) passed in 100 minutes and its project checks passed. While it ran, the clone was advanced to a345621, whose changes (the model's pair-start rule, one file of tests/cases/slice_mbs and the interface specification) the release's sign-off does not read, and `make fix-gds` made the ECO's synthesis, patch, layout and GDS beside it in 3 minutes. The ECO part of `make signoff` then found those stages unchanged and ran the ECO's sign-off (signoff-eco-3, 101 minutes) and its project checks. `make signoff` ended with exit 0 after 3 hours 29 minutes. The ECO layout's DEF is byte for byte that of eco-mbs-4 in the working build, and final-7's that of the release build. The runs are listed in runs/runs.csv, and those that decided something have a record in runs/. Sign-off's own figures are in runs/signoff.csv.

## Closed in this pass and open

Release 1.1 closes, with the run that shows it:

- SLICE_MBS on error slices (DR-27). tests/cases/slice_mbs holds eight slices that the model cuts where the count
  can go wrong. Its four waiting-top slices read one too high on the release 1.0 RTL, and every slice passes on the
  patched RTL (eco-mbs-4). The fix is an ECO on the release's routed database (eco/slice_mbs): 109 cells added, 70
  removed, no start cell moved, the clock trees and pins untouched, and setup at slow kept at the release's.
- The exact pair-start check. The interface specification gives the count of every pair by condition, the model
  writes each slice's PAIR_START_MAX, and the bench compares it on every slice of every run. The
  `nbr_store.above_valid_q` mutant is now caught (pairstart-1).
- The BIST run with the routed delays passes at slow and at fast, on release 1.0 and on release 1.1 (gates-10,
  gates-11).
- The hand-off has timing models of every mode, so the scan ports and `tck` in `shift` and `capture`, and the
  `bist` mode, have arcs (handoff-6, handoff-7).

Release 1.0 closed setup at slow by placing the decode loop in a region of its own, DRC at the bitstream buffer, the
`scan_en` tree, the `tdo` register's place, the SRAM read-data loads, the ring FIFO's reset per side, the stated
entry 63 of the 8x8 significance table, and the SRAM wrappers' assertions (runs region-12, full-5 and full-6).

Open, each written down where it belongs:

- In the seven I slices with more than one pair the bench holds PAIR_START_MAX to 5 to 6 only, because the count
  depends on the context working set's replacement order, which the model does not follow. A pair of such a slice
  can still go from 5 to 6 unseen (pairstart-1).
- The reset run passes on the RTL before the ring FIFO fix too, since a zero-delay simulation cannot show the
  asynchronous hazard that the fix removes.
- The four-state check has not run with the routed delays, and no delay run simulates wire delays or the setup and
  hold windows of the macro pins.
- No chip-level timing run has read the timing models, and the shift models have no `scan_en` arc, since `shift`
  holds it at 1.
- The ECO's patch cells come from a fresh synthesis of the patched RTL. Repair rebuilt 7 small cones of the patch, so
  the patch in the layout differs from the new netlist's cones in structure; sign-off's equiv proves them equal.
- flow/functional_eco.tcl repeats a few blocks of the frozen flow: the opening settings of the routing steps, the
  antenna rounds of flow/eco.tcl and the outputs of flow/final.tcl. Sharing them would change the frozen scripts
  that rebuild release 1.0, and the ECO script is the one that release 1.1 was signed off with, so they stand.
- The ECO scripts' failure paths were seen to fire for an unmatched register list and a copy without room for the
  patch's loads only (eco-mbs-4).
- The cell count is 2.7 times the plan's estimate of 31,000. Most of the cells are the syntax sequencer's candidate
  logic and the context working set, and sign-off's size check passes.
- Mutant survivors 13, 20 and 95 are open with their causes, and 1, 90, 91 and 105 are traced to unreachable code,
  as the testbench section lists.

## Release 1.1

| | |
|---|---|
| Commit | a345621; the commits after it hold records and documents |
| What changed | SLICE_MBS counts a skipped MBAFF top when its MB record leaves (DR-27), as an ECO on release 1.0's routed database; the exact pair-start check in the bench; timing models of every mode; the BIST run with the routed delays |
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
the neighbor record check, `make bad-inputs`, in which the SRAM load check and the picture script must each fail
on a bad input that a script in tests/cases writes, and `make fix-bench`, every bench run on the patched copy of
release 1.1. A check listed in signoff/pending is reported as open and does not stop CI.

`make ci` passed through `.ci/run` on a fresh clone of bca9ab0 with an empty HOME in 19 minutes, the bench on the
release 1.1 copy included (run ci-12), and before that on d9e0b1f in 15 minutes (ci-11).

`make signoff` rebuilds the release 1.0 layout from a clean checkout to GDS, runs the whole sign-off with
`--record`, then the project's own checks on the final netlist: scan shift, four-state reset, the BIST run, the idle
ratio and the power of both workloads (`make power`), the SRAM read-data loads (`make sram-load`), the insertion and
skew of every clock tree, and the neighbor record check. It then makes the release 1.1 ECO and signs it off the same
way (`make fix-signoff`). `make handoff` and `make fix-handoff` write the views of either layout for chip integration
and read each one back (doc/integration.rst). `make gate-delays` and `make fix-gate-delays` run the scan shift and
the BIST run with the routed delays of each corner.

The ECO's targets work on copies in build/slice_mbs: `fix-source` applies the patches in eco/slice_mbs to a copy of
the RTL and bench, `fix-bench` runs the bench on it, `fix-synth` synthesizes it, `fix-patch` takes the changed
registers' fan-in cones and prints the patch size, `fix-layout` places and routes the patch in a copy of the release
database (flow/functional_eco.tcl), and `fix-gds` streams it. signoff/cabac_dec_slice_mbs.toml is its sign-off
configuration, with the same locked limits and a [frozen] table.

Other targets: `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds`, `report STAGE=name`,
`picture`, `gate-checks`, `power`, `handoff`, `equivalence`, `cases` (regenerates tests/cases from the model) and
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
