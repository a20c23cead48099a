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

# Scan shift and the BIST run on the routed netlist with the delays of the routed extraction, one SDF per corner.
# RESULTS names the layout and DELAY_BUILD the work folder, so another layout can run beside the flow's.
DELAY_BUILD ?= $(GATE_BUILD)/delays
DELAY_TIMEOUT ?= 2400

.PHONY: gate-delays
gate-delays:
	@mkdir -p $(DELAY_BUILD)
	@status=0; \
	for corner in slow fast; do \
	    sdf=$(abspath $(DELAY_BUILD))/final_$$corner.sdf; \
	    RESULTS=$(RESULTS) CORNER=$$corner DEF=$(RESULTS)/final.def SPEF=$(RESULTS)/final_$$corner.spef \
	        SDF=$$sdf openroad -no_init -exit scripts/write_sdf.tcl \
	        > $(DELAY_BUILD)/sdf_$$corner.log 2>&1 || { tail -20 $(DELAY_BUILD)/sdf_$$corner.log; status=1; continue; }; \
	    python3 scripts/scan_shift.py --netlist $(RESULTS)/final.v --work $(DELAY_BUILD)/scan_$$corner \
	        --sdf $$sdf --corner $$corner --timeout $(DELAY_TIMEOUT) || status=1; \
	    python3 scripts/gate_bist.py --netlist $(RESULTS)/final.v --work $(DELAY_BUILD)/bist_$$corner \
	        --sdf $$sdf --corner $$corner --timeout $(DELAY_TIMEOUT) || status=1; \
	done; \
	exit $$status

# The BIST delay run must fail on the slow SDF with the read data of ctx_ram1 made 3 ns late, past the clock period.
.PHONY: gate-delays-bad
gate-delays-bad:
	python3 tests/cases/bist_delay/make_late_read.py --sdf $(DELAY_BUILD)/final_slow.sdf --instance u_ctx_ram1 \
	    --extra 3.0 --out $(DELAY_BUILD)/late_read.sdf
	@if python3 scripts/gate_bist.py --netlist $(RESULTS)/final.v --work $(DELAY_BUILD)/bist_late_read \
	    --sdf $(DELAY_BUILD)/late_read.sdf --corner slow --timeout $(DELAY_TIMEOUT) > $(DELAY_BUILD)/bist_late_read.log 2>&1; then \
	    echo "gate-delays-bad: the BIST delay run passed with late read data"; exit 1; fi
	@[ "$$(grep -Ec '^ +[0-9]+ \w+ +[01] +1 ' $(DELAY_BUILD)/bist_late_read.log)" = 1 ] \
	    && grep -E '^ +6 ctx_ram1 +1 +1 ' $(DELAY_BUILD)/bist_late_read.log \
	    || { echo "gate-delays-bad: the BIST delay run failed for another reason"; cat $(DELAY_BUILD)/bist_late_read.log; exit 1; }
	@echo "gate-delays-bad: the BIST delay run fails on ctx_ram1 with its read data late"
