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

# simulation of the testbench
SIM_CMD = $(SIM) sim -f $(1) --top $(2) --seed $(3)
