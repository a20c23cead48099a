# Nampula-CABAC

Nampula-CABAC is the CABAC entropy decoder of an H.264 High-profile broadcast decoder for interlaced pictures up to
4096 pixels wide. It decodes two bins per cycle at 133 MHz, derives neighbor contexts for frame, field and MBAFF
pictures, and emits the macroblock-layer syntax as 64-bit records. It is a flat block, `cabac_dec`, in IHP SG13G2
with 13 SRAM macros, full scan on 16 chains, and a March C- memory BIST run through an IEEE 1149.1 TAP.

![Layout at global route, run cluster-9](doc/layout.png)

The design is **not signed off**. What has landed is the trial netlist: the specification, the reference model, the
full RTL, the testbench, constraints for the four modes and the flow through placement, with the clock tree and
global routing stages run. Detailed routing, the GDS and the full sign-off run have not been done.

## Targets and results

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| Core clock at slow, 5% OCV | 7.518 ns, setup slack at placement no worse than -0.376 ns | met after placement (worst slack +0.12 ns at 4 and at 6 threads, TNS 0) and after the clock tree (func); -1.88 ns on global routes | place-loop4-2 (0d9eabf); place-3, cts-5, grt-5 (47f802f) |
| Sustained rate, intra residual | at least 1.5 bins a cycle | 1.671 bins a cycle | bench `test=workload` in `make ci` (3b743a2) |
| Slice-start initialization | under 240 cycles | 88 cycles | bench `test=workload` in `make ci` (3b743a2) |
| Pair start to first bin | at most 6 cycles | 6 cycles (assertion in `bin_seq` on every run) | bench in `make ci` (3b743a2) |
| Full BIST run, all 13 macros | under 20,000 cycles | 5,137 cycles from start to acknowledge | gate-level BIST on the placed netlist in `make ci` (3b743a2) |
| Scan chains | 16, lengths within 2% | 16 chains of 480 and 481 flops, 41 lockup latches; shift passes in gate-level simulation | gate-level scan shift in `make ci` (3b743a2) |
| Outline | 1.5:1 at 53% utilization | die 2,602.56 x 1,735.02 um, 52.5% at placement | cluster-9 (bcbbfd1 with e69f2de) |
| Cell count | planned 31,000 (estimate) | 82,437 at synthesis | place-loop4-2 (0d9eabf) |
| Idle standard-cell power | at most 15% of full load | met on the placed netlist: 7.2% while a slice waits for input mid-way and 7.2% between slices (estimate: typical corner, placement wires); before the fix 72.9% starved on the routed netlist (power-3) | power-5 (98a9fc9) with `make power` |
| Static IR drop | 1.6% at the heavier workload's own power | not measured | |
| Equivalence of the placed netlist with the RTL | proved | proved in three steps through an ungated synthesis netlist, in 2.4 min of proofs and 1.5 min of synthesis at 4 threads | eqcheck-13 (5871233); eqcheck-11 (04bf648) |
| Bench coverage of the RTL | 90% of lines and of branches | 99.68% of lines, 99.05% of branches, five `mbist` points excluded with reasons | `signoff run --only lock,design,bench,coverage,mutants` (becb069), in `make ci` |
| Mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | 26 of 30, and 15 of 20 in control logic | the same run (becb069), in `make ci` |

The commit in brackets is the one whose files the run read. The runs are listed in runs/runs.csv, and those that
decided something have a record in runs/.

## Open items

- Setup is met after placement (runs place-loop4-2 and place-3) and after the clock tree (run cts-5), after three
  RTL restructures of the decode loop, a clustered placement and a registered lookahead on the element side. On
  global routes it reads -1.88 ns with 4,389 tracks of overflow (run grt-5), so detailed routing has not been
  started.
- The cell count is 2.7 times the plan's estimate, most of it in the syntax sequencer's candidate logic and the
  context working set, and the outline was derived again from the placed area.
- No routed database, GDS or IR figure exists yet.
- The idle ratio is met on the placed netlist only (run power-5). It has not been measured with the clock tree or on
  routes since the fix, where runs power-2 and power-3 added 1.8 and 2.4 points between slices. The all-macro BIST run
  is the heavier workload (106.2 mW against 50.0 mW, run power-3), but sign-off's power table averages the whole
  `bist` bench run, about 19 mW, for lack of a window on the March C- run.
- A weakness found in the ring FIFO's design and not yet removed: either reset clears both pointers asynchronously,
  so a ring reset alone changes the core side's read pointer, and with it the FIFO's valid flag and head entry,
  asynchronously to `clk`. The head register of `ctx_init` loads only on a pop, but a pop decided in the cycle of
  such a reset can capture a mixed entry. No test shows it, because RTL simulation has no metastability.
- The reference build of the equivalence check flags an unknown value in `seq_elem`: an index can point past the
  end of a 63-entry table. Whether a legal stream reaches it has not been examined. Simulators read an out-of-range index in their own way,
  while synthesis may pick any value. The equivalence proof reads that value as any value, so it does not cover it
  (run eqcheck-9).
- Coverage and mutants run in CI (`make bench-check`). The five checks there took 20 minutes together at three
  threads on a shared machine, the mutants 20 of them, so CI's whole run may now pass 30 minutes. Survivors and
  unreached branches are listed in the testbench section.
- Two register fields are not held exactly by the bench, because the specification does not yet define them: whether
  SLICE_MBS counts the macroblock in which an error slice stopped, and how SLICE_STATUS bits 31:16 relate to the
  SLICE_END record's address. The SRAM wrappers' enable-rule assertions fire at the first edge from a random start,
  before the synchronous reset has acted, which the sign-off's gate simulation from random starts will show.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

`make ci` passed through `.ci/run` on a fresh clone of commit 08bfcce with an empty HOME in 17 minutes (and on
3b743a2 in 18), with two items open: the
bench run `test=frame` and the equivalence check's RTL step. It runs `signoff run signoff/cabac_dec.toml --only
lock,design,bench`, the flow through global placement with its constraint and floorplan checks, the gate-level scan
shift, four-state reset and BIST runs on the placed netlist, the equivalence check of that netlist against the RTL,
`signoff run --early` on the placed design, and the neighbor record check. A check listed in signoff/pending is reported as open and does not stop CI.

Other targets: `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds`, `signoff` (the whole
sign-off and the project's own checks on the final netlist), `report STAGE=name`, `picture`, `gate-checks`,
`cases` (regenerates tests/cases from the model) and `model-check` (the model against streams from x264, outside CI).
`BUILD` and `THREADS` can be set on the command line.

Tools needed: the `signoff` command (the project's sign-off), Verilator, OpenROAD, Yosys, KLayout, Python 3 with
numpy, and the synthesis, layout, simulation and equivalence tools named in tools/README.rst.

## Documents

- doc/plan.rst: the specification, with its floorplan, clocking and budgets.
- doc/interface.rst: ports, registers, records and the outcome of every conflict.
- doc/design_review.rst: faults found in the plan and the tests that cover them.
- model/README.rst: the reference model, the scheduling estimate and the x264 check.
- runs/: the table of runs and a record of each run that decided something.
