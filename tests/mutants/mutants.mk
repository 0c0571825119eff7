# Proofs that mutants 97, 102 and 107 of the sign-off change nothing at the
# ports of their proof boundary, with the negative case that must fail.
# MUTANT_PROOF_NAMES picks some of them (97 97_store 102 107
# observable); empty runs all.

MUTANT_PROOFS = $(CHECKS)/mutants
MUTANT_PROOF_NAMES ?=

.PHONY: mutant-proofs
mutant-proofs:
	mkdir -p $(MUTANT_PROOFS)
	REFERENCE='$(call reference,@TOP@,$(EQUIVALENCE_LIBERTY),,@OUT@,@FILES@)' \
	  EQUIVALENCE='$(EQUIVALENCE)' JOB=tools/eqcheck_mutant.yaml \
	  LIBERTY='$(EQUIVALENCE_LIBERTY)' WORK=$(MUTANT_PROOFS) \
	  tests/mutants/prove.sh $(MUTANT_PROOF_NAMES) > $(MUTANT_PROOFS)/prove.log 2>&1; \
	  status=$$?; grep -e '^mutant proof' -e '^findings' $(MUTANT_PROOFS)/prove.log; exit $$status
