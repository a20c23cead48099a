R13 := release_1_3
R13_DIR := $(R13)
R13_BUILD := build/$(R13)
R13_SRC := $(R13_BUILD)/src
R13_RESULTS := $(R13_BUILD)/results
R13_CONFIG := signoff/$(TOP)_$(R13).toml
R13_PATCHES := $(RELEASE_PATCHES)
R13_RTL = $(addprefix $(R13_SRC)/,$(RTL_FILES))

# Release 1.3 is release 1.2's RTL laid out again beside the released layouts with release 1.1's pins from the
# list. The placer weights late nets more, the ECO's rounds and the final report time OpenROAD's extraction, as
# sign-off does, and a last round repairs setup to the goal's margin.
R13_LAYOUT = LAYOUT_HOOK=$(RELEASE_1_2_LAYOUT_HOOK) ECO_LATE_NETS=1 PLACE_LOOP_WEIGHTS=1 EXTRACTION=openroad \
    ECO_SETUP_MARGIN=0.15
R13_MAKE = $(MAKE) --no-print-directory BUILD=$(R13_BUILD) RTL_FILES="$(R13_RTL)" $(R13_LAYOUT) \
    PIN_LIST=$(RELEASE_DIR)/pins.txt

# A second layout of the same netlist, with the pins that the floorplan places from the netlist.
R13_PINS_BUILD := build/$(R13)_pins
R13_PINS_MAKE = $(MAKE) --no-print-directory BUILD=$(R13_PINS_BUILD) RTL_FILES="$(R13_RTL)" $(R13_LAYOUT) PIN_LIST=

.PHONY: source-1.3 bench-1.3 synth-1.3 place-1.3 cts-1.3 grt-1.3 gds-1.3 power-1.3 equivalence-1.3 handoff-1.3 \
    gate-delays-1.3 signoff-1.3 grt-1.3-pins gds-1.3-pins slack-1.3-pins

source-1.3:
	@$(MAKE) --no-print-directory fix-source FIX_SRC=$(R13_SRC) FIX_PATCHES="$(R13_PATCHES)"

bench-1.3: source-1.3
	signoff run $(R13_CONFIG) --only design,bench --out build/signoff/$(R13)-bench

# LAYOUT
synth-1.3 place-1.3 cts-1.3 grt-1.3 gds-1.3: source-1.3
	$(R13_MAKE) $(subst -1.3,,$@)

grt-1.3-pins gds-1.3-pins: source-1.3
	$(R13_PINS_MAKE) $(subst -1.3-pins,,$@)

# Sign-off's slack and electrical checks on the second layout.
slack-1.3-pins: gds-1.3-pins
	signoff run $(R13_CONFIG) --only slack,electrical -D layout=$(R13_PINS_BUILD) --out build/signoff/$(R13)-pins

# CHECKS
power-1.3: gds-1.3
	$(MAKE) --no-print-directory power NETLIST=$(R13_RESULTS)/final.v SPEF=$(R13_RESULTS)/final.spef \
	    POWER_BUILD=$(R13_BUILD)/power

equivalence-1.3: place-1.3
	$(R13_MAKE) equivalence

handoff-1.3: gds-1.3
	$(R13_MAKE) -o gds handoff HANDOFF_SIGNOFF=build/signoff/$(R13)

gate-delays-1.3: gds-1.3
	$(MAKE) --no-print-directory gate-delays RESULTS=$(R13_RESULTS) DELAY_BUILD=$(R13_BUILD)/delays

# SIGN-OFF
# The sign-off command with its own configuration, then every project check on the routed netlist, each of which
# runs even when one before it fails.
signoff-1.3: gds-1.3
	@status=0; \
	signoff run $(R13_CONFIG) --record --out build/signoff/$(R13) || status=1; \
	$(MAKE) --no-print-directory gate-checks GATE_NETLIST=$(R13_RESULTS)/final.v GATE_BUILD=$(R13_BUILD)/gate || status=1; \
	$(MAKE) --no-print-directory power-1.3 || status=1; \
	$(MAKE) --no-print-directory sram-load RESULTS=$(R13_RESULTS) || status=1; \
	cat $(R13_RESULTS)/final_clock_tree.rpt || status=1; \
	python3 model/check_nbr_record.py || status=1; \
	$(MAKE) --no-print-directory equivalence-1.3 || status=1; \
	$(MAKE) --no-print-directory gate-delays-1.3 || status=1; \
	exit $$status
