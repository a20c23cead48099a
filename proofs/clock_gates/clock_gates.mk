PROOF_GATES := $(BUILD)/proof_gates
PROOF_GATES_DIR := proofs/clock_gates
PROOF_UNITS := bin_seq se_fifo bs_buffer nbr_store ctx_store mbist ring_node
PROOF_TIMEOUT := 900
PROVE_UNIT = python3 $(PROOF_GATES_DIR)/prove_unit.py --timeout $(PROOF_TIMEOUT) --plugin $(PROOF_GATES)/proof_passes.so

.PHONY: proof-gates proof-gates-scan proof-gates-source proof-gates-mutant

# Both RTL copies are written under the proof folder, never into the release build.
$(PROOF_GATES)/proof_passes.so: $(PROOF_GATES_DIR)/proof_passes.cc
	@mkdir -p $(PROOF_GATES)
	yosys-config --build $@ $<

proof-gates-source:
	@$(MAKE) --no-print-directory fix-source FIX_SRC=$(PROOF_GATES)/release_1_1
	@$(MAKE) --no-print-directory fix-source FIX_SRC=$(PROOF_GATES)/release_1_2 FIX_PATCHES="$(RELEASE_PATCHES)"

# The mutant drops one enable term in se_fifo (rec_ready), one in mbist (take) and one in the context store's
# entry gates (hit_one), and every one of these proofs must fail on it.
proof-gates-mutant:
	@$(MAKE) --no-print-directory fix-source FIX_SRC=$(PROOF_GATES)/mutant FIX_PATCHES="$(RELEASE_PATCHES)"
	sed -i 's/\.enable      (write_load),/.enable      (rec_valid),/' $(PROOF_GATES)/mutant/rtl/se_fifo.sv
	sed -i 's/\.enable      (srst || take || (state != IDLE)),/.enable      (srst || (state != IDLE)),/' \
	    $(PROOF_GATES)/mutant/rtl/mbist.sv
	sed -i 's/(hit_bin0 | hit_zero | hit_one));/(hit_bin0 | hit_zero));/' $(PROOF_GATES)/mutant/rtl/ctx_store.sv
	@grep -q '(rec_valid),' $(PROOF_GATES)/mutant/rtl/se_fifo.sv \
	    || { echo "proof-gates: the se_fifo mutation did not apply"; exit 1; }
	@grep -q '(srst || (state != IDLE)),' $(PROOF_GATES)/mutant/rtl/mbist.sv \
	    || { echo "proof-gates: the mbist mutation did not apply"; exit 1; }
	@grep -q '(hit_bin0 | hit_zero));' $(PROOF_GATES)/mutant/rtl/ctx_store.sv \
	    || { echo "proof-gates: the ctx_store mutation did not apply"; exit 1; }

# Every unit must be proved with test_enable at 0, and the mutant must fail in all three units.
proof-gates: $(PROOF_GATES)/proof_passes.so proof-gates-source proof-gates-mutant
	@status=0; rm -f $(PROOF_GATES)/summary.txt; \
	for unit in $(PROOF_UNITS); do \
	    $(PROVE_UNIT) --unit $$unit --gold $(PROOF_GATES)/release_1_1 --gate $(PROOF_GATES)/release_1_2 \
	        --out $(PROOF_GATES)/units/$$unit > $(PROOF_GATES)/unit_$$unit.txt || status=1; \
	    cat $(PROOF_GATES)/unit_$$unit.txt | tee -a $(PROOF_GATES)/summary.txt; \
	done; \
	for unit in se_fifo mbist ctx_store; do \
	    if $(PROVE_UNIT) --unit $$unit --gold $(PROOF_GATES)/release_1_1 --gate $(PROOF_GATES)/mutant \
	        --out $(PROOF_GATES)/mutant_units/$$unit > $(PROOF_GATES)/mutant_$$unit.txt; then \
	        echo "proof-gates: the $$unit mutant was proved equal"; status=1; \
	    elif grep -q ': differs by ' $(PROOF_GATES)/mutant_$$unit.txt; then \
	        echo "mutant $$(cat $(PROOF_GATES)/mutant_$$unit.txt)" | tee -a $(PROOF_GATES)/summary.txt; \
	    elif grep -q '"matched": "differs:' $(PROOF_GATES)/mutant_units/$$unit/result.json; then \
	        echo "mutant $$unit: matched registers differ, sequential proof not run" | tee -a $(PROOF_GATES)/summary.txt; \
	    else \
	        echo "proof-gates: the $$unit mutant failed for another reason"; cat $(PROOF_GATES)/mutant_$$unit.txt; status=1; \
	    fi; \
	done; \
	exit $$status

# With test_enable at 1 every gate is open, so the gated registers load in every cycle. This target records what
# each unit then does and fails only on an error.
proof-gates-scan: $(PROOF_GATES)/proof_passes.so proof-gates-source
	@status=0; rm -f $(PROOF_GATES)/scan_summary.txt; \
	for unit in $(PROOF_UNITS); do \
	    $(PROVE_UNIT) --unit $$unit --test-enable 1 --gold $(PROOF_GATES)/release_1_1 \
	        --gate $(PROOF_GATES)/release_1_2 --out $(PROOF_GATES)/scan_units/$$unit \
	        > $(PROOF_GATES)/scan_$$unit.txt; \
	    cat $(PROOF_GATES)/scan_$$unit.txt | tee -a $(PROOF_GATES)/scan_summary.txt; \
	    grep -q "^$$unit: \(proved\|differs\) " $(PROOF_GATES)/scan_summary.txt || status=1; \
	done; \
	exit $$status
