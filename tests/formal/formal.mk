# Property proofs of the mutants that survived sign-off, outside CI. Each
# proof has a wall-clock limit, and one that runs out or ends undecided fails.
FORMAL_TIMEOUT ?= 600
FORMAL_JOBS ?= 4

.PHONY: mutant-proofs

mutant-proofs:
	python3 tests/formal/prove.py --out build/formal --timeout $(FORMAL_TIMEOUT) --jobs $(FORMAL_JOBS)
