# Synthesis, place and route, simulation and equivalence tools of this checkout, with their options.

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis: script OUT_DIR TOP SDC FILE_LIST THREADS
SYNTH_CMD = $(SYNTH) --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3) $(4) $(THREADS)

# layout stages are OpenROAD Tcl, run to the end and then left
PNR_CMD = $(PNR) -exit

# equivalence: reference from the RTL without the scan outputs, then the job file
EQUIV_REF_CMD = $(SYNTH) ref --top $(1) --lib $(2) --remove-port 'scan_out' --findings $(3).findings -o $(3) $(4)
EQUIV_CMD = cd $(1) && $(EQUIV) --config job.yaml
EQUIV_JOB = tools/eqcheck_job.yaml

# the equivalence check in three steps: TOP PLACED_NETLIST FILE_LIST SYNTH_DIR OUT_DIR
EQUIV_SCRIPT := tools/eqcheck.sh

# simulation of the testbench
SIM_CMD = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# layout steps after placement: options of the place and route tool beyond OpenROAD's, read by flow/setup.tcl
# The tree builder spends skew on timing unless bounded; 0.15 ns is 2% of the clk period. It keeps the clock muxes single.
export CTS_TOOL_ARGS := -max_skew 0.15 -no_gate_clones
export REPAIR_TOOL_ARGS :=
export GRT_TOOL_ARGS :=
export DRT_TOOL_ARGS :=

# Tcl sourced by the placement, clock tree and global route steps after the database is read; empty for releases
# 1.0 and 1.1, whose layouts are frozen, and set by release 1.2
export LAYOUT_HOOK :=
RELEASE_1_2_LAYOUT_HOOK := tools/layout_effort.tcl

# after the ECO's routing: nets of the router's remaining markers are routed again ahead of the others
export ECO_ROUTE_HOOK := tools/route_markers.tcl

# the ECO's margin round (release 1.3): setup repair changes few cells at a time and places none again
export MARGIN_TOOL_ARGS := -few_cells -skip_placing_again
