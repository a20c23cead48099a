# Nampula-CABAC

Nampula-CABAC is the CABAC entropy decoder of an H.264 High-profile broadcast decoder for interlaced pictures up to
4096 pixels wide. It decodes two bins per cycle at 133 MHz, derives neighbor contexts for frame, field and MBAFF
pictures, and emits the macroblock-layer syntax as 64-bit records. It is a flat block, `cabac_dec`, in IHP SG13G2
with 13 SRAM macros, full scan on 16 chains, and a March C- memory BIST run through an IEEE 1149.1 TAP.

![Routed layout built by the committed flow, run final-4](doc/layout.png)

The design is **not signed off**. The whole flow runs from a clean checkout to GDS (`make gds`), and the whole
sign-off has been run on the routed layouts. The RTL is frozen at commit 0551b20 and the outline is fixed. The
sign-off still fails: setup at the slow corner misses on the two-bin loop's element side, and the items listed under
open items below stand in signoff/pending.

## Targets and results

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| Core clock at slow, 5% OCV | 7.518 ns, setup slack at least 0 in every mode at both corners | placement met in all four modes (WNS 0, TNS 0); routed: **missed** in `func` and `bist` at slow, by 0.082 ns on 43 endpoints (TNS -1.46 ns) on the fourth layout and by 0.164 ns on 186 on the sixth; met at typical and fast and in `shift` and `capture` | place-6 (03d6e95); full-3 on final-3 (0551b20 RTL, 03d6e95 flow); part-6 on final-4 (aa16e7f) |
| Hold, 5% OCV | at least 0 in every mode at both corners | met in every mode at both corners on the sixth layout; on the fourth, missed by 12 ps in `shift` and `capture` at fast from three `scan_in` ports whose buffers repair had removed | part-6; full-3 |
| Sustained rate, intra residual | at least 1.5 bins a cycle | 1.671 bins a cycle | bench `test=workload` in sign-off full-3 |
| Slice-start initialization | under 240 cycles | 88 cycles | full-3 |
| Pair start to first bin | at most 6 cycles | 6 cycles (assertion in `bin_seq` on every run) | full-3 |
| Full BIST run, all 13 macros | under 20,000 cycles | 5,137 cycles from start to acknowledge on the routed netlist, no enable-rule breach | `make gate-checks` on final-3 |
| Scan chains | 16, lengths within 2% | 16 chains of 481 and 482 flops, 39 lockup latches; shift with all-zero, all-one and 0011 patterns passes on the routed netlist, `scan_mode` held | `make gate-checks` on final-3 |
| Outline | 1.5:1 at 53% utilization | die 2,602.56 x 1,735.02 um, core 2,535.36 x 1,689.66 um, 53.3% after routing and fill; fixed at RTL freeze | final-3 |
| Cell count | planned 31,000 (estimate) | 83,625 at synthesis (sign-off counts 83,612) | place-6 and full-3 (0551b20) |
| Idle standard-cell power | at most 15% of full load | 9.5% while a slice starves mid-way and 9.5% between slices (routed netlist, nominal extraction, typical corner) | power-6 with `make power` on final-3 |
| Power of the two workloads | the heavier sets the IR check | all-macro BIST 106.1 mW (61.4 mW in the macros), intra residual decode 50.7 mW | power-6 |
| Static IR drop | 1.6% at the heavier workload's own power | 0.43% (5.1 mV) at the March C- window of `test=bist`, 124.2 mW, on the fourth layout | ir-4 (7514e49 configuration) |
| Equivalence of the netlist with the RTL | proved | placed netlist proved equal to the RTL in three steps through an ungated synthesis netlist; sign-off's equiv check passes on the routed layout | eqcheck-13 (5871233); full-3 |
| DRC and LVS | no marker, no waiver | LVS passes; DRC **fails** on three M2.b markers (Metal2 spacing at the turned bitstream-buffer macro's pins), which the router's own check also finds; one on the sixth layout | full-3; part-6 |
| Bench coverage of the RTL | 90% of lines and of branches | 99.68% of lines, 99.05% of branches, five `mbist` points excluded with reasons | full-3, and in `make ci` |
| Mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | 26 of 30, and 16 of 20 in control logic; eight survivors listed with their causes in the testbench section | `--only ...,mutants` on f1e6d32 (run m1), and in `make ci` |

Run full-3 is the whole sign-off of the fourth layout, the last one that went through it: SIGNOFF FAIL, with 25
checks passed and routing, drc, slack and electrical failed (124 minutes). The commit in brackets is
the one whose files a run read. The runs are listed in runs/runs.csv, and those that decided something have a
record in runs/. Sign-off's own figures of run full-3 are in runs/signoff.csv.

## Open items

Every failing sign-off item stands in signoff/pending with its figure. By class:

- Setup at slow (`func` and `bist`): the two-bin loop's element side, paths from the element registers into the
  context-state registers of `seq_elem`. The ECO's sizing and buffering on routed timing took the fourth layout from
  -0.82 ns in the flow's own reading before it to -0.08 ns at sign-off, but the engine's bin 1 arrives 6.52 ns after the clock, so `seq_elem` alone cannot
  close it (run seqpath-1). The result also moves by up to 1.5 ns between layouts of nearly the same netlist (runs
  full-1, full-2, full-3).
- Scan ports: six `scan_in` ports lost their buffer to setup repair on the fourth layout, which failed the port-buffer
  check and left three 12 ps hold misses in `shift` and `capture` (full-3). Scan stitching now keeps its port buffers
  (2188bb3), and on the sixth layout both checks pass (part-6).
- DRC: Metal2 spacing (M2.b) between the access wires of neighbouring pins of the turned bitstream-buffer macro,
  which stand 0.25 um apart. The router leaves up to three such markers; the ECO's marker step routes their nets and
  those of the pins around them again, which cleared them on a copy of the fourth layout and left one on the sixth.
- SRAM mask pins: on the sixth layout 31 of the tied-high mask pins (`A_BM`, `A_BIST_BM`) are up to 9 ps over the
  macro's 0.5952 ns slew limit (run part-6).
- The committed flow builds the sixth layout (final-4), on which slack, electrical and DRC were run (part-6); its
  routing, LVS, IR and gate-level checks were not run.
- The cell count is 2.7 times the plan's estimate of 31,000. Sign-off's size check passes, with 79,315 logic cells
  against its bound of 93,000 (buffers and ties aside, run full-1); most of the cells are the syntax sequencer's
  candidate logic and the context working set.
- A weakness found in the ring FIFO's design and not yet removed: either reset clears both pointers asynchronously,
  so a ring reset alone changes the core side's read pointer, and with it the FIFO's valid flag and head entry,
  asynchronously to `clk`. The head register of `ctx_init` loads only on a pop, but a pop decided in the cycle of
  such a reset can capture a mixed entry. No test shows it, because RTL simulation has no metastability.
- The reference build of the equivalence check flags an unknown value in `seq_elem`: an index can point past the
  end of a 63-entry table. Whether a legal stream reaches it has not been examined. Simulators read an out-of-range
  index in their own way, while synthesis may pick any value. The equivalence proof reads that value as any value,
  so it does not cover it (run eqcheck-9).
- Two register fields are not held exactly by the bench, because the specification does not yet define them: whether
  SLICE_MBS counts the macroblock in which an error slice stopped, and how SLICE_STATUS bits 31:16 relate to the
  SLICE_END record's address. The SRAM wrappers' enable-rule assertions fire at the first edge from a random start,
  before the synchronous reset has acted.
- The `tdo` flop stands about 2.5 mm of wire from its pin (0.34 to 0.40 pF). It meets its 25 ns budget, but it is not
  the flop next to its pin that the port rule of the plan asks for.
- The SRAM read-data pins (`A_DOUT`) are listed as macro pins because their views state the load limit in farads
  under a picofarad unit, and the constraints set no load limit of their own, so sign-off bounds no load on them.
  Each drives its read register, in places through one repair buffer; the datasheet's 64 fF is not checked.
- Mutant survivors (four in the general draw, five in control logic) and 14 unreached branches are listed in the
  testbench section.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

`make ci` passed through `.ci/run` on a fresh clone of commit bd2dde6 with an empty HOME in 17 minutes (and on
7514e49 in 26, with other runs sharing the machine). It runs `signoff run signoff/cabac_dec.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement with its constraint and floorplan checks, the gate-level scan shift, four-state reset and
BIST runs on the placed netlist, the equivalence check of that netlist against the RTL, `signoff run --early` on the
placed design, and the neighbor record check. A check listed in signoff/pending is reported as open and does not
stop CI.

`make signoff` rebuilds the layout from a clean checkout to GDS, runs the whole sign-off with `--record` (about 90
minutes at this size), then the project's own checks on the final netlist: scan shift, four-state reset, the BIST
run, the idle ratio and the power of both workloads (`make power`), and the neighbor record check. `make handoff`
writes the views for chip integration (doc/integration.rst). The flow from synthesis to GDS takes about 35 minutes
at 6 and 8 threads (run final-3).

Other targets: `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds`, `report STAGE=name`,
`picture`, `gate-checks`, `power`, `handoff`, `eqcheck`,
`cases` (regenerates tests/cases from the model) and `model-check` (the model against streams from x264, outside CI).
`BUILD` and `THREADS` can be set on the command line.

Tools needed: the `signoff` command (the project's sign-off), Verilator, OpenROAD, Yosys, KLayout, Python 3 with
numpy, and the synthesis, layout, simulation and equivalence tools named in tools/README.rst.

## Documents

- doc/plan.rst: the specification, with its floorplan, clocking and budgets.
- doc/interface.rst: ports, registers, records and the outcome of every conflict.
- doc/design_review.rst: faults found in the plan and the tests that cover them.
- doc/integration.rst: notes for chip integration, with the scan chain order and the TAP sequence for BIST.
- model/README.rst: the reference model, the scheduling estimate and the x264 check.
- runs/: the table of runs and a record of each run that decided something.
