# Spare cells of the top

SPARE_DEF ?= $(SLICE_DIR)/final.def
SPARE_CSV ?= doc/spare_cells.csv
SPARE_LIST = $(PYTHON) scripts/spare_list.py

.PHONY: spare-list spare-list-self-test

# The list is read from the routed top as it stands, so no stage is rebuilt
# from here
spare-list:
	@echo "== spare cells of $(SPARE_DEF)"
	@$(SPARE_LIST) $(SPARE_DEF) --out $(SPARE_CSV)

# The list on a small layout, which must match, and on two bad ones, which
# the generator must refuse for the reason given. The cell classes must
# count the spare cells of a layout apart.
SPARE_CASE = tests/cases/spare_list
SPARE_SELF_TEST_LOG = $(SELF_TEST_DIR)/spare_list.log

# (layout, expected message)
define spare_list_refuses
	@echo "== self-test: spare list on $(notdir $(1))"
	@$(SPARE_LIST) $(1) --out $(SELF_TEST_DIR)/spare_cells_refused.csv > $(SPARE_SELF_TEST_LOG) 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "self-test: spare list passed $(notdir $(1))"; exit 1; fi; \
	  if ! grep -E '$(2)' $(SPARE_SELF_TEST_LOG); then \
	    tail -5 $(SPARE_SELF_TEST_LOG); echo "self-test: spare list failed $(notdir $(1)) for another reason"; exit 1; fi
endef

spare-list-self-test: scripts/spare_list.py scripts/cell_classes.py
	@mkdir -p $(SELF_TEST_DIR)
	@echo "== self-test: spare list on good.def"
	@$(SPARE_LIST) $(SPARE_CASE)/good.def --out $(SELF_TEST_DIR)/spare_cells.csv
	@diff $(SPARE_CASE)/expected.csv $(SELF_TEST_DIR)/spare_cells.csv && echo "self-test: spare list as expected"
	$(call spare_list_refuses,$(SPARE_CASE)/no_spares.def,no spare cells \(spare_\*\) in the layout$$)
	$(call spare_list_refuses,$(SPARE_CASE)/unparsed.def,:13: unparsed line in COMPONENTS: FIXED )
	@echo "== self-test: cell classes on spares.def"
	@$(CELLS) $(CELLS_CASE)/spares.def --netlist $(CELLS_CASE)/netlist.v --lef $(CELL_LEFS) > $(SPARE_SELF_TEST_LOG) 2>&1 \
	  || { tail -5 $(SPARE_SELF_TEST_LOG); echo "self-test: cell classes failed spares.def"; exit 1; }
	@grep -E '^spare cells +2 ' $(SPARE_SELF_TEST_LOG)
	@echo "self-test: spare list passed"

# The spare list with the other self-tests
$(SELF_TEST_DIR)/spare_list.failed: scripts/spare_list.py scripts/cell_classes.py $(wildcard $(SPARE_CASE)/*) \
  $(CELLS_CASE)/spares.def
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory spare-list-self-test > $(SELF_TEST_DIR)/spare_list_self_test.log 2>&1 \
	  || { tail -5 $(SELF_TEST_DIR)/spare_list_self_test.log; exit 1; }
	@grep '^self-test: spare list passed' $(SELF_TEST_DIR)/spare_list_self_test.log
	@touch $@

SELF_TESTS += $(SELF_TEST_DIR)/spare_list.failed

# Picture of the routed top with its spare cells marked
.PHONY: spare-picture
spare-picture: $(SLICE_DIR)/final_spares.png

$(SLICE_DIR)/final_spares.png: $(SLICE_DIR)/final.def $(SLICE_DIR)/spare_cells.txt flow/peq_slice/backend/eco_picture.py
	@echo "== picture of peq_slice with its spare cells"
	@QT_QPA_PLATFORM=offscreen $(PYTHON) flow/peq_slice/backend/eco_picture.py --def $(SLICE_DIR)/final.def \
	  --lef $(SLICE_LEFS) --added $(SLICE_DIR)/spare_cells.txt --out $@

$(SLICE_DIR)/spare_cells.txt: $(SLICE_DIR)/placed.odb
