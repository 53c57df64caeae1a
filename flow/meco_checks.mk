# Hand-written mutants of the ECO's new logic, each of which the testbench
# must catch on the patched sources. Every mutant is compiled into one copy
# and picked by a plusarg, so the bench is built once without probes and once
# with them.

MECO_SOURCES = build/peq_slice_meco/src
MECO_MUTANT_DIR = build/meco_mutants
MECO_MUTANT_CASES = tests/cases/meco_mutants

.PHONY: meco-mutants
meco-mutants: $(MECO_SOURCES)/applied
	@echo "== hand-written mutants of the ECO"
	@$(PYTHON) scripts/meco_mutants.py --design designs/peq_slice_meco.json --sources $(MECO_SOURCES) \
	  --cases $(MECO_MUTANT_CASES)/mutants.toml --cells $(MECO_MUTANT_CASES)/cells.sv --out $(MECO_MUTANT_DIR)
