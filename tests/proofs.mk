.PHONY: mutant-proofs

# the surviving mutants of the sign-off draw, each proved or kept open with its counterexample
mutant-proofs:
	$(PYTHON) -m pytest -q tests/test_mutant_proofs.py
