GATE_NETLIST ?= $(RESULTS)/place.v
GATE_BUILD = $(BUILD)/gate

.PHONY: gate-checks gate-scan gate-reset gate-bist

gate-checks: gate-scan gate-reset gate-bist

gate-scan:
	python3 scripts/scan_shift.py --netlist $(GATE_NETLIST) --work $(GATE_BUILD)/scan_shift

gate-reset:
	python3 scripts/four_state.py --netlist $(GATE_NETLIST) --work $(GATE_BUILD)/four_state

gate-bist:
	python3 scripts/gate_bist.py --netlist $(GATE_NETLIST) --work $(GATE_BUILD)/bist

# The SRAM views state the read-data load limit in farads under a picofarad unit, so the timer holds no bound there.
SRAM_LOAD_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: sram-load
sram-load:
	python3 scripts/sram_load.py --netlist $(RESULTS)/final.v --spef $(RESULTS)/final_slow.spef --liberty $(SRAM_LOAD_LIBERTY)

# Scan shift on the routed netlist with the delays of the routed extraction, one SDF and one run per corner.
DELAY_BUILD = $(GATE_BUILD)/delays
DELAY_TIMEOUT ?= 2400

.PHONY: gate-delays
gate-delays:
	@mkdir -p $(DELAY_BUILD)
	@status=0; \
	for corner in slow fast; do \
	    RESULTS=$(RESULTS) CORNER=$$corner DEF=$(RESULTS)/final.def SPEF=$(RESULTS)/final_$$corner.spef \
	        SDF=$(CURDIR)/$(DELAY_BUILD)/final_$$corner.sdf openroad -no_init -exit scripts/write_sdf.tcl \
	        > $(DELAY_BUILD)/sdf_$$corner.log 2>&1 || { tail -20 $(DELAY_BUILD)/sdf_$$corner.log; status=1; continue; }; \
	    python3 scripts/scan_shift.py --netlist $(RESULTS)/final.v --work $(DELAY_BUILD)/scan_$$corner \
	        --sdf $(DELAY_BUILD)/final_$$corner.sdf --corner $$corner --timeout $(DELAY_TIMEOUT) || status=1; \
	done; \
	exit $$status
