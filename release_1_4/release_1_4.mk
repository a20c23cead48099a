R14 := release_1_4
R14_DIR := $(R14)
R14_BUILD := build/$(R14)
R14_SRC := $(R14_BUILD)/src
R14_RESULTS := $(R14_BUILD)/results
R14_CONFIG := signoff/$(TOP)_$(R14).toml
R14_PATCHES := $(RELEASE_PATCHES) $(R14_DIR)/rtl.patch $(R14_DIR)/bench.patch
R14_RTL = $(addprefix $(R14_SRC)/,$(RTL_FILES))

# Release 1.4 is release 1.2's RTL with the mends of release_1_4/rtl.patch and the bench's new cases, laid out anew
# with release 1.3's flow settings and release 1.1's pins from the list.
R14_LAYOUT = LAYOUT_HOOK=$(RELEASE_1_2_LAYOUT_HOOK) ECO_LATE_NETS=1 PLACE_LOOP_WEIGHTS=1 EXTRACTION=openroad \
    ECO_SETUP_MARGIN=0.15
R14_MAKE = $(MAKE) --no-print-directory BUILD=$(R14_BUILD) RTL_FILES="$(R14_RTL)" $(R14_LAYOUT) \
    PIN_LIST=$(RELEASE_DIR)/pins.txt

.PHONY: source-1.4 bench-1.4 synth-1.4 place-1.4 cts-1.4 grt-1.4 gds-1.4 power-1.4 equivalence-1.4 handoff-1.4 \
    gate-delays-1.4 signoff-1.4 ci-1.4 bench-check-1.4 ci-flow-1.4 ci-gate-1.4 ci-equivalence-1.4 early-1.4

source-1.4:
	@$(MAKE) --no-print-directory fix-source FIX_SRC=$(R14_SRC) FIX_PATCHES="$(R14_PATCHES)"

bench-1.4: source-1.4
	signoff run $(R14_CONFIG) --only design,bench --out build/signoff/$(R14)-bench

# LAYOUT
synth-1.4 place-1.4 cts-1.4 grt-1.4 gds-1.4: source-1.4
	$(R14_MAKE) $(subst -1.4,,$@)

# CHECKS
power-1.4: gds-1.4
	$(MAKE) --no-print-directory power NETLIST=$(R14_RESULTS)/final.v SPEF=$(R14_RESULTS)/final.spef \
	    POWER_BUILD=$(R14_BUILD)/power

equivalence-1.4: place-1.4
	$(R14_MAKE) equivalence

handoff-1.4: gds-1.4
	$(R14_MAKE) -o gds handoff HANDOFF_SIGNOFF=build/signoff/$(R14)

gate-delays-1.4: gds-1.4
	$(MAKE) --no-print-directory gate-delays RESULTS=$(R14_RESULTS) DELAY_BUILD=$(R14_BUILD)/delays

# CI
# The function checks with coverage and mutants, the flow through global placement with its checks, the gate-level
# scan, reset and BIST runs on the placed netlist, its equivalence with the RTL and the early sign-off, all on the
# delivered release.
ci-1.4: bench-check-1.4 ci-flow-1.4 ci-gate-1.4 ci-equivalence-1.4 early-1.4

bench-check-1.4: source-1.4
	signoff run $(R14_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(R14)-function

ci-flow-1.4 ci-gate-1.4 ci-equivalence-1.4: source-1.4
	$(R14_MAKE) $(subst -1.4,,$@)

early-1.4: source-1.4
	$(R14_MAKE) place
	signoff run $(R14_CONFIG) --early $(R14_RESULTS)/place.def

# SIGN-OFF
# The sign-off command with its own configuration, then every project check on the routed netlist, each of which
# runs even when one before it fails.
signoff-1.4: gds-1.4
	@status=0; \
	signoff run $(R14_CONFIG) --record --out build/signoff/$(R14) || status=1; \
	$(MAKE) --no-print-directory gate-checks GATE_NETLIST=$(R14_RESULTS)/final.v GATE_BUILD=$(R14_BUILD)/gate || status=1; \
	$(MAKE) --no-print-directory power-1.4 || status=1; \
	$(MAKE) --no-print-directory sram-load RESULTS=$(R14_RESULTS) || status=1; \
	cat $(R14_RESULTS)/final_clock_tree.rpt || status=1; \
	python3 model/check_nbr_record.py || status=1; \
	$(MAKE) --no-print-directory equivalence-1.4 || status=1; \
	$(MAKE) --no-print-directory gate-delays-1.4 || status=1; \
	exit $$status
