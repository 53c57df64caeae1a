# Hand-written mutants of TRIGGER_MISSED

FLAG_MUTANT_DIR = build/flag_mutants
FLAG_MUTANT_CASES = tests/cases/flag_mutants
FLAG_MUTANT_JOBS = 4
FLAG_MUTANTS = $(PYTHON) scripts/flag_mutants.py --design design.json --cells $(FLAG_MUTANT_CASES)/cells.sv \
  --jobs $(FLAG_MUTANT_JOBS)

# Each mutant must be caught by the testbench. Every mutant is compiled into
# one copy of the sources and picked by a plusarg, so the bench is built once
# without probes and once with them.
.PHONY: flag-mutants flag-mutants-self-test
flag-mutants:
	@echo "== hand-written mutants of TRIGGER_MISSED"
	@$(FLAG_MUTANTS) --cases $(FLAG_MUTANT_CASES)/mutants.toml --out $(FLAG_MUTANT_DIR)

# Mutants whose text occurs nowhere or more than once, which must stop the
# run before any build
FLAG_MUTANT_SELF_TEST_DIR = $(FLAG_MUTANT_DIR)_self_test
FLAG_MUTANT_SELF_TEST_LOG = $(FLAG_MUTANT_SELF_TEST_DIR)/missing_text.log
FLAG_MUTANT_EXPECTED = stale_read_term finds .* 0 times in rtl/top/control/peq_regfile.sv$$
FLAG_MUTANT_EXPECTED_TWICE = shared_reset finds .if \(!rst_n\). [2-9] times in rtl/top/control/peq_history.sv$$

flag-mutants-self-test:
	@mkdir -p $(FLAG_MUTANT_SELF_TEST_DIR)
	@echo "== self-test: flag mutants on missing_text.toml"
	@$(FLAG_MUTANTS) --cases $(FLAG_MUTANT_CASES)/missing_text.toml --out $(FLAG_MUTANT_SELF_TEST_DIR)/run \
	  > $(FLAG_MUTANT_SELF_TEST_LOG) 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "self-test: flag mutants passed missing_text.toml"; exit 1; fi; \
	  if ! grep -E '$(FLAG_MUTANT_EXPECTED)' $(FLAG_MUTANT_SELF_TEST_LOG) \
	    || ! grep -E '$(FLAG_MUTANT_EXPECTED_TWICE)' $(FLAG_MUTANT_SELF_TEST_LOG); then \
	    tail -5 $(FLAG_MUTANT_SELF_TEST_LOG); echo "self-test: flag mutants failed missing_text.toml for another reason"; \
	    exit 1; fi
	@echo "self-test: flag mutants failed missing_text.toml"

# The self-test with the other checks' self-tests
$(SELF_TEST_DIR)/flag_mutants.failed: scripts/flag_mutants.py $(wildcard $(FLAG_MUTANT_CASES)/*)
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory flag-mutants-self-test FLAG_MUTANT_SELF_TEST_DIR=$(SELF_TEST_DIR)/flag_mutants \
	  > $(SELF_TEST_DIR)/flag_mutants.log 2>&1 || { tail -5 $(SELF_TEST_DIR)/flag_mutants.log; exit 1; }
	@grep '^self-test: flag mutants failed missing_text.toml' $(SELF_TEST_DIR)/flag_mutants.log
	@touch $@

SELF_TESTS += $(SELF_TEST_DIR)/flag_mutants.failed
