R15 := release_1_5
R15_DIR := $(R15)
R15_BUILD := build/$(R15)
R15_SRC := $(R15_BUILD)/src
R15_RESULTS := $(R15_BUILD)/results
R15_CONFIG := signoff/$(TOP)_$(R15).toml
R15_PATCHES := $(R14_PATCHES) $(R15_DIR)/rtl.patch $(R15_DIR)/bench.patch
R15_RTL = $(addprefix $(R15_SRC)/,$(RTL_FILES))

# Release 1.5 is release 1.4's RTL and bench with the mend of release_1_5/rtl.patch and the I_NxN rate slices, laid
# out anew with release 1.4's flow settings and release 1.1's pins from the list.
R15_LAYOUT = LAYOUT_HOOK=$(RELEASE_1_2_LAYOUT_HOOK) ECO_LATE_NETS=1 PLACE_LOOP_WEIGHTS=1 EXTRACTION=openroad \
    ECO_SETUP_MARGIN=0.15
R15_MAKE = $(MAKE) --no-print-directory BUILD=$(R15_BUILD) RTL_FILES="$(R15_RTL)" $(R15_LAYOUT) \
    PIN_LIST=$(RELEASE_DIR)/pins.txt

.PHONY: source-1.5 bench-1.5 synth-1.5 place-1.5 cts-1.5 grt-1.5 gds-1.5 power-1.5 equivalence-1.5 handoff-1.5 \
    gate-delays-1.5 signoff-1.5 ci-1.5 bench-check-1.5 ci-flow-1.5 ci-gate-1.5 ci-equivalence-1.5 early-1.5

source-1.5:
	@$(MAKE) --no-print-directory fix-source FIX_SRC=$(R15_SRC) FIX_PATCHES="$(R15_PATCHES)"

bench-1.5: source-1.5
	signoff run $(R15_CONFIG) --only design,bench --out build/signoff/$(R15)-bench

# LAYOUT
synth-1.5 place-1.5 cts-1.5 grt-1.5 gds-1.5: source-1.5
	$(R15_MAKE) $(subst -1.5,,$@)

# CHECKS
power-1.5: gds-1.5
	$(MAKE) --no-print-directory power NETLIST=$(R15_RESULTS)/final.v SPEF=$(R15_RESULTS)/final.spef \
	    POWER_BUILD=$(R15_BUILD)/power

equivalence-1.5: place-1.5
	$(R15_MAKE) equivalence

handoff-1.5: gds-1.5
	$(R15_MAKE) -o gds handoff HANDOFF_SIGNOFF=build/signoff/$(R15)

gate-delays-1.5: gds-1.5
	$(MAKE) --no-print-directory gate-delays RESULTS=$(R15_RESULTS) DELAY_BUILD=$(R15_BUILD)/delays

# CI
# The function checks with coverage and mutants, the flow through global placement with its checks, the gate-level
# scan, reset and BIST runs on the placed netlist, its equivalence with the RTL and the early sign-off, all on the
# delivered release.
ci-1.5: bench-check-1.5 ci-flow-1.5 ci-gate-1.5 ci-equivalence-1.5 early-1.5

bench-check-1.5: source-1.5
	signoff run $(R15_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(R15)-function

ci-flow-1.5 ci-gate-1.5 ci-equivalence-1.5: source-1.5
	$(R15_MAKE) $(subst -1.5,,$@)

early-1.5: source-1.5
	$(R15_MAKE) place
	signoff run $(R15_CONFIG) --early $(R15_RESULTS)/place.def

# SIGN-OFF
# The sign-off command with its own configuration, then every project check on the routed netlist, each of which
# runs even when one before it fails.
signoff-1.5: gds-1.5
	@status=0; \
	signoff run $(R15_CONFIG) --record --out build/signoff/$(R15) || status=1; \
	$(MAKE) --no-print-directory gate-checks GATE_NETLIST=$(R15_RESULTS)/final.v GATE_BUILD=$(R15_BUILD)/gate || status=1; \
	$(MAKE) --no-print-directory power-1.5 || status=1; \
	$(MAKE) --no-print-directory sram-load RESULTS=$(R15_RESULTS) || status=1; \
	cat $(R15_RESULTS)/final_clock_tree.rpt || status=1; \
	python3 model/check_nbr_record.py || status=1; \
	$(MAKE) --no-print-directory equivalence-1.5 || status=1; \
	$(MAKE) --no-print-directory gate-delays-1.5 || status=1; \
	exit $$status
