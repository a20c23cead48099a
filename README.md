# Nampula-CABAC

Nampula-CABAC is the CABAC entropy decoder of an H.264 High-profile broadcast decoder for interlaced pictures up to
4096 pixels wide. It decodes two bins per cycle at 133 MHz, derives neighbor contexts for frame, field and MBAFF
pictures, and emits the macroblock-layer syntax as 64-bit records. It is a flat block, `cabac_dec`, in IHP SG13G2
with 13 SRAM macros, full scan on 16 chains, and a March C- memory BIST run through an IEEE 1149.1 TAP.

![Routed layout of release 1.3 (r13-8)](doc/layout.png)

Release 1.3 is release 1.2's RTL laid out again, with release 1.1's clock, outline, pins, macros, grid, modes,
constraints and limits, and a flow that times the decode loop as sign-off does. Its layout closes setup at slow with
+0.080 ns, against +0.020 ns for release 1.2, and draws 33.8 mW in the decode workload. `make signoff` on a clean
checkout builds release 1.3 from synthesis to GDS and runs the sign-off: every check passes but release 1.3's own
goal of +0.150 ns of setup slack, which signoff/pending lists, so the verdict is SIGNOFF OPEN (signoff-14). Release
1.3 is therefore not signed off at its own goal; release 1.2 (SIGNOFF PASS, signoff-13) stays the signed-off
release. Releases 1.0, 1.1 and 1.2 keep their own targets (`make signoff-1.0`, `make signoff-1.1`, `make
signoff-1.2`), which rebuild their layouts byte for byte.

## Targets and results

The results are those of release 1.3, the layout r13-8 and its sign-off signoff-14 in the release run. Where release
1.2 read otherwise, its figure follows in brackets (signoff-13 on rel12-6, power-13).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at slow, 5% OCV | 7.518 ns, setup slack at least 0 in every mode at both corners | met: +0.080 ns at slow in `func` and `bist` (+0.020), +1.92 ns at typical and +2.52 ns at fast; `shift` and `capture` +16.37 ns at slow (+13.49) | signoff-14 |
| Release 1.3's setup goal | +0.150 ns at slow in every mode | missed: +0.080 ns, listed in signoff/pending; a second layout with the pins that the floorplan places reads -0.193 ns at sign-off's slack check (-0.19 ns in the flow), against the robustness target of +0.100 ns, also listed | signoff-14; r13-pins |
| Hold, 5% OCV | at least 0 in every mode at both corners | met, +0.111 ns worst, in every mode at fast (+0.054); +0.332 ns at slow | signoff-14 |
| Slew, capacitance and fanout | the library's and the macros' limits | met | signoff-14 |
| SRAM read-data loads | the datasheet's 64 fF | 43.6 fF worst, at `u_init_ram1` A_DOUT[13] (31.9) | `make sram-load` in the release run |
| Decode workload power | release 1.3: at most 37.3 mW (release 1.2's 35.51 mW and 5%) | 33.79 mW on its own extraction; 35.19 mW for release 1.2 on the same kind of extraction, so 4% less | power-16; power-17 |
| Idle standard-cell power | at most 15% of full load | 9.3% while a slice starves mid-way and between slices (8.6% for release 1.2 on the same extraction) | power-16; power-17 |
| Power of the two workloads | the heavier sets the IR check | all-macro BIST 88.1 mW, 61.4 mW of it in the macros | power-16 |
| Static IR drop | 1.6% at the heavier workload's own power (2% at 1.25 times) | VDD 0.25% (2.95 mV) and VSS 0.24% (2.83 mV) at sign-off's 96.2 mW in the March C- window of `test=bist` (0.27% and 0.25% at 96.6 mW); 0.31% and 0.29% at 1.25 times, scaled | signoff-14 |
| Sustained rate, intra residual | at least 1.5 bins a cycle | 1.671 bins a cycle, on the RTL and on the routed netlist, as in release 1.2 | signoff-14 |
| Slice-start initialization | under 240 cycles | 88 cycles | signoff-14 |
| Pair start to first bin | at most 6 cycles | 6 cycles, by the rule of the interface specification | signoff-14 |
| Full BIST run, all 13 macros | under 20,000 cycles | 5,137 cycles from start to acknowledge on the routed netlist, also with the routed delays at slow and fast; 5,354 in the bench on the RTL | gates-15 |
| Scan chains | 16, lengths within 2% | 16 chains of 482 and 483 flops (0.21% apart), 112 lockup latches, one at every change of clock tree; shift through every chain passes on the routed netlist, and with the routed delays at slow and at fast | gates-15 |
| Outline and pins | 1.5:1 at 53% utilization; release 1.1's pins | die 2,602.56 x 1,735.02 um, core 2,535.36 x 1,689.66 um; the 245 signal pins at release 1.1's places, layers and sizes | signoff-14; r13-8 |
| Cell count | planned 31,000 (estimate) | 79,927 at synthesis, as release 1.2; 107,087 placed (105,999); cell area 1,436,274 um2 (1,444,170) | signoff-14 |
| Equivalence of the netlist with the RTL | proved | equiv and rtl pass at sign-off; the project's three-step equivalence of the placed netlist passes | signoff-14; eqcheck-17 |
| DRC and LVS | no marker, no waiver | DRC clean with the kit's main rules, LVS passes, router clean (the macros are black boxes, as the kit gives them) | signoff-14 |
| Clock trees | skew and insertion per tree reported | at slow, `clk` 2.25 to 2.64 ns of insertion and 0.40 ns of skew over its seven trees (0.11 to 0.36 ns within each), `ring_clk` 1.18 to 1.21 ns and 0.03 ns, `tck` 2.42 to 2.44 ns and 0.02 ns | final_clock_tree.rpt of r13-8, printed in the release run |
| Bench coverage of the RTL | 90% of lines and of branches | 99.57% of lines, 98.82% of branches, five `mbist` points excluded with reasons | signoff-14 |
| Mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | 29 of 30 (one drawn mutant proved equivalent and replaced) and 16 of 20 in control logic; the five survivors (14, 90, 91, 95, 104) are proved equal to the design from reset (proof-mutants-1) | signoff-14 |

The release run is `make signoff` on a clean clone of 089871f with an empty build folder: the flow took 14 minutes
and wrote r13-8's final.def byte for byte (sha256 5c28de933418), the sign-off took 31 minutes and gave SIGNOFF OPEN
for release 1.3 with 28 checks passed and the goals check open on setup_slack_ns, and the project's checks passed in
9 minutes (gates-15, power-16, eqcheck-17, gates-15-slow, gates-15-fast); 55 minutes in all (runs/signoff-14.rst).

## Closed in this pass and open

Release 1.3 closes, with the run that shows it:

- The flow's extraction now agrees with sign-off's. The layout tool's own extractor, spread by 1.11 in R and C, read
  release 1.2's loop 56 to 121 ps late: 78 ps from the extractor itself, 10 ps from spreading R, -24 ps from 1.11
  in place of 1.12 (extraction-1). The ECO's rounds and the final report now time OpenROAD's extraction, spread as
  sign-off's, and release 1.3's final report and sign-off both read +0.080 ns (r13-8, signoff-14).
- The hand-off's SPEF is sign-off's own extraction, and the hand-off holds each mode's SDC, read back at each corner,
  to the sign-off report within 5 ps: on rel12-6 within 3.8 ps (handoff-9), on r13-8 in handoff-10.
- The element loop's cause is written down (runs/loop-1.rst): 33 to 53 cells a path between registers 0.4 to 1.2 mm
  apart, with 1.1 ns of each path in its wires. Release 1.3 took setup at slow from +0.020 to +0.080 ns and the
  endpoints under +0.150 ns from 73 to 15 (runs/rel13.rst).
- Proofs of release 1.2's RTL: each gated unit equals its release 1.1 form with the gate as a load enable
  (proof-gates-2), and the five mutant survivors equal the design from reset (proof-mutants-1).
- The plan's clocking, power and loop sections follow the leaf gates and release 1.3, and its design review found
  nine cases (DR-30 to DR-38 in doc/design_review.rst), of which the plan's text changed for seven.

Open, each written down where it belongs:

- Release 1.3 misses its goal of +0.150 ns at slow by 0.07 ns (signoff/pending). Nine tries are in runs/rel13.rst;
  the limit is leg A of the loop, from the context states through the bin decision to the registers that the bins
  select, which runs 45 to 57 cells over up to 1.4 mm. A shorter leg A needs fewer levels after the decision or a
  decode core whose lookahead registers and working set stand nearer the engine.
- The release 1.3 flow is not robust to the pins: with the pins that the floorplan places from the netlist, the
  same netlist and flow read -0.193 ns at slow at sign-off's slack check (r13-pins, `make slack-1.3-pins`), where
  the pin list gives +0.080 ns; signoff/pending lists it as slack_1_3_pins.
- On the same final.def, shift and capture setup at slow read +14.841 ns on an earlier machine and +13.486 ns here;
  only the figures of the earlier run were kept, and no choice of reference pin explains 1.355 ns
  (runs/shift-slack-1.rst).
- No bench case applies `rst_n` in the middle of a BIST run; the unit bench of `make mbist-reset` does, on the RTL
  (bist-reset-1, DR-38). Hold at fast with less than the nominal resistance is not timed, since sign-off keeps the
  resistance nominal at every corner (DR-33).
- The proofs are bounded in what they model. The gate proofs hold with `test_enable` at 0, take each gate as a load
  enable (the gate cell's latch timing and glitches are left to sign-off) and leave the SRAM contents free; the run
  with `test_enable` at 1 was not repeated (proof-gates-2). The mutant proofs' base case compares outputs and
  register pairs from the second cycle, not the internal signals of the reset cycle, and the patched RTL was not
  simulated against the sign-off's mutated netlist (proof-mutants-1).
- The hand-off of the frozen releases (`make handoff`, `make fix-handoff`) holds its read-back to a sign-off report
  only when `HANDOFF_SIGNOFF` names one; without it the log says that the figures were not compared, and it was
  not run in this pass. Releases 1.2 and 1.3 pass theirs (handoff-9, handoff-10).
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

It runs `signoff run signoff/cabac_dec.toml --only lock,design,bench,coverage,mutants`, the flow through global
placement with its constraint and floorplan checks, the gate-level scan shift, four-state reset and BIST runs on the
placed netlist, the equivalence check of that netlist against the RTL, `signoff run --early` on the placed design,
the neighbor record check, `make bad-inputs`, in which the SRAM load check, the picture script and the power
breakdown must each fail on a bad input that a script in tests/cases writes, `make fix-bench`, every bench run on
the patched copy of release 1.1, `make bench-1.2`, every bench run on release 1.2's copy, `make proof-gates` and
`make proof-mutants`, the proofs of release 1.2's clock gates and mutant survivors (proofs/), and `make
mbist-reset`, the unit bench of resets in the middle of a BIST run (tests/units/mbist_reset). Release 1.3's RTL is
release 1.2's, so its bench is the same. A check listed in signoff/pending is reported as open and does not stop CI.

`make ci` passed through `.ci/run` on a fresh clone of 5b26c0a with an empty HOME in 21 minutes, with the proofs
and the BIST reset bench (run ci-18), as on ccf9c15 (ci-17); before them it took 12 minutes on bbaf173 (ci-16).

`make signoff` builds release 1.3 from a clean checkout to GDS (release_1_3/release_1_3.mk), runs the whole
sign-off with its own configuration, signoff/cabac_dec_release_1_3.toml, and `--record`, then the project's own
checks on the routed netlist: scan shift, four-state reset, the BIST run, the idle ratio and the power of both
workloads (`make power-1.3`), the SRAM read-data loads (`make sram-load`), the insertion and skew of every clock
tree, the neighbor record check, the equivalence of the placed netlist with the RTL (`make equivalence-1.3`), and
the scan shift and BIST run with the routed delays at slow and at fast (`make gate-delays-1.3`). Every check runs
even when one before it fails. `make handoff-1.3` writes release 1.3's views for chip integration, reads each one
back and holds the read-back timing to the sign-off report (doc/integration.rst). `make gds-1.3-pins` and `make
slack-1.3-pins` build and time a second layout with the pins that the floorplan places.

Releases 1.0, 1.1 and 1.2 keep their targets. `make signoff-1.0` rebuilds final-7 from synthesis to GDS and signs it
off with signoff/cabac_dec.toml, `make signoff-1.1` makes the ECO on it (eco/slice_mbs) and signs that off with
signoff/cabac_dec_slice_mbs.toml, and `make signoff-1.2` builds and signs off rel12-6. Run one whole sign-off at a
time, since two at once exceed the machine's memory. `make handoff` and `make fix-handoff` write the views of those layouts, and `make gate-delays` and
`make fix-gate-delays` run their delay simulations. The frozen RTL, flow and settings still rebuild final-7 and
eco-mbs-4 byte for byte after every change that releases 1.2 and 1.3 made to a shared script, and release 1.2's
flow still rebuilds rel12-6 (runs rebuild-12 to rebuild-15).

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
