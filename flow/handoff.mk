# HAND-OFF
# Views for chip integration, written from the final database into $(HANDOFF) and read back in fresh sessions.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LOG ?= $(RESULTS)/handoff.log
HANDOFF_CORNERS := slow typical fast
HANDOFF_ENV = HANDOFF_DB=$(RESULTS)/final.odb HANDOFF_DIR=$(HANDOFF)
HANDOFF_INPUTS = $(RESULTS)/final.odb $(RESULTS)/final.gds $(SDC_FILES) flow/settings.tcl flow/handoff_corners.tcl \
    flow/handoff.tcl flow/handoff_sdc.tcl flow/timing_model.tcl flow/handoff_check.tcl flow/handoff.mk \
    scripts/scale_spef.py scripts/chain_report.py scripts/netlist.py tools/tools.mk
HANDOFF_MODELS = $(foreach mode,$(MODES),$(addprefix liberty_$(mode)_,$(HANDOFF_CORNERS)))
HANDOFF_PIN_VIEWS = netlist $(HANDOFF_MODELS)
SCALE_SPEF = python3 scripts/scale_spef.py --nominal $(HANDOFF)/$(TOP)_typical.spef
CHECK_VIEW = $(HANDOFF_ENV) openroad -no_init -exit flow/handoff_check.tcl
CHECK_MODEL = $(HANDOFF_ENV) sta -no_init -exit flow/handoff_check.tcl
# The constraints are read back on the netlist with both SPEFs by the layout tool, which reads them in seconds where
# openroad took 93 s and sta 77 s for the two files.
CHECK_SDC = $(HANDOFF_ENV) $(PNR_CMD) flow/handoff_check.tcl
CHECK_GDS = $(KLAYOUT_PYTHON) -c "$$HANDOFF_GDS_CHECK" $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef

# The layout must hold one top cell, named as the abstract's macro and exactly as large.
define HANDOFF_GDS_CHECK
import re
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
macro, width, height = re.search(r"MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", open(sys.argv[2]).read(), re.S).groups()
tops = [cell.name for cell in layout.top_cells()]
box = layout.top_cell().dbbox()
print(f"gds: top cells {' '.join(tops)}, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells")
if tops != [macro] or abs(box.width() - float(width)) > 0.001 or abs(box.height() - float(height)) > 0.001:
    print(f"gds: FAIL, the abstract holds {macro} of {width} x {height} um")
    sys.exit(1)
endef
export HANDOFF_GDS_CHECK

.PHONY: handoff

# The layout tool cannot scale an extraction, so the nominal SPEF is the typical corner and is scaled to max RC (slow)
# and min RC (fast) by the 11% that the flow's layer values take for the corners. The timing models read the scaled
# files, and the constraints are resolved on the layout before each mode's models read them.
handoff: gds
	$(call stage,handoff,$(HANDOFF_INPUTS),\
	    rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) && cp $(RESULTS)/final.gds $(HANDOFF)/$(TOP).gds \
	    && $(HANDOFF_ENV) $(PNR_CMD) flow/handoff.tcl \
	    && $(SCALE_SPEF) --factor 1.11 --out $(HANDOFF)/$(TOP)_slow.spef \
	    && $(SCALE_SPEF) --factor 0.89 --out $(HANDOFF)/$(TOP)_fast.spef \
	    && for mode in $(MODES); do \
	        MODE=$$mode $(HANDOFF_ENV) $(PNR_CMD) flow/handoff_sdc.tcl || exit 1; \
	    done \
	    && for mode in $(MODES); do \
	        for corner in $(HANDOFF_CORNERS); do \
	            MODE=$$mode CORNER=$$corner $(HANDOFF_ENV) $(PNR_CMD) flow/timing_model.tcl || exit 1; \
	        done; \
	    done \
	    && python3 scripts/chain_report.py --netlist $(HANDOFF)/$(TOP).v --out $(HANDOFF)/scan_chains.txt \
	    && $(CHECK_GDS) && VIEW=lef $(CHECK_VIEW) && VIEW=netlist $(CHECK_VIEW) \
	    && for view in $(HANDOFF_MODELS); do \
	        VIEW=$$view $(CHECK_MODEL) || exit 1; \
	    done \
	    && for mode in $(MODES); do \
	        VIEW=sdc_$$mode $(CHECK_SDC) || exit 1; \
	    done \
	    && for view in $(HANDOFF_PIN_VIEWS); do \
	        cmp $(HANDOFF)/work/pins_lef.txt $(HANDOFF)/work/pins_$$view.txt || exit 1; \
	    done,\
	    $(HANDOFF_LOG))
	@grep -h '^chain_report:\|^gds:\|^lef:\|^netlist:\|^liberty [a-z]* [a-z]*:\|^sdc [a-z]*:\|signal pins$$' $(HANDOFF_LOG)
