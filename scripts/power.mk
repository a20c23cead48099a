NETLIST ?= $(RESULTS)/final.v
SPEF ?=
POWER_BUILD ?= $(BUILD)/power
POWER_THREADS := 2
POWER_DEF = $(wildcard $(basename $(NETLIST)).def)
POWER_WINDOWS := workload:func idle_starved:func idle_between:func bist:bist

.PHONY: power

# The bench's workload, idle and BIST runs on the netlist give the activity of each window, the layout tool reports
# each at the typical corner, and the check takes the idle ratio and the heavier workload from the reports.
power:
	python3 scripts/power_activity.py --netlist $(NETLIST) --work $(POWER_BUILD) --jobs $(POWER_THREADS)
	@for window in $(POWER_WINDOWS); do \
	    name=$${window%%:*}; \
	    echo "power: report $$name, log in $(POWER_BUILD)/$$name.log"; \
	    NETLIST=$(POWER_BUILD)/netlist.v DEF=$(POWER_DEF) SPEF=$(SPEF) MODE=$${window##*:} RUN=$$name \
	        SAIF=$(POWER_BUILD)/$$name.saif REPORT=$(POWER_BUILD)/$$name.rpt THREADS=$(POWER_THREADS) \
	        $(PNR_CMD) flow/power.tcl > $(POWER_BUILD)/$$name.log 2>&1 || { tail -20 $(POWER_BUILD)/$$name.log; exit 1; }; \
	done
	python3 scripts/power_check.py --reports $(POWER_BUILD)
