MBIST_RESET := $(BUILD)/mbist_reset
MBIST_RESET_DIR := tests/units/mbist_reset
MBIST_RESET_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MBIST_RESET_RTL := clk_gate.sv sync_2ff.sv rst_sync.sv mbist.sv
MBIST_RESET_SEED := 1

.PHONY: mbist-reset mbist-reset-source

# SOURCES
# Release 1.2's RTL is written under this target's own folder, never into the release build. The mutant is that
# copy with the abort patch on mbist.sv.
mbist-reset-source:
	@test -n "$(PDK_ROOT)" || { echo "mbist-reset: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(MBIST_RESET)
	@$(MAKE) --no-print-directory source-1.2 RELEASE_SRC=$(MBIST_RESET)/release_1_2
	@rm -rf $(MBIST_RESET)/mutant && mkdir -p $(MBIST_RESET)/mutant/rtl
	@cp $(addprefix $(MBIST_RESET)/release_1_2/rtl/,$(MBIST_RESET_RTL)) $(MBIST_RESET)/mutant/rtl/
	@patch -d $(MBIST_RESET)/mutant -p1 --no-backup-if-mismatch --quiet < $(MBIST_RESET_DIR)/abort_mutant.patch \
	    || { echo "mbist-reset: abort_mutant.patch does not apply"; exit 1; }
	@for copy in release_1_2 mutant; do \
	    { printf '%s\n' $(MBIST_RESET_CELLS)/sg13g2_udp.v $(MBIST_RESET_CELLS)/sg13g2_stdcell.v; \
	      printf "$(MBIST_RESET)/$$copy/rtl/%s\n" $(MBIST_RESET_RTL); \
	      printf '%s\n' +incdir+$(MBIST_RESET_DIR) $(MBIST_RESET_DIR)/tb_mbist.sv; } > $(MBIST_RESET)/$$copy.f; \
	    for file in $$(grep -v '^+' $(MBIST_RESET)/$$copy.f); do \
	        test -f $$file || { echo "mbist-reset: $$file is missing"; exit 1; }; \
	    done; \
	done

# RUNS
# The release must finish with no breach, and the mutant must end in error with at least one breach reported.
mbist-reset: mbist-reset-source
	@echo "mbist-reset: release 1.2, log in $(MBIST_RESET)/release_1_2.log"
	@$(call SIM_CMD,$(MBIST_RESET)/release_1_2.f,tb_mbist,$(MBIST_RESET_SEED)) > $(MBIST_RESET)/release_1_2.log 2>&1 \
	    || { tail -20 $(MBIST_RESET)/release_1_2.log; echo "mbist-reset: release 1.2 failed the bench"; exit 1; }
	@grep -q '^RESULT .* 0 breaches$$' $(MBIST_RESET)/release_1_2.log \
	    || { tail -20 $(MBIST_RESET)/release_1_2.log; echo "mbist-reset: release 1.2 gave no clean result line"; exit 1; }
	@grep '^RESULT' $(MBIST_RESET)/release_1_2.log
	@echo "mbist-reset: abort mutant, log in $(MBIST_RESET)/mutant.log"
	@if $(call SIM_CMD,$(MBIST_RESET)/mutant.f,tb_mbist,$(MBIST_RESET_SEED)) > $(MBIST_RESET)/mutant.log 2>&1; then \
	    echo "mbist-reset: the abort mutant passed the bench"; exit 1; fi
	@grep -q '^BREACH scenario ' $(MBIST_RESET)/mutant.log \
	    || { tail -20 $(MBIST_RESET)/mutant.log; echo "mbist-reset: the abort mutant failed for another reason"; exit 1; }
	@grep '^RESULT' $(MBIST_RESET)/mutant.log \
	    || { echo "mbist-reset: the abort mutant run stopped before its result line"; exit 1; }
	@echo "mbist-reset: release 1.2 keeps the enable rule and the abort mutant breaks it"
