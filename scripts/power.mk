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

# The power of every instance in the workload and idle windows, from the activity that make power left, and the
# tables of where it goes.
BREAKDOWN_WINDOWS := workload idle_starved idle_between

.PHONY: power-breakdown

power-breakdown:
	@cmp -s $(NETLIST) $(POWER_BUILD)/netlist.v \
	    || { echo "power-breakdown: $(POWER_BUILD) holds the activity of another netlist than $(NETLIST)"; exit 1; }
	@for name in $(BREAKDOWN_WINDOWS); do \
	    for file in $$name.saif $$name.rpt; do \
	        test -f $(POWER_BUILD)/$$file || { echo "power-breakdown: $(POWER_BUILD)/$$file missing, make power first"; exit 1; }; \
	    done; \
	    echo "power-breakdown: instances of $$name, log in $(POWER_BUILD)/breakdown_$$name.log"; \
	    NETLIST=$(POWER_BUILD)/netlist.v DEF=$(POWER_DEF) SPEF=$(SPEF) MODE=func \
	        SAIF=$(POWER_BUILD)/$$name.saif BREAKDOWN=$(POWER_BUILD)/breakdown_$$name.csv THREADS=$(POWER_THREADS) \
	        $(PNR_CMD) flow/power_breakdown.tcl > $(POWER_BUILD)/breakdown_$$name.log 2>&1 \
	        || { tail -20 $(POWER_BUILD)/breakdown_$$name.log; exit 1; }; \
	done
	python3 scripts/power_breakdown.py --netlist $(POWER_BUILD)/netlist.v --build $(POWER_BUILD) \
	    --out $(POWER_BUILD)/breakdown.rst
