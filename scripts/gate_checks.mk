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
