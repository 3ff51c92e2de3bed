# MUTANT PROOFS
# A surviving mutant that no input can tell from the design is shown so by a proof, and the
# proof keeps its work under build/mutants.
MUTANTS_OUT = build/mutants

.PHONY: mutant-proofs
mutant-proofs:
	$(PYTHON) scripts/mutant_proof.py --out $(MUTANTS_OUT)/solver_one_error
