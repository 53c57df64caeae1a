# CLIP cases against the reference model

PYTHON ?= python3
CLIP_CASES = tests/cases/clip
CLIP_CASES_DIR = build/clip_cases
CLIP_CASES_CHECK = $(PYTHON) $(CLIP_CASES)/make_cases.py --check
CLIP_CASES_BAD = tests/cases/clip_check/changed_sample.patch
CLIP_CASES_EXPECTED = ^make_cases: FAIL .*/samples.hex differs from the model$$

.PHONY: clip-cases-check clip-cases-self-test
clip-cases-check:
	@echo "== CLIP cases against the model"
	@$(CLIP_CASES_CHECK)

# Check a copy of the cases with one sample changed, which must fail
# (work folder)
define clip_cases_self_test
	@echo "== self-test: CLIP cases with $(notdir $(CLIP_CASES_BAD))"
	@rm -rf $(1) && mkdir -p $(1)/changed_sample
	@cp $(CLIP_CASES)/*.hex $(1)/changed_sample/
	@patch -s -p1 -d $(1)/changed_sample < $(CLIP_CASES_BAD)
	@$(CLIP_CASES_CHECK) --folder $(1)/changed_sample > $(1)/changed_sample.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "self-test: CLIP cases passed a changed sample"; exit 1; fi; \
	  if ! grep -E '$(CLIP_CASES_EXPECTED)' $(1)/changed_sample.log; then \
	    tail -5 $(1)/changed_sample.log; echo "self-test: CLIP cases failed for another reason"; exit 1; fi
	@echo "self-test: CLIP cases failed a changed sample"
endef

clip-cases-self-test:
	$(call clip_cases_self_test,$(CLIP_CASES_DIR)/self_test)

# The self-test with the other checks' self-tests
ifdef SELF_TEST_DIR
$(SELF_TEST_DIR)/clip_cases.failed: $(CLIP_CASES)/make_cases.py $(wildcard $(CLIP_CASES)/*.hex) $(CLIP_CASES_BAD) \
  model/peq_model.py
	$(call clip_cases_self_test,$(SELF_TEST_DIR)/clip_cases)
	@touch $@

SELF_TESTS += $(SELF_TEST_DIR)/clip_cases.failed
endif
