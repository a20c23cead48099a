# Nampula-CABAC

Nampula-CABAC is the CABAC entropy decoder of an H.264 High-profile broadcast decoder for interlaced pictures up to
4096 pixels wide. It decodes two bins per cycle at 133 MHz, derives neighbor contexts for frame, field and MBAFF
pictures, and emits the macroblock-layer syntax as 64-bit records. It is a flat block, `cabac_dec`, in IHP SG13G2
with 13 SRAM macros, full scan on 16 chains, and a March C- memory BIST run through an IEEE 1149.1 TAP.

![Routed layout of the release run, final-7](doc/layout.png)

The design is **signed off**. Release 1.0 is commit 4eede70: `make signoff` on a fresh clone of it with an empty
build folder rebuilt the layout from synthesis to GDS and gave SIGNOFF PASS, with 28 checks passed, and every one of
the project's own checks passed (run full-6 on layout final-7, 104 minutes, exit 0). The lock check does not apply
in a clone without the locked limits beside it; in the working checkout it passes. signoff/pending is empty. The
items that stay open are listed below; none of them is a sign-off check.

## Targets and results

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| Core clock at slow, 5% OCV | 7.518 ns, setup slack at least 0 in every mode at both corners | met: +0.065 ns at slow in `func` and `bist`, +2.15 ns at typical and +2.74 ns at fast; `shift` and `capture` +19.06 ns; placement +0.21 ns | full-6 on final-7 (4eede70); place stage of final-7 |
| Hold, 5% OCV | at least 0 in every mode at both corners | met, +0.062 ns worst (`shift` and `capture` at fast); `func` and `bist` +0.108 ns at fast | full-6 |
| Slew, capacitance and fanout | the library's and the macros' limits | met | full-6 |
| SRAM read-data loads | the datasheet's 64 fF | 29.7 fF worst of 640 nets (the views give no usable limit) | `make sram-load` in the release run |
| Sustained rate, intra residual | at least 1.5 bins a cycle | 1.671 bins a cycle, on the RTL and on the routed netlist | bench `test=workload` and gate-level bench in full-6 |
| Slice-start initialization | under 240 cycles | 88 cycles | full-6 |
| Pair start to first bin | at most 6 cycles | 6 cycles (assertion in `bin_seq` on every run) | full-6 |
| Full BIST run, all 13 macros | under 20,000 cycles | 5,137 cycles from start to acknowledge on the routed netlist, no enable-rule breach; with the routed delays 5,138 at slow and 5,137 at fast, all done, no fail | gates-8 (release run); gates-10 |
| Scan chains | 16, lengths within 2% | 16 chains of 482 and 483 flops (0.21% apart), 39 lockup latches; shift with all-zero, all-one and 0011 patterns passes on the routed netlist, `scan_mode` held, also with the routed delays at slow and at fast | gates-8; gates-9 |
| Outline | 1.5:1 at 53% utilization | die 2,602.56 x 1,735.02 um, core 2,535.36 x 1,689.66 um, 53.6% after routing and fill; fixed at RTL freeze | full-6 |
| Cell count | planned 31,000 (estimate) | 83,319 at synthesis (sign-off counts 83,306) | final-7 |
| Idle standard-cell power | at most 15% of full load | 9.1% while a slice starves mid-way and between slices (routed netlist, nominal extraction, typical corner) | power-9 (release run) |
| Power of the two workloads | the heavier sets the IR check | all-macro BIST 106.3 mW (61.4 mW in the macros), intra residual decode 51.4 mW | power-9 |
| Static IR drop | 1.6% at the heavier workload's own power (2% at 1.25 times) | VDD 0.47% (5.61 mV) and VSS 0.34% (4.11 mV) at 124.4 mW in the March C- window of `test=bist`; 0.59% and 0.43% at 1.25 times, scaled | full-6 |
| Equivalence of the netlist with the RTL | proved | sign-off's equiv and rtl checks pass on the routed layout; the placed netlist is proved equal to the RTL in `make ci` | full-6; ci-9 |
| DRC and LVS | no marker, no waiver | DRC clean with the kit's main rules, LVS passes, router clean (the macros are black boxes in LVS, as the kit gives them) | full-6 |
| Clock trees | skew and insertion per tree reported | at slow, `clk` 1.87 to 2.32 ns of insertion and 0.45 ns of skew over its seven trees (0.10 to 0.41 ns within each), `ring_clk` 1.22 to 1.27 ns and 0.05 ns, `tck` 2.39 to 2.43 ns and 0.05 ns; sign-off's own arrivals spread 0.43 ns over the `clk` sinks | final_clock_tree.rpt of final-7; full-6 |
| Bench coverage of the RTL | 90% of lines and of branches | 99.49% of lines, 98.86% of branches, five `mbist` points excluded with reasons | full-6, and in `make ci` |
| Mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | 26 of 30, and 16 of 20 in control logic; the survivors are listed with their causes in the testbench section | full-6, and in `make ci` |

The release run is `make signoff` on a fresh clone of 4eede70 with an empty build folder: the flow from synthesis to
GDS (final-7, 17 minutes), the whole sign-off with `--record` (full-6, 82 minutes), and the project's own
checks on the final netlist (gates-8, power-9, the SRAM load check and the clock tree report). The runs are listed in
runs/runs.csv, and those that decided something have a record in runs/. Sign-off's own figures of full-6 are in
runs/signoff.csv.

## Closed in this pass and open

The first full pass (full-4) left setup at slow 0.159 ns short in a loop of the element sequencer, one M2.b marker
at the turned bitstream buffer, and a list of weaknesses. Closed since, with the run that shows it:

- Setup at slow: the loop's paths ran 1 to 1.3 mm with 2.3 ns of buffers and wire where ideal wires would take
  0.03 ns. The loop is now placed in one region chosen by unit at the west end of the decode core (region-12), and
  sign-off setup at slow reads +0.065 ns (full-6). The ECO's useful skew now takes 10 buffers on 6 flip-flops where
  it took 761 on 276, takes flip-flops only, counts the delay that its extraction gives, and repairs hold in
  `shift` and `capture` beside `func`.
- DRC: the bitstream buffer stands unturned in the north-west corner, so its pins are reached down their own Metal2
  tracks. Detailed routing ends with no violation, and sign-off's DRC is clean (full-6).
- `scan_en` reaches its 7,752 loads through a tree of five levels planned by region, and `capture` times it against
  its 25 ns budget: the worst load is reached 2.29 ns after the port (a timing read on sign-off's extraction of
  final-6).
- The `tdo` register stands 85 um from its pin, where it stood 2.5 mm away.
- The SRAM read-data loads are held to the datasheet's 64 fF by `make sram-load`.
- The ring FIFO's two sides are each cleared only by their own domain on their own clock, and the bench's reset run
  applies each reset alone in mid-load at five phases (bf58f8b).
- The 8x8 significance table's entry 63 is stated, and an assertion in every bench run fails if a decoded bin
  reaches it. It has not fired; whether the cases reach index 62 of an 8x8 block was not checked.
- SLICE_MBS on error slices and SLICE_STATUS bits 31:16 are defined, and the bench holds all 32 bits of both.
- The SRAM wrappers' enable-rule assertions start at the first reset, and a deliberate breach fires them
  (tests/sram_rule).

Open, each written down where it belongs:

- The bench compares each slice's PAIR_START_MAX with the bounds that the model derives from the pair-start rule of
  the interface specification: exactly 5 in every P and B slice, and 5 to 6 in the seven I slices with more than one
  pair, where the count depends on the context working set's replacement order. A pair of such a slice can still go
  from 5 to 6 unseen. The `nbr_store.above_valid_q` mutant is now caught (pairstart-1).
- One case of SLICE_MBS differs from the specification and no test reaches it: a skipped MBAFF top is counted at its
  own end, so the count is one too high if the bottom then fails before its skip or field flag (design review
  DR-27).
- The reset run passes on the RTL before the ring FIFO fix too, since a zero-delay simulation cannot show the
  asynchronous hazard that the fix removes.
- The four-state check has not run with the routed delays, and no delay run simulates wire delays or the setup and
  hold windows of the macro pins. The scan shift and the BIST run with the routed delays pass at slow and at fast on
  the release layout (gates-9, gates-10), after a fault of the delay model that failed the first fast scan run was
  found and mended (gates-7).
- The cell count is 2.7 times the plan's estimate of 31,000. Most of the cells are the syntax sequencer's candidate
  logic and the context working set, and sign-off's size check passes.
- Mutant survivors 13, 20 and 95 are open with their causes, and 1, 90, 91 and 105 are traced to unreachable code,
  as the testbench section lists.

## Release 1.0

| | |
|---|---|
| Commit | 4eede70, tagged v1.0 |
| Sign-off verdict | SIGNOFF PASS, 28 checks (full-6), from `make signoff` on a fresh clone with an empty build folder |
| Project checks | scan shift, four-state reset, BIST, idle ratio and workloads, SRAM read-data loads, clock trees: all pass (gates-8, power-9) |
| Hand-off views | GDS, LVS netlist, LEF, Liberty and SPEF at slow, typical and fast, SDC per mode, scan chain order, each read back (handoff-5) |
| Items in signoff/pending | none |

The commits after 4eede70 change records and documents, add the scan shift's delay runs (`make gate-delays`, runs
gates-7 and gates-9) and the `make bad-inputs` step of CI, and merge two copies of script code (the gate-level source
list and the LEF size reader). No stage of the flow from synthesis to GDS reads them, and CI passed on them (ci-11).
Since then `make handoff` also writes timing models of the shift, capture and bist modes (handoff-6).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/cabac_dec.toml --only lock,design,bench,coverage,mutants`, the flow through global
placement with its constraint and floorplan checks, the gate-level scan shift, four-state reset and BIST runs on the
placed netlist, the equivalence check of that netlist against the RTL, `signoff run --early` on the placed design,
the neighbor record check, and `make bad-inputs`, in which the SRAM load check and the picture script must each fail
on a bad input that a script in tests/cases writes. A check listed in signoff/pending is reported as open and does
not stop CI.

`make ci` passed through `.ci/run` on a fresh clone of d9e0b1f with an empty HOME in 15 minutes (run ci-11), on
ee82b86 in 16 minutes (ci-10) and on 6df8b08 in 15 minutes (ci-9).

`make signoff` rebuilds the layout from a clean checkout to GDS, runs the whole sign-off with `--record`, then the
project's own checks on the final netlist: scan shift, four-state reset, the BIST run, the idle ratio and the power
of both workloads (`make power`), the SRAM read-data loads (`make sram-load`), the insertion and skew of every clock
tree, and the neighbor record check. `make handoff` writes the views for chip integration and reads each one back
(doc/integration.rst). `make gate-delays` runs the scan shift and the BIST run with the routed delays of each corner.

Other targets: `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds`, `report STAGE=name`,
`picture`, `gate-checks`, `power`, `handoff`, `eqcheck`, `cases` (regenerates tests/cases from the model) and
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
