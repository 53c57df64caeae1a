# Pin sides, macros, layers and rows of the top layout

# Limits of the release 2.0 outline (um2) and of the pin and supply layers
TOP_DIE_AREA_LIMIT = 32000
TOP_EAST_PIN_LAYER = M6
TOP_SUPPLY_LAYER_LIMIT = M9
# Row utilization, taps included, up to which cells can still be legalized and repaired (%)
TOP_ROW_UTILIZATION_LIMIT = 70

# The check with its limits (LEFs, history orientations H0 to H3)
top_layout_check = $(PYTHON) scripts/check_top_layout.py --lef $(1) --history-orients $(2) \
  --signal-layers $(SLICE_SIGNAL_LAYERS) --clock-layers $(SLICE_CLOCK_LAYERS) \
  --supply-top $(TOP_SUPPLY_LAYER_LIMIT) --east-layer $(TOP_EAST_PIN_LAYER) \
  --die-area-limit $(TOP_DIE_AREA_LIMIT) --row-utilization-limit $(TOP_ROW_UTILIZATION_LIMIT)

$(CHECK_KEYS)/top_layout.key: FORCE
	@$(STAGE_KEY) $@ $(TOP_LAYOUT_DIR)/final.def $(SLICE_LANE_LEF) -- $(SLICE_HISTORY_ORIENTS) \
	  $(SLICE_SIGNAL_LAYERS) $(SLICE_CLOCK_LAYERS) $(TOP_SUPPLY_LAYER_LIMIT) $(TOP_EAST_PIN_LAYER) \
	  $(TOP_DIE_AREA_LIMIT) $(TOP_ROW_UTILIZATION_LIMIT)

$(CHECK_DIR)/top_layout.passed: $(CHECK_KEYS)/top_layout.key scripts/check_top_layout.py
	@echo "== top layout"
	@$(call top_layout_check,$(TECH_LEF) $(SLICE_LEFS),$(SLICE_HISTORY_ORIENTS)) \
	  --def $(TOP_LAYOUT_DIR)/final.def > $(CHECK_DIR)/top_layout.log 2>&1; status=$$?; \
	  cat $(CHECK_DIR)/top_layout.log; exit $$status
	@touch $@

target-results: $(CHECK_DIR)/top_layout.passed

# A small layout that must pass, and copies of it with one fault each,
# which must fail for the reason given
TOP_LAYOUT_CASE = $(SELF_TEST_CASES)/top_layout
TOP_LAYOUT_CASE_CHECK = $(call top_layout_check,$(TECH_LEF) $(CELL_LEFS) $(TOP_LAYOUT_CASE)/macros.lef,MY R0 MY R0)

# (case, expected message)
define top_layout_expect_failure
	@echo "== self-test: top layout on $(1).def"
	@$(TOP_LAYOUT_CASE_CHECK) --def $(TOP_LAYOUT_CASE)/$(1).def > $(SELF_TEST_DIR)/top_layout_$(1).log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "self-test: top layout passed $(1).def"; exit 1; fi; \
	  if ! grep -E '$(2)' $(SELF_TEST_DIR)/top_layout_$(1).log; then \
	    tail -5 $(SELF_TEST_DIR)/top_layout_$(1).log; \
	    echo "self-test: top layout failed $(1).def for another reason"; exit 1; fi
endef

$(SELF_TEST_DIR)/top_layout.failed: scripts/check_top_layout.py $(wildcard $(TOP_LAYOUT_CASE)/*)
	@mkdir -p $(@D)
	@echo "== self-test: top layout on good.def"
	@$(TOP_LAYOUT_CASE_CHECK) --def $(TOP_LAYOUT_CASE)/good.def > $(SELF_TEST_DIR)/top_layout_good.log 2>&1 \
	  || { tail -5 $(SELF_TEST_DIR)/top_layout_good.log; echo "self-test: top layout failed good.def"; exit 1; }
	@grep -E '^layout .top.: (signal pins west 3, north 5, east 3, south 5|PASS)' $(SELF_TEST_DIR)/top_layout_good.log
	$(call top_layout_expect_failure,wrong_side,FAIL: pin scan_en is on the east edge. not the south$$)
	$(call top_layout_expect_failure,east_m4,FAIL: pin out_data\[0\] is on M4. not M6$$)
	$(call top_layout_expect_failure,history_orient,FAIL: u_history\.g_ram\[1\]\.u_ram\.u_macro .H1. is MY. not R0$$)
	$(call top_layout_expect_failure,signal_m8,FAIL: signal wiring above M7: out_valid on M8$$)
	$(call top_layout_expect_failure,unparsed_components,FAIL .can.t run: .*:18: unparsed line in COMPONENTS: u_out\.valid_inv )
	@echo "self-test: top layout passed"
	@touch $@

SELF_TESTS += $(SELF_TEST_DIR)/top_layout.failed

.PHONY: top-layout top-layout-self-test

top-layout:
	@rm -f $(CHECK_DIR)/top_layout.passed
	@$(MAKE) --no-print-directory $(CHECK_DIR)/top_layout.passed

top-layout-self-test:
	@rm -f $(SELF_TEST_DIR)/top_layout.failed
	@$(MAKE) --no-print-directory $(SELF_TEST_DIR)/top_layout.failed
