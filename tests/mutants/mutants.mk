# Proofs that mutants 22, 97, 102 and 107 of the sign-off change nothing at the
# ports of their proof boundary, with the lemmas they take and the cases that
# must fail. MUTANT_PROOF_NAMES picks some of them (the names that prove.sh
# prints); empty runs all. FORMAL_BUDGET is the time of each model check.

MUTANT_PROOFS = $(CHECKS)/mutants
MUTANT_PROOF_NAMES ?=
FORMAL_BUDGET ?= 900
MUTANT_RTL_ROOT ?= rtl

.PHONY: mutant-proofs
mutant-proofs:
	mkdir -p $(MUTANT_PROOFS)
	RTL_ROOT=$(MUTANT_RTL_ROOT) REFERENCE='$(call reference,@TOP@,$(EQUIVALENCE_LIBERTY),,@OUT@,@FILES@)' \
	  EQUIVALENCE='$(EQUIVALENCE)' JOB=tools/eqcheck_mutant.yaml \
	  LIBERTY='$(EQUIVALENCE_LIBERTY)' WORK=$(MUTANT_PROOFS) FORMAL_BUDGET=$(FORMAL_BUDGET) \
	  tests/mutants/prove.sh $(MUTANT_PROOF_NAMES) > $(MUTANT_PROOFS)/prove.log 2>&1; \
	  status=$$?; grep -e '^mutant proof' -e '^findings' $(MUTANT_PROOFS)/prove.log; exit $$status

