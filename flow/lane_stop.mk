# Lane stop and rejoin tests

LANE_STOP_DIR = build/lane_stop
LANE_STOP_FILES = tools/lane_stop.sh tests/lane_stop/lane_stop_tb.sv tests/scan/cell_models.py \
  $(wildcard tests/cases/lane_stop/*.patch)

# The tests on the RTL, and on copies of it with each patch of
# tests/cases/lane_stop applied, where the tests it names must fail
.PHONY: lane-stop lane-stop-self-test
lane-stop:
	@echo "== lane stop and rejoin"
	@BUILD_DIR=$(LANE_STOP_DIR) tools/lane_stop.sh

lane-stop-self-test:
	@echo "== self-test: lane stop and rejoin on planted faults"
	@BUILD_DIR=$(LANE_STOP_DIR) tools/lane_stop.sh --self-test

# The self-test with the other checks' self-tests
ifdef SELF_TEST_DIR
$(SELF_TEST_DIR)/lane_stop.failed: $(LANE_STOP_FILES)
	@mkdir -p $(@D)
	@echo "== self-test: lane stop"
	@BUILD_DIR=$(SELF_TEST_DIR)/lane_stop tools/lane_stop.sh --self-test \
	  > $(SELF_TEST_DIR)/lane_stop.log 2>&1; status=$$?; \
	  grep -E '^(self-test|LANE STOP)' $(SELF_TEST_DIR)/lane_stop.log; exit $$status
	@touch $@

SELF_TESTS += $(SELF_TEST_DIR)/lane_stop.failed
endif
