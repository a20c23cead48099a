include tools/tools.mk

THREADS ?= 4
TOP := cabac_dec
BUILD := build/flow
RESULTS := $(BUILD)/results
STAMPS := $(BUILD)/stamps
MODES := func shift capture bist

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/scan.tcl
SDC_FILES := $(foreach mode,$(MODES),constraints/$(mode).sdc)

export RESULTS THREADS

.PHONY: ci bench-check nbr-check all synth floorplan place early check-floorplan ci-flow eqcheck picture sim cases model-check clean

all: place

# A stage runs again only when the content of its inputs or its command changes. Its stamp holds the hash.
define stage
@mkdir -p $(STAMPS) $(RESULTS); \
hash=$$({ cat $(2); echo '$(3)'; } | sha256sum | cut -c1-64); \
if [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
    echo "$(1): inputs unchanged"; \
else \
    rm -f $(STAMPS)/$(1); \
    echo "$(1): running, log in $(4)"; \
    ( $(3) ) > $(4) 2>&1 || { tail -30 $(4); exit 1; }; \
    echo $$hash > $(STAMPS)/$(1); \
fi
endef

# SYNTHESIS
$(BUILD)/synth/files.txt: design.json
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $@

synth: $(BUILD)/synth/files.txt
	$(call stage,synth,$(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk,\
	    $(call SYNTH_CMD,$(BUILD)/synth,$(TOP),constraints/func.sdc,$(BUILD)/synth/files.txt),$(BUILD)/synth/synth.log)

# LAYOUT
floorplan: synth
	$(call stage,floorplan,$(BUILD)/synth/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/grid.tcl constraints/func.sdc,\
	    NETLIST=$(BUILD)/synth/synth.v $(PNR_CMD) flow/floorplan.tcl,$(RESULTS)/floorplan.log)

place: floorplan
	$(call stage,place,$(RESULTS)/floorplan.odb $(FLOW_COMMON) flow/place.tcl constraints/func.sdc,\
	    $(PNR_CMD) flow/place.tcl,$(RESULTS)/place.log)

picture: place
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/place.def IMAGE=$(CURDIR)/doc/layout.png openroad -no_init -exit flow/picture.tcl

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

eqcheck: place
	tools/eqcheck.sh $(TOP) $(RESULTS)/place.v $(BUILD)/synth/files.txt $(BUILD)/eqcheck

# CI
# The sign-off's function checks, the flow through global placement with its checks, the equivalence of that netlist
# with the RTL, the early sign-off on the placed design and the neighbor record check.
ci: bench-check ci-flow eqcheck early nbr-check

bench-check:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out build/signoff/ci-function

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
