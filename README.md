# Nampula-CABAC

Nampula-CABAC is the CABAC entropy decoder of an H.264 High-profile broadcast decoder for interlaced pictures up to
4096 pixels wide. It decodes two bins per cycle at 133 MHz, derives neighbor contexts for frame, field and MBAFF
pictures, and emits the macroblock-layer syntax as 64-bit records. It is a flat block, `cabac_dec`, in IHP SG13G2
with 13 SRAM macros, full scan, and a memory BIST run through an IEEE 1149.1 TAP.

![Placed layout](doc/layout.png)

The design is **not signed off**. The first landing is the trial netlist: specification, reference model, full RTL,
testbench, constraints and the flow through placement. The figures below say which run made them.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock | 133 MHz (7.518 ns) at slow with OCV | see runs/runs.csv | placement only |
| Sustained rate, intra residual | at least 1.5 bins a cycle | not yet measured | bench `workload` |
| Slice-start initialization | under 240 cycles | not yet measured | bench `workload` |
| Pair start to first bin | at most 6 cycles | assertion in `bin_seq` | every bench run |
| Full BIST run, all macros | under 20,000 cycles | 5,133 cycles (derived, and seen in the unit simulation of `mbist`) | unit simulation |
| Idle standard-cell power | at most 15% of full load | not yet measured | |
| Static IR drop | 1.6% at the heavier workload's power | not yet measured | |
| Scan chains | 16, lengths within 2% | not yet stitched on a routed design | |
| Outline | 1.5:1 at 53% utilization | core 2,069.8 x 1,379.7 um planned | floorplan |

## Open items

Every miss of the sign-off stands in signoff/pending with its figure. Timing has been judged at placement only, and
no routed database exists yet.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/cabac_dec.toml --only lock,design,bench`, the flow through global placement with its
checks, the equivalence check of that netlist against the RTL, `signoff run --early` on the placed design, and the
project's floorplan and neighbor-record checks.

Other targets: `make synth`, `make floorplan`, `make place`, `make picture`, `make cases` (regenerates tests/cases
from the model), `make model-check` (the model against streams from x264, outside CI).

Tools needed: the `signoff` command (the project's sign-off), Verilator, OpenROAD, Yosys, KLayout, Python 3 with
numpy, and the synthesis, layout, simulation and equivalence tools named in tools/README.rst.

## Documents

- doc/plan.rst: the specification, with its floorplan, clocking and budgets.
- doc/interface.rst: ports, registers, records and the outcome of every conflict.
- doc/design_review.rst: faults found in the plan and the tests that cover them.
- runs/: the table of runs and a record of each run that decided something.
