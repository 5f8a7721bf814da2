# Proofs of the mutants that no bench can catch

# The equivalence checker's runs take the slow corner's libraries, as synthesis reads them.
MUTANT_BUILD ?= build/mutants
MUTANT_BUDGET ?= 900

.PHONY: prove-survivors
prove-survivors:
	@LIBERTY="$(LIBERTY_SS)" SYNTHESIS="$(SYNTHESIS)" EQUIVALENCE="$(EQUIVALENCE)" THREADS=$(THREADS) \
		EQUIVALENCE_BUDGET=$(MUTANT_BUDGET) MITER_BUDGET=$(MUTANT_BUDGET) \
		scripts/prove_mutants.sh $(MUTANT_BUILD)
