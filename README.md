# Nampula-CABAC

Nampula-CABAC is the CABAC entropy decoder of an H.264 High-profile broadcast decoder for interlaced pictures up to
4096 pixels wide. It decodes two bins per cycle at 133 MHz, derives neighbor contexts for frame, field and MBAFF
pictures, and emits the macroblock-layer syntax as 64-bit records. It is a flat block, `cabac_dec`, in IHP SG13G2
with 13 SRAM macros, full scan on 16 chains, and a March C- memory BIST run through an IEEE 1149.1 TAP.

![Routed layout built by the committed flow, run final-5](doc/layout.png)

The design is **not signed off**. The whole flow runs from a clean checkout to GDS (`make gds`), and the whole
sign-off has been run on the layout that the committed flow builds (run full-4). The RTL is frozen at commit 0551b20
and the outline is fixed. Its verdict is SIGNOFF OPEN, not PASS: setup at the slow corner misses by 0.159 ns on a
loop of the element sequencer's registers, and one Metal2 spacing marker stands at the turned bitstream buffer. Both
stand in signoff/pending, with the other open items below.

## Targets and results

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| Core clock at slow, 5% OCV | 7.518 ns, setup slack at least 0 in every mode at both corners | placement met in all four modes (WNS 0, TNS 0); routed: **missed** in `func` and `bist` at slow, by 0.159 ns on 42 endpoints (TNS -2.06 ns) after the ECO's useful skew, against 0.164 ns on 186 before it; met at typical and fast (+2.13 and +2.77 ns) and in `shift` and `capture` | place-6 (03d6e95); full-4 on final-5 (0551b20 RTL, 67a80b0 flow); part-6 |
| Hold, 5% OCV | at least 0 in every mode at both corners | met in every mode at both corners, +0.068 ns worst (`shift` and `capture` at fast) | full-4 |
| Slew, capacitance and fanout | the library's and the macros' limits | met; the SRAM mask pins, 9 ps over on the sixth layout before the ECO's tie cells, pass | full-4; part-6 |
| Sustained rate, intra residual | at least 1.5 bins a cycle | 1.671 bins a cycle | bench `test=workload` in full-4 |
| Slice-start initialization | under 240 cycles | 88 cycles | full-4 |
| Pair start to first bin | at most 6 cycles | 6 cycles (assertion in `bin_seq` on every run) | full-4 |
| Full BIST run, all 13 macros | under 20,000 cycles | 5,137 cycles from start to acknowledge on the routed netlist, no enable-rule breach | gates-5 (`make gate-checks` on final-5, 67a80b0) |
| Scan chains | 16, lengths within 2% | 16 chains of 481 and 482 flops, 39 lockup latches; shift with all-zero, all-one and 0011 patterns passes on the routed netlist, `scan_mode` held | gates-5 (67a80b0) |
| Outline | 1.5:1 at 53% utilization | die 2,602.56 x 1,735.02 um, core 2,535.36 x 1,689.66 um, 53.5% after routing and fill; fixed at RTL freeze | full-4 (67a80b0) |
| Cell count | planned 31,000 (estimate) | 83,625 at synthesis (sign-off counts 83,612, and 80,713 logic cells) | place-6 and full-4 (0551b20) |
| Idle standard-cell power | at most 15% of full load | 9.0% while a slice starves mid-way and 9.0% between slices (routed netlist, nominal extraction, typical corner) | power-7 with `make power` on final-5 (67a80b0) |
| Power of the two workloads | the heavier sets the IR check | all-macro BIST 108.7 mW (61.4 mW in the macros), intra residual decode 53.1 mW | power-7 |
| Static IR drop | 1.6% at the heavier workload's own power | 0.43% (5.1 mV) at the March C- window of `test=bist`, 126.7 mW | full-4 |
| Equivalence of the netlist with the RTL | proved | placed netlist proved equal to the RTL in three steps through an ungated synthesis netlist; sign-off's equiv check passes on the routed layout | eqcheck-13 (5871233), and in `make ci`; full-4 |
| DRC and LVS | no marker, no waiver | LVS passes; DRC **fails** on one M2.b marker (Metal2 spacing between two pins of the turned bitstream-buffer macro), which the router's own check also finds | full-4 |
| Bench coverage of the RTL | 90% of lines and of branches | 99.68% of lines, 99.05% of branches, five `mbist` points excluded with reasons | full-4, and in `make ci` |
| Mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | 26 of 30, and 16 of 20 in control logic; the survivors are listed with their causes in the testbench section | full-4, and in `make ci` |

Run full-4 is the whole sign-off of the layout that the committed flow builds: SIGNOFF OPEN, with 26 checks passed and
slack, drc and routing open on the items of signoff/pending (96 minutes). The commit in brackets is the one whose
files a run read. The runs are listed in runs/runs.csv, and those that decided something have a record in runs/.
Sign-off's own figures of run full-4 are in runs/signoff.csv.

## Open items

Every failing sign-off item stands in signoff/pending with its figure. By class:

- Setup at slow (`func` and `bist`), 42 endpoints: a loop of the element sequencer's state, lookahead and map
  registers in `seq_elem`, whose paths run 1.3 mm between the element and the state registers. The ECO's useful skew
  took the level registers and 144 endpoints out of the miss, but the loop's own registers launch failing paths too.
  Sizing and buffering on routed timing, a placement margin, a placement region for the loop, a higher synthesis
  effort and an RTL restructure of `seq_elem` alone were tried and did not close it (runs seqpath-1, eco-6,
  placemargin-1, cluster-10, synth-2 and skew-1). Placements from slightly different flow settings differed by 0.3 ns
  and more at the first extraction (placemargin-1 against final-4), so a small gain cannot be read from one layout.
- DRC and routing: one Metal2 spacing marker (M2.b) between the access wires of `A_DOUT[35]` and `A_BM[35]` of the
  turned bitstream-buffer macro, whose pins stand 0.25 um apart. The ECO's marker step, a Metal2 blockage around it
  and two pin access settings of the router left it in place (markers-1, markers-2).
- The cell count is 2.7 times the plan's estimate of 31,000. Sign-off's size check passes, with 80,713 logic cells
  against its bound of 93,000 (full-4); most of the cells are the syntax sequencer's candidate logic and the context
  working set.
- `scan_en` reaches its 7,742 loads through up to 25 buffers in a row, as placement built them, not through a
  balanced tree. It is held constant in every mode, so no timing check sees it, and its delay has not been measured.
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
- Mutant survivors and 14 unreached branches are listed in the testbench section.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

`make ci` passed through `.ci/run` on a fresh clone of commit beb4fea with an empty HOME in 14 minutes (and on
c5c28d4 in 25, with the whole sign-off and a layout build sharing the machine). It runs `signoff run signoff/cabac_dec.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement with its constraint and floorplan checks, the gate-level scan shift, four-state reset and
BIST runs on the placed netlist, the equivalence check of that netlist against the RTL, `signoff run --early` on the
placed design, and the neighbor record check. A check listed in signoff/pending is reported as open and does not
stop CI.

`make signoff` rebuilds the layout from a clean checkout to GDS, runs the whole sign-off with `--record` (96
minutes on full-4), then the project's own checks on the final netlist: scan shift, four-state reset, the BIST
run, the idle ratio and the power of both workloads (`make power`), and the neighbor record check. `make handoff`
writes the views for chip integration (doc/integration.rst). The flow from synthesis to GDS takes about 35 minutes
at 6 and 8 threads (run final-3), and the ECO, final stage and GDS alone took 24 minutes on final-5.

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
