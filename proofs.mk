PROOFS ?= build/proofs
PROOF_THREADS ?= 4
PROOF_TIMEOUT ?= 600

.PHONY: mutant-proofs

# survivors of the sign-off's mutant check, proved equivalent to the design
mutant-proofs:
	@mkdir -p $(PROOFS)
	python3 formal/mutant_proofs.py --out $(PROOFS) --threads $(PROOF_THREADS) --timeout $(PROOF_TIMEOUT)
