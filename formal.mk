# MUTANT PROOFS
# The proofs of the mutants that survive the sign-off's mutants group take
# minutes, so they run outside CI.
.PHONY: mutant-proofs

mutant-proofs:
	formal/mutant_proofs.sh
