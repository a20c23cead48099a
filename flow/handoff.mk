# HAND-OFF
# Views for chip integration, written from the final database into $(HANDOFF) and read back in fresh sessions.
HANDOFF = $(BUILD)/handoff
HANDOFF_ENV = HANDOFF_DB=$(RESULTS)/final.odb HANDOFF_DIR=$(HANDOFF)
HANDOFF_INPUTS = $(RESULTS)/final.odb $(SDC_FILES) flow/settings.tcl flow/handoff.tcl flow/timing_model.tcl \
    flow/handoff_check.tcl scripts/scale_spef.py scripts/chain_report.py scripts/netlist.py tools/tools.mk
SCALE_SPEF = python3 scripts/scale_spef.py --nominal $(HANDOFF)/work/nominal.spef
CHECK_VIEW = $(HANDOFF_ENV) openroad -no_init -exit flow/handoff_check.tcl
CHECK_MODEL = $(HANDOFF_ENV) sta -no_init -exit flow/handoff_check.tcl

.PHONY: handoff

# The layout tool cannot scale an extraction, so the nominal SPEF is scaled to max RC (slow) and min RC (fast) by the
# 11% that the flow's layer values take for the corners. The timing models read the scaled files.
handoff: final
	$(call stage,handoff,$(HANDOFF_INPUTS),\
	    rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) && cp $(SDC_FILES) $(HANDOFF)/ \
	    && $(HANDOFF_ENV) $(PNR_CMD) flow/handoff.tcl \
	    && $(SCALE_SPEF) --factor 1.11 --out $(HANDOFF)/$(TOP)_slow.spef \
	    && $(SCALE_SPEF) --factor 0.89 --out $(HANDOFF)/$(TOP)_fast.spef \
	    && for corner in slow fast; do \
	        CORNER=$$corner $(HANDOFF_ENV) $(PNR_CMD) flow/timing_model.tcl || exit 1; \
	    done \
	    && python3 scripts/chain_report.py --netlist $(HANDOFF)/$(TOP).v --out $(HANDOFF)/scan_chains.txt \
	    && VIEW=lef $(CHECK_VIEW) && VIEW=netlist $(CHECK_VIEW) \
	    && VIEW=liberty_slow $(CHECK_MODEL) && VIEW=liberty_fast $(CHECK_MODEL) \
	    && for view in netlist liberty_slow liberty_fast; do \
	        cmp $(HANDOFF)/work/pins_lef.txt $(HANDOFF)/work/pins_$$view.txt || exit 1; \
	    done,\
	    $(RESULTS)/handoff.log)
	@grep -h '^chain_report:\|signal pins$$' $(RESULTS)/handoff.log
