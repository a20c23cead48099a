.DEFAULT_GOAL := all

include tools/tools.mk
include scripts/gate_checks.mk
include scripts/power.mk
include flow/handoff.mk

# The router's result depends on its thread count, so every layout stage runs with a fixed one. Detailed routing
# and the ECO after it take most of the run and get more.
THREADS := 6
ROUTE_THREADS := 8
TOP := cabac_dec
BUILD := build/flow
RESULTS := $(BUILD)/results
STAMPS := $(BUILD)/stamps
MODES := func shift capture bist

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/scan.tcl
SDC_FILES := $(foreach mode,$(MODES),constraints/$(mode).sdc)

KLAYOUT_PYTHON ?= $(PYTHON_EXE)

export RESULTS THREADS

# A later release keeps the pins of the released layout from a list (release_1_2/pins.txt); empty, the floorplan
# places them.
export PIN_LIST :=
# Release 1.2 buffers the long last nets of flops that still miss setup after the ECO's rounds.
ECO_LATE_NETS :=
# Release 1.3 weights the placer's late nets more (flow/place.tcl), times the ECO's rounds and the final report on
# OpenROAD's extraction (flow/extraction.tcl), and ends the rounds with a repair aimed at a setup margin.
PLACE_LOOP_WEIGHTS :=
EXTRACTION :=
ECO_SETUP_MARGIN :=

.PHONY: bad-inputs ci ci-gate ci-equivalence bench-check nbr-check all synth floorplan place cts grt route eco final gds signoff signoff-1.0 signoff-1.1 report early check-floorplan ci-flow equivalence picture sim cases model-check clean

all: place

# A stage runs again only when the content of its inputs or its command changes. Its stamp holds the hash.
# A fifth argument names another stamp folder.
define stage
@mkdir -p $(or $(5),$(STAMPS)) $(RESULTS); \
hash=$$({ cat $(2); echo '$(3)'; } | sha256sum | cut -c1-64); \
if [ "$$hash" = "$$(cat $(or $(5),$(STAMPS))/$(1) 2>/dev/null)" ]; then \
    echo "$(1): inputs unchanged"; \
else \
    rm -f $(or $(5),$(STAMPS))/$(1); \
    echo "$(1): running, log in $(4)"; \
    ( $(3) ) > $(4) 2>&1 || { tail -30 $(4); exit 1; }; \
    echo $$hash > $(or $(5),$(STAMPS))/$(1); \
fi
endef

# SYNTHESIS
# Synthesis reads a copy of the RTL taken at its start, which the equivalence check reads too, so that an edit
# during a run never mixes two versions.
SYNTH_RTL := $(BUILD)/synth/rtl
SNAPSHOT_RTL = rm -rf $(SYNTH_RTL) && mkdir -p $(SYNTH_RTL) && cp $(RTL_FILES) $(SYNTH_RTL)/ \
    && printf '%s\n' $(addprefix $(SYNTH_RTL)/,$(notdir $(RTL_FILES))) > $(BUILD)/synth/files.txt

synth:
	@mkdir -p $(BUILD)/synth
	$(call stage,synth,$(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk,\
	    $(SNAPSHOT_RTL) && $(call SYNTH_CMD,$(BUILD)/synth,$(TOP),constraints/func.sdc,$(BUILD)/synth/files.txt),$(BUILD)/synth/synth.log)

# LAYOUT
floorplan: synth
	$(call stage,floorplan,$(BUILD)/synth/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/grid.tcl constraints/func.sdc $(PIN_LIST),\
	    NETLIST=$(BUILD)/synth/synth.v $(PNR_CMD) flow/floorplan.tcl,$(RESULTS)/floorplan.log)

place: floorplan
	$(call stage,place,$(RESULTS)/floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/scan_enable.tcl constraints/func.sdc $(LAYOUT_HOOK),\
	    PLACE_LOOP_WEIGHTS=$(PLACE_LOOP_WEIGHTS) $(PNR_CMD) flow/place.tcl,$(RESULTS)/place.log)

cts: place
	$(call stage,cts,$(RESULTS)/place.odb $(FLOW_COMMON) flow/cts.tcl flow/clock_report.tcl flow/test_hold.tcl constraints/func.sdc constraints/shift.sdc tools/tools.mk $(LAYOUT_HOOK),\
	    THREADS=$(THREADS) $(PNR_CMD) flow/cts.tcl && THREADS=$(THREADS) STAGE=cts $(PNR_CMD) flow/test_hold.tcl,$(RESULTS)/cts.log)

grt: cts
	$(call stage,grt,$(RESULTS)/cts.odb $(FLOW_COMMON) flow/global_route.tcl constraints/func.sdc tools/tools.mk $(LAYOUT_HOOK),\
	    THREADS=$(THREADS) $(PNR_CMD) flow/global_route.tcl,$(RESULTS)/grt.log)

route: grt
	$(call stage,route,$(RESULTS)/grt.odb $(FLOW_COMMON) flow/detail_route.tcl constraints/func.sdc tools/tools.mk,\
	    THREADS=$(ROUTE_THREADS) $(PNR_CMD) flow/detail_route.tcl,$(RESULTS)/route.log)

eco: route
	$(call stage,eco,$(RESULTS)/route.odb $(FLOW_COMMON) flow/eco.tcl flow/clock_report.tcl flow/extraction.tcl flow/extract.tcl scripts/scale_spef.py $(SDC_FILES) tools/tools.mk tools/route_markers.tcl,\
	    ECO_LATE_NETS=$(ECO_LATE_NETS) EXTRACTION=$(EXTRACTION) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) THREADS=$(ROUTE_THREADS) $(PNR_CMD) flow/eco.tcl,$(RESULTS)/eco.log)

final: eco
	$(call stage,final,$(RESULTS)/eco.odb $(FLOW_COMMON) flow/final.tcl flow/clock_report.tcl flow/extraction.tcl flow/extract.tcl scripts/scale_spef.py constraints/func.sdc tools/tools.mk,\
	    EXTRACTION=$(EXTRACTION) THREADS=$(THREADS) $(PNR_CMD) flow/final.tcl,$(RESULTS)/final.log)

gds: final
	$(call stage,gds,$(RESULTS)/final.def $(RESULTS)/final_views.txt scripts/merge_gds.py,\
	    $(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(RESULTS)/final.def --out $(RESULTS)/final.gds @$(RESULTS)/final_views.txt,$(RESULTS)/gds.log)

# SIGN-OFF
# make signoff builds release 1.5 from its RTL and signs it off (release_1_5/release_1_5.mk). Releases 1.0 to 1.4
# keep their own targets, one whole sign-off at a time.
signoff: signoff-1.5

# Release 1.0: the sign-off command, which records its figures in runs/signoff.csv, then the project's own checks on
# the final netlist: scan shift, four-state reset, BIST, idle ratio and workload power, the SRAM read-data loads, and
# the insertion and skew of every clock tree; every one runs, and any miss fails.
signoff-1.0: gds
	@status=0; \
	signoff run signoff/$(TOP).toml --record --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory gate-checks GATE_NETLIST=$(RESULTS)/final.v || status=1; \
	$(MAKE) --no-print-directory power NETLIST=$(RESULTS)/final.v SPEF=$(RESULTS)/final.spef || status=1; \
	$(MAKE) --no-print-directory sram-load || status=1; \
	cat $(RESULTS)/final_clock_tree.rpt || status=1; \
	python3 model/check_nbr_record.py || status=1; \
	exit $$status

# Release 1.1: the ECO on release 1.0's layout, with the same checks.
signoff-1.1: fix-signoff

# Timing of one stage in every mode: make report STAGE=cts
STAGE ?= place
report:
	@for mode in $(MODES); do \
	    MODE=$$mode STAGE=$(STAGE) THREADS=$(THREADS) $(PNR_CMD) flow/report.tcl > $(RESULTS)/report_$(STAGE)_$$mode.log 2>&1 \
	        || { tail -30 $(RESULTS)/report_$(STAGE)_$$mode.log; exit 1; }; \
	    echo "$$mode: $$(grep -m1 '^wns' $(RESULTS)/report_$(STAGE)_$$mode.log), $$(grep -m1 '^worst slack min' $(RESULTS)/report_$(STAGE)_$$mode.log)"; \
	done

# The picture shows the last stage that has a DEF. Below about 700 pixels the viewer leaves out the standard cells,
# so it is drawn at 1280 and scaled down to a small palette image.
PICTURE_DEF = $(firstword $(wildcard $(RESULTS)/final.def $(RESULTS)/route.def $(RESULTS)/grt.def $(RESULTS)/cts.def) $(RESULTS)/place.def)
picture:
	QT_QPA_PLATFORM=offscreen DEF=$(PICTURE_DEF) IMAGE=$(CURDIR)/$(RESULTS)/layout_full.png openroad -no_init -exit flow/picture.tcl
	magick $(RESULTS)/layout_full.png -resize 720x -colors 32 doc/layout.png

# CHECKS
early: place
	signoff run signoff/$(TOP).toml --early $(RESULTS)/place.def

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(RESULTS)/place.def --settings flow/settings.tcl \
	    --limits signoff/$(TOP).limits.toml --pending signoff/pending

ci-flow: place
	@for mode in $(MODES); do \
	    MODE=$$mode $(PNR_CMD) flow/check.tcl > $(RESULTS)/check_$$mode.log 2>&1 \
	        || { tail -30 $(RESULTS)/check_$$mode.log; exit 1; }; \
	    grep '^check:' $(RESULTS)/check_$$mode.log; \
	done
	$(MAKE) --no-print-directory check-floorplan

equivalence: place
	$(EQUIV_SCRIPT) $(TOP) $(RESULTS)/place.v $(BUILD)/synth/files.txt $(BUILD)/synth $(BUILD)/equivalence

# CI
# On the delivered release (release 1.5): the sign-off's function checks with coverage and mutants, the flow through
# global placement with its checks, the gate-level scan, reset and BIST runs on the placed netlist, the equivalence
# of that netlist with the RTL and the early sign-off on the placed design. Then the neighbor record check, the
# checks seen to fail on bad inputs, the bench on the patched copies of releases 1.1, 1.2 and 1.4, the proofs of
# release 1.2's clock gates and mutant survivors, and the BIST reset bench.
# A check listed in signoff/pending runs and is reported as open instead of stopping CI; a listed check that passes
# fails, so that the list stays true.
OPEN_ITEM := python3 scripts/open_item.py

ci: ci-1.5 nbr-check bad-inputs fix-bench bench-1.2 bench-1.4 proof-gates proof-mutants mbist-reset

ci-gate: ci-flow
	$(OPEN_ITEM) gate_scan -- $(MAKE) --no-print-directory gate-scan
	$(OPEN_ITEM) gate_reset -- $(MAKE) --no-print-directory gate-reset
	$(OPEN_ITEM) gate_bist -- $(MAKE) --no-print-directory gate-bist

ci-equivalence: ci-flow
	$(OPEN_ITEM) equivalence -- $(MAKE) --no-print-directory equivalence

# CHECKS SEEN TO FAIL
# The project's load, picture and power breakdown checks each run on a bad input that a script in tests/cases
# writes, and this target passes only if each fails there with its own message.
BAD_INPUTS := $(BUILD)/bad_inputs

bad-inputs:
	@mkdir -p $(BAD_INPUTS)
	python3 tests/cases/sram_load/make_overload.py --out $(BAD_INPUTS)
	python3 tests/cases/unit_picture/make_unknown_master.py --out $(BAD_INPUTS)/unknown_master.def
	python3 tests/cases/power_breakdown/make_missing_net.py --out $(BAD_INPUTS)/missing_net
	@if python3 scripts/sram_load.py --netlist $(BAD_INPUTS)/overload.v --spef $(BAD_INPUTS)/overload.spef \
	    --liberty $(SRAM_LOAD_LIBERTY) --macros 1 > $(BAD_INPUTS)/sram_load.log 2>&1; then \
	    echo "bad-inputs: the SRAM load check passed an overloaded pin"; exit 1; fi
	@grep -q 'A_DOUT\[5\]: 65.50 fF over 64.0 fF' $(BAD_INPUTS)/sram_load.log \
	    || { echo "bad-inputs: the SRAM load check failed for another reason"; cat $(BAD_INPUTS)/sram_load.log; exit 1; }
	@if python3 scripts/unit_picture.py --def $(BAD_INPUTS)/unknown_master.def --out $(BAD_INPUTS)/unknown_master.png \
	    > $(BAD_INPUTS)/unit_picture.log 2>&1; then \
	    echo "bad-inputs: the picture script drew a cell of an unknown master"; exit 1; fi
	@grep -q 'no LEF size for 1 masters' $(BAD_INPUTS)/unit_picture.log \
	    || { echo "bad-inputs: the picture script failed for another reason"; cat $(BAD_INPUTS)/unit_picture.log; exit 1; }
	@if python3 scripts/power_breakdown.py --netlist $(BAD_INPUTS)/missing_net/netlist.v --build $(BAD_INPUTS)/missing_net \
	    --out $(BAD_INPUTS)/missing_net/breakdown.rst > $(BAD_INPUTS)/power_breakdown.log 2>&1; then \
	    echo "bad-inputs: the power breakdown passed a SAIF without a flop's Q net"; exit 1; fi
	@grep -q 'has no activity for 1 nets at flop pins, e.g. u_arith_engine.range_q\[1\]' $(BAD_INPUTS)/power_breakdown.log \
	    || { echo "bad-inputs: the power breakdown failed for another reason"; cat $(BAD_INPUTS)/power_breakdown.log; exit 1; }
	@echo "bad-inputs: the three checks fail on their bad inputs"

bench-check:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

nbr-check:
	python3 model/check_nbr_record.py

# VERIFICATION
# The testbench, case generation and model checks come with their own scripts in tb/ and model/.
sim:
	@test -x tb/run.sh || { echo "sim: tb/run.sh is not there yet"; exit 1; }
	tb/run.sh

cases:
	@test -f model/make_cases.py || { echo "cases: model/make_cases.py is not there yet"; exit 1; }
	python3 model/make_cases.py

model-check:
	@test -f model/check.py || { echo "model-check: model/check.py is not there yet"; exit 1; }
	python3 model/check.py

clean:
	rm -rf $(BUILD)

# RELEASE 1.1
# The functional ECO of release 1.1 on the release layout, in a folder of its own.
include eco/slice_mbs/slice_mbs.mk

# RELEASE 1.2
# Leaf clock gates for power, as a new layout of the release 1.1 RTL.
include release_1_2/release_1_2.mk

# RELEASE 1.3
# The element loop's setup margin and an extraction that agrees with sign-off, as a new layout of release 1.2's RTL.
include release_1_3/release_1_3.mk

# RELEASE 1.4
# Mends of release 1.2's RTL, as a new layout with release 1.3's flow.
include release_1_4/release_1_4.mk

# RELEASE 1.5
# Earlier context prefetch for I_NxN macroblocks in release 1.4's RTL, as a new layout with release 1.4's flow.
include release_1_5/release_1_5.mk

# PROOFS
# The clock-gated units of release 1.2 against their release 1.1 form, and the mutants that the bench leaves.
include proofs/clock_gates/clock_gates.mk
include proofs/mutants/mutants.mk

# UNIT BENCHES
# Resets in the middle of a BIST run, with the SRAM enable rule checked on every macro.
include tests/units/mbist_reset/mbist_reset.mk
