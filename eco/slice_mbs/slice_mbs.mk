FIX := slice_mbs
FIX_DIR := eco/$(FIX)
FIX_BUILD := build/$(FIX)
FIX_SRC := $(FIX_BUILD)/src
FIX_RESULTS := $(FIX_BUILD)/results
FIX_STAMPS := $(FIX_BUILD)/stamps
FIX_CONFIG := signoff/$(TOP)_$(FIX).toml
FIX_PATCHES := $(FIX_DIR)/slice_mbs.patch $(FIX_DIR)/bench.patch
FIX_RTL = $(addprefix $(FIX_SRC)/,$(RTL_FILES))

.PHONY: fix-source fix-bench fix-synth fix-patch fix-layout fix-gds fix-signoff fix-handoff fix-gate-delays

# COPY
# The release's RTL and flow stay as they are, so that make still rebuilds release 1.0, and the patches apply to a
# copy. The design file of the copy names the patched RTL and bench, and the cases stay where they are.
define FIX_DESIGN
import json
import sys

folder, root = sys.argv[1:]
design = json.load(open("design.json"))
design["files"] = [f"{root}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{root}/{name}" for name in design["bench"]["files"]]
json.dump(design, open(f"{folder}/design.json", "w"), indent=2)
endef
export FIX_DESIGN

# The copy is written beside the last one and replaces it only if it differs, so that a run that reads the last one
# is not disturbed.
fix-source:
	@rm -rf $(FIX_SRC).new && mkdir -p $(FIX_SRC).new && cp -r rtl tb $(FIX_SRC).new/
	@for patch in $(FIX_PATCHES); do \
	    patch -d $(FIX_SRC).new -p1 --no-backup-if-mismatch --quiet < $$patch || { echo "fix-source: $$patch does not apply"; exit 1; }; \
	done
	@python3 -c "$$FIX_DESIGN" $(FIX_SRC).new $(FIX_SRC)
	@if diff -r -q $(FIX_SRC).new $(FIX_SRC) > /dev/null 2>&1; then \
	    rm -rf $(FIX_SRC).new; echo "fix-source: $(FIX_SRC) unchanged"; \
	else \
	    rm -rf $(FIX_SRC) && mv $(FIX_SRC).new $(FIX_SRC); echo "fix-source: $(words $(FIX_PATCHES)) patches applied in $(FIX_SRC)"; \
	fi

# Every bench run on the patched copy, the new cases included.
fix-bench: fix-source
	signoff run $(FIX_CONFIG) --only design,bench --out build/signoff/$(FIX)-bench

# SYNTHESIS
fix-synth: fix-source
	@mkdir -p $(FIX_BUILD)/synth
	@printf '%s\n' $(FIX_RTL) > $(FIX_BUILD)/synth/files.txt
	$(call stage,fix-synth,$(FIX_RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk,\
	    $(call SYNTH_CMD,$(FIX_BUILD)/synth,$(TOP),constraints/func.sdc,$(FIX_BUILD)/synth/files.txt),\
	    $(FIX_BUILD)/synth/synth.log,$(FIX_STAMPS))

# PATCH
# The changed registers' fan-in cones of the new netlist, with the cells of the release layout that only fed them.
# Its size is printed before any layout step.
fix-patch: fix-synth gds
	$(call stage,fix-patch,$(FIX_BUILD)/synth/synth.v $(RESULTS)/final.v $(FIX_DIR)/registers.txt scripts/eco_cone.py scripts/netlist.py,\
	    python3 scripts/eco_cone.py --synth $(FIX_BUILD)/synth/synth.v --layout $(RESULTS)/final.v \
	        --registers $(FIX_DIR)/registers.txt --prefix eco_$(FIX) --out $(FIX_BUILD)/patch.tsv,\
	    $(FIX_BUILD)/patch.log,$(FIX_STAMPS))
	@cat $(FIX_BUILD)/patch.log

# LAYOUT
# The patch goes into a copy of the release's routed database, which stays untouched.
fix-layout: fix-patch
	$(call stage,fix-layout,$(FIX_BUILD)/patch.tsv $(RESULTS)/final.odb $(RESULTS)/final_slow.spef $(FLOW_COMMON) flow/functional_eco.tcl flow/clock_report.tcl scripts/scale_spef.py $(SDC_FILES) tools/tools.mk,\
	    mkdir -p $(FIX_RESULTS) && START_DB=$(RESULTS)/final.odb START_SPEF=$(RESULTS)/final_slow.spef PATCH=$(FIX_BUILD)/patch.tsv RESULTS=$(FIX_RESULTS) \
	        THREADS=$(ROUTE_THREADS) $(PNR_CMD) flow/functional_eco.tcl,\
	    $(FIX_BUILD)/layout.log,$(FIX_STAMPS))
	@grep '^functional eco:' $(FIX_BUILD)/layout.log

fix-gds: fix-layout
	$(call stage,fix-gds,$(FIX_RESULTS)/final.def $(FIX_RESULTS)/final_views.txt scripts/merge_gds.py,\
	    $(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(FIX_RESULTS)/final.def --out $(FIX_RESULTS)/final.gds @$(FIX_RESULTS)/final_views.txt,\
	    $(FIX_BUILD)/gds.log,$(FIX_STAMPS))

# SIGN-OFF
# The same sign-off and project checks as the release, on the ECO's layout.
fix-signoff: fix-gds
	@status=0; \
	signoff run $(FIX_CONFIG) --record --out build/signoff/$(FIX) || status=1; \
	$(MAKE) --no-print-directory gate-checks GATE_NETLIST=$(FIX_RESULTS)/final.v GATE_BUILD=$(FIX_BUILD)/gate || status=1; \
	$(MAKE) --no-print-directory power NETLIST=$(FIX_RESULTS)/final.v SPEF=$(FIX_RESULTS)/final.spef POWER_BUILD=$(FIX_BUILD)/power || status=1; \
	$(MAKE) --no-print-directory sram-load RESULTS=$(FIX_RESULTS) || status=1; \
	cat $(FIX_RESULTS)/final_clock_tree.rpt || status=1; \
	exit $$status

# HAND-OFF
# The release's hand-off recipe on the ECO's layout, into a folder of its own.
fix-handoff: fix-gds
	$(MAKE) --no-print-directory -o gds handoff RESULTS=$(FIX_RESULTS) HANDOFF=$(FIX_BUILD)/handoff STAMPS=$(FIX_STAMPS) \
	    HANDOFF_LOG=$(FIX_BUILD)/handoff.log

# Scan shift and BIST with the routed delays of the ECO's layout, at slow and fast.
fix-gate-delays: fix-gds
	$(MAKE) --no-print-directory gate-delays RESULTS=$(FIX_RESULTS) DELAY_BUILD=$(FIX_BUILD)/delays
