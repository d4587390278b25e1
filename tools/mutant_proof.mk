# Equivalence proofs of surviving mutants (gatesyn and eqcheck)

MUTANT_PROOF_DIR = build/mutant_proof
MUTANT_WALL ?= 900
GEN_MUTANT_ARGS = tests/mutants/ingest_htag_masked.sv ingest_htag_masked

# The ingest's gen mutant against the RTL, at the ingest's ports with the hash tags masked
.PHONY: gen-mutant-proof
gen-mutant-proof:
	MUTANT_THREADS=$(or $(THREADS),4) MUTANT_WALL=$(MUTANT_WALL) \
	  bash tools/mutant_proof.sh tests/mutants/ingest_gen.patch $(GEN_MUTANT_ARGS) \
	  $(MUTANT_PROOF_DIR)/gen rtl/ste_ingest.sv

# The same proof on a mutant that changes lk_htag while lk_valid is asserted.
# Only a difference that the checker shows passes; no answer fails.
.PHONY: gen-mutant-proof-fault
gen-mutant-proof-fault:
	@status=0; \
	MUTANT_THREADS=$(or $(THREADS),4) MUTANT_WALL=$(MUTANT_WALL) \
	  bash tools/mutant_proof.sh tests/mutants/ingest_gen_bad.patch $(GEN_MUTANT_ARGS) \
	  $(MUTANT_PROOF_DIR)/gen_bad rtl/ste_ingest.sv || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "gen-mutant-proof-fault: PASS (the bad mutant was found not equivalent)"; \
	else \
	  echo "gen-mutant-proof-fault: FAIL (expected a difference, exit $$status)"; exit 1; \
	fi
