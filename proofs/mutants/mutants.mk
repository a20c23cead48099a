# MUTANT PROOFS
# The surviving mutants of release 1.2's sign-off, each a patch on a copy of the release RTL, proved equal to the
# design from reset with the open formal tools. Every proof, input rule and failing demonstration must give its
# expected verdict.
PROOF_MUTANTS := $(BUILD)/proof_mutants
PROOF_JOBS := 3

.PHONY: proof-mutants

proof-mutants:
	@$(MAKE) --no-print-directory fix-source FIX_SRC=$(PROOF_MUTANTS)/src FIX_PATCHES="$(RELEASE_PATCHES)"
	python3 proofs/mutants/prove.py --source $(PROOF_MUTANTS)/src --build $(PROOF_MUTANTS) --jobs $(PROOF_JOBS)
