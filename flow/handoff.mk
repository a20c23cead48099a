# HAND-OFF
# Views for chip integration, written from the final database into $(HANDOFF) and read back in fresh sessions.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LOG ?= $(RESULTS)/handoff.log
# Sign-off output folder whose report.json the read-back slacks are held to; left empty, they are not compared.
HANDOFF_SIGNOFF ?=
HANDOFF_JOBS ?= 2
HANDOFF_CORNERS := slow typical fast
HANDOFF_ENV = HANDOFF_DB=$(RESULTS)/final.odb HANDOFF_DIR=$(HANDOFF)
HANDOFF_INPUTS = $(RESULTS)/final.odb $(RESULTS)/final.def $(RESULTS)/final.gds $(SDC_FILES) flow/settings.tcl \
    flow/handoff_corners.tcl flow/handoff.tcl flow/extract.tcl flow/handoff_sdc.tcl flow/timing_model.tcl \
    flow/handoff_check.tcl flow/handoff.mk scripts/scale_spef.py scripts/handoff_timing.py scripts/chain_report.py \
    scripts/netlist.py tools/tools.mk $(if $(HANDOFF_SIGNOFF),$(HANDOFF_SIGNOFF)/report.json)
HANDOFF_MODELS = $(foreach mode,$(MODES),$(addprefix liberty_$(mode)_,$(HANDOFF_CORNERS)))
HANDOFF_TIMING = $(foreach mode,$(MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
HANDOFF_PIN_VIEWS = netlist $(HANDOFF_MODELS)
EXTRACT = RESULTS=$(RESULTS) EXTRACT_DEF=$(RESULTS)/final.def EXTRACT_SPEF=$(HANDOFF)/$(TOP)_typical.spef \
    openroad -no_init -threads 1 -exit flow/extract.tcl
SCALE_SPEF = python3 scripts/scale_spef.py --nominal $(HANDOFF)/$(TOP)_typical.spef --resistance 1.0
CHECK_VIEW = $(HANDOFF_ENV) openroad -no_init -exit flow/handoff_check.tcl
CHECK_MODEL = $(HANDOFF_ENV) sta -no_init -exit flow/handoff_check.tcl
# Each mode's constraints are read back at each corner in OpenROAD's timer, one corner a session, as the sign-off
# times the layout. The layout tool's timer read the same files in 2 s a corner, but its hold at typical in shift and
# capture came out 21 ps below the sign-off's, on the output ring_out_data[7] (runs/handoff-9.rst).
CHECK_SDC = $(HANDOFF_ENV) openroad -no_init -threads 1 -exit flow/handoff_check.tcl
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

# The nominal extraction is OpenROAD's of the final DEF with the kit's rules, as the sign-off extracts it, and serves as
# the typical corner. Slow and fast scale its capacitance alone by 1.12 and 0.88, the factors that the sign-off gives
# its corners, and keep its resistance. The timing models read the scaled files, and the constraints are resolved on
# the layout before each mode's models read them.
handoff: gds
	$(call stage,handoff,$(HANDOFF_INPUTS),\
	    rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) && cp $(RESULTS)/final.gds $(HANDOFF)/$(TOP).gds \
	    && $(HANDOFF_ENV) $(PNR_CMD) flow/handoff.tcl \
	    && $(EXTRACT) \
	    && $(SCALE_SPEF) --capacitance 1.12 --out $(HANDOFF)/$(TOP)_slow.spef \
	    && $(SCALE_SPEF) --capacitance 0.88 --out $(HANDOFF)/$(TOP)_fast.spef \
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
	    && { printf "%s\n" $(HANDOFF_TIMING) | xargs -P $(HANDOFF_JOBS) -I NAME \
	        sh -c "VIEW=sdc_NAME $(CHECK_SDC) > $(HANDOFF)/work/sdc_NAME.log 2>&1"; \
	        status=$$?; for name in $(HANDOFF_TIMING); do cat $(HANDOFF)/work/sdc_$$name.log; done; \
	        [ $$status -eq 0 ]; } \
	    && python3 scripts/handoff_timing.py --readback $(HANDOFF)/work --signoff "$(HANDOFF_SIGNOFF)" \
	        --modes $(MODES) --corners $(HANDOFF_CORNERS) \
	    && for view in $(HANDOFF_PIN_VIEWS); do \
	        cmp $(HANDOFF)/work/pins_lef.txt $(HANDOFF)/work/pins_$$view.txt || exit 1; \
	    done,\
	    $(HANDOFF_LOG))
	@grep -h '^chain_report:\|^gds:\|^lef:\|^netlist:\|^liberty [a-z]* [a-z]*:\|^sdc [a-z]* [a-z]*:\|^handoff_timing:\|signal pins$$' \
	    $(HANDOFF_LOG)
