# HISTORY_CONTROL write test

HISTORY_CONTROL_DIR = build/history_control
HISTORY_CONTROL_FILES = tools/history_control.sh tests/history_control/history_control_tb.sv tests/scan/cell_models.py \
  $(wildcard tests/cases/history_control/*.patch)

# The test on the RTL, and on copies of it with each patch of
# tests/cases/history_control applied, where it must fail
.PHONY: history-control history-control-self-test
history-control:
	@echo "== HISTORY_CONTROL writes"
	@BUILD_DIR=$(HISTORY_CONTROL_DIR) tools/history_control.sh

history-control-self-test:
	@echo "== self-test: HISTORY_CONTROL writes on planted faults"
	@BUILD_DIR=$(HISTORY_CONTROL_DIR) tools/history_control.sh --self-test

# The self-test with the other checks' self-tests
ifdef SELF_TEST_DIR
$(SELF_TEST_DIR)/history_control.failed: $(HISTORY_CONTROL_FILES)
	@mkdir -p $(@D)
	@echo "== self-test: history control"
	@BUILD_DIR=$(SELF_TEST_DIR)/history_control tools/history_control.sh --self-test \
	  > $(SELF_TEST_DIR)/history_control.log 2>&1; status=$$?; \
	  grep -E '^(self-test|HISTORY CONTROL)' $(SELF_TEST_DIR)/history_control.log; exit $$status
	@touch $@

SELF_TESTS += $(SELF_TEST_DIR)/history_control.failed
endif
