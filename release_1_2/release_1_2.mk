RELEASE := release_1_2
RELEASE_DIR := $(RELEASE)
RELEASE_BUILD := build/$(RELEASE)
RELEASE_SRC := $(RELEASE_BUILD)/src
RELEASE_RESULTS := $(RELEASE_BUILD)/results
RELEASE_CONFIG := signoff/$(TOP)_$(RELEASE).toml
RELEASE_PATCHES := $(FIX_PATCHES) $(RELEASE_DIR)/clock_gates.patch
RELEASE_RTL = $(addprefix $(RELEASE_SRC)/,$(RTL_FILES))

# The release 1.1 RTL with its bench, and the leaf clock gates, are a copy beside the frozen RTL. The flow's stages run
# on that copy in a build folder of their own, with the flow's scripts and settings. The floorplan takes release
# 1.1's pins from a list that scripts/pin_list.py wrote from the eco-mbs-4 layout, and placement, the clock tree and
# global routing source the release's layout hook. The frozen releases leave both empty.
RELEASE_MAKE = $(MAKE) --no-print-directory BUILD=$(RELEASE_BUILD) RTL_FILES="$(RELEASE_RTL)" \
    LAYOUT_HOOK=$(RELEASE_1_2_LAYOUT_HOOK) PIN_LIST=$(RELEASE_DIR)/pins.txt ECO_LATE_NETS=1

.PHONY: source-1.2 bench-1.2 synth-1.2 place-1.2 cts-1.2 grt-1.2 gds-1.2 power-1.2 equivalence-1.2 handoff-1.2 \
    gate-delays-1.2 signoff-1.2

source-1.2:
	@$(MAKE) --no-print-directory fix-source FIX_SRC=$(RELEASE_SRC) FIX_PATCHES="$(RELEASE_PATCHES)"

bench-1.2: source-1.2
	signoff run $(RELEASE_CONFIG) --only design,bench --out build/signoff/$(RELEASE)-bench

# LAYOUT
synth-1.2 place-1.2 cts-1.2 grt-1.2 gds-1.2: source-1.2
	$(RELEASE_MAKE) $(subst -1.2,,$@)

# CHECKS
power-1.2: gds-1.2
	$(MAKE) --no-print-directory power NETLIST=$(RELEASE_RESULTS)/final.v SPEF=$(RELEASE_RESULTS)/final.spef \
	    POWER_BUILD=$(RELEASE_BUILD)/power

equivalence-1.2: place-1.2
	$(RELEASE_MAKE) equivalence

handoff-1.2: gds-1.2
	$(RELEASE_MAKE) -o gds handoff HANDOFF_SIGNOFF=build/signoff/$(RELEASE)

gate-delays-1.2: gds-1.2
	$(MAKE) --no-print-directory gate-delays RESULTS=$(RELEASE_RESULTS) DELAY_BUILD=$(RELEASE_BUILD)/delays

# SIGN-OFF
# The sign-off command with its own configuration, then every project check on the routed netlist, each of which
# runs even when one before it fails.
signoff-1.2: gds-1.2
	@status=0; \
	signoff run $(RELEASE_CONFIG) --record --out build/signoff/$(RELEASE) || status=1; \
	$(MAKE) --no-print-directory gate-checks GATE_NETLIST=$(RELEASE_RESULTS)/final.v GATE_BUILD=$(RELEASE_BUILD)/gate || status=1; \
	$(MAKE) --no-print-directory power-1.2 || status=1; \
	$(MAKE) --no-print-directory sram-load RESULTS=$(RELEASE_RESULTS) || status=1; \
	cat $(RELEASE_RESULTS)/final_clock_tree.rpt || status=1; \
	python3 model/check_nbr_record.py || status=1; \
	$(MAKE) --no-print-directory equivalence-1.2 || status=1; \
	$(MAKE) --no-print-directory gate-delays-1.2 || status=1; \
	exit $$status
