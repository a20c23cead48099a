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
