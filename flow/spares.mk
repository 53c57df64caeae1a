# Spare cells of the top

# SPARE_USED names the cells that a metal-only change uses, with its release
# and change, and stays empty while every spare is free
SPARE_DEF ?= $(SLICE_DIR)/final.def
SPARE_USED ?=
SPARE_RELEASE ?=
SPARE_CHANGE ?=
SPARE_CSV ?= doc/spare_cells.csv
SPARE_RST ?= doc/spare_cells.rst
SPARE_LIST = $(PYTHON) scripts/spare_list.py
# (used-cells list, release, change)
spare_used_options = $(if $(1),--used $(1) --release $(2) --change $(3))

.PHONY: spare-list spare-list-self-test

# The list and its page are read from the routed top as it stands, so no
# stage is rebuilt from here
spare-list:
	@echo "== spare cells of $(SPARE_DEF)$(if $(SPARE_USED), with the used ones of $(SPARE_USED))"
	@$(SPARE_LIST) $(SPARE_DEF) $(call spare_used_options,$(SPARE_USED),$(SPARE_RELEASE),$(SPARE_CHANGE)) --lef $(SLICE_LEFS) \
	  --out $(SPARE_CSV) --rst $(SPARE_RST)

# The list and page on small layouts, which must match, and on bad layouts
# and used-cells lists, which the generator must refuse for the reason given
# and without writing anything. The cell classes must count the spare cells
# of a layout apart.
SPARE_CASE = tests/cases/spare_list
SPARE_SELF_TEST_LOG = $(SELF_TEST_DIR)/spare_list.log
SPARE_REFUSED = $(SELF_TEST_DIR)/spare_cells_refused
SPARE_CHECK_RST = $(PYTHON) -c "import docutils.core, sys; \
  docutils.core.publish_string(open(sys.argv[1]).read(), writer_name='null', \
  settings_overrides={'report_level': 2, 'halt_level': 5})"

# (case, arguments, expected message)
define spare_list_refuses
	@echo "== self-test: spare list refuses $(1)"
	@rm -f $(SPARE_REFUSED).csv $(SPARE_REFUSED).rst
	@$(SPARE_LIST) $(2) --lef $(CELL_LEFS) --out $(SPARE_REFUSED).csv --rst $(SPARE_REFUSED).rst \
	  > $(SPARE_SELF_TEST_LOG) 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "self-test: spare list passed $(1)"; exit 1; fi; \
	  if ! grep -E '$(3)' $(SPARE_SELF_TEST_LOG); then \
	    tail -5 $(SPARE_SELF_TEST_LOG); echo "self-test: spare list failed $(1) for another reason"; exit 1; fi; \
	  if [ -e $(SPARE_REFUSED).csv ] || [ -e $(SPARE_REFUSED).rst ]; then \
	    echo "self-test: spare list wrote an output for $(1)"; exit 1; fi
endef

comma := ,

# (used-cells list on used.def, expected message after the list's name)
define spare_used_refuses
$(call spare_list_refuses,$(1),$(SPARE_CASE)/used.def $(call spare_used_options,$(SPARE_CASE)/$(1),1.3,TRIGGER_MISSED),$(1)$(2))
endef

# (output, expected output)
define spare_list_matches
	@diff $(2) $(1) && echo "self-test: $(notdir $(1)) as expected"
endef

spare-list-self-test: scripts/spare_list.py scripts/cell_classes.py
	@mkdir -p $(SELF_TEST_DIR)
	@echo "== self-test: spare list on good.def"
	@$(SPARE_LIST) $(SPARE_CASE)/good.def --out $(SELF_TEST_DIR)/spare_cells.csv
	$(call spare_list_matches,$(SELF_TEST_DIR)/spare_cells.csv,$(SPARE_CASE)/expected.csv)
	@echo "== self-test: spare list and page on used.def with used.txt"
	@$(SPARE_LIST) $(SPARE_CASE)/used.def $(call spare_used_options,$(SPARE_CASE)/used.txt,1.3,TRIGGER_MISSED) --lef $(CELL_LEFS) \
	  --out $(SELF_TEST_DIR)/spare_cells_used.csv --rst $(SELF_TEST_DIR)/spare_cells_used.rst
	$(call spare_list_matches,$(SELF_TEST_DIR)/spare_cells_used.csv,$(SPARE_CASE)/expected_used.csv)
	$(call spare_list_matches,$(SELF_TEST_DIR)/spare_cells_used.rst,$(SPARE_CASE)/expected_used.rst)
	@$(SPARE_CHECK_RST) $(SELF_TEST_DIR)/spare_cells_used.rst > $(SPARE_SELF_TEST_LOG) 2>&1 \
	  && [ ! -s $(SPARE_SELF_TEST_LOG) ] || { cat $(SPARE_SELF_TEST_LOG); echo "self-test: spare page is not clean RST"; exit 1; }
	@echo "self-test: spare_cells_used.rst is clean RST"
	$(call spare_list_refuses,no_spares.def,$(SPARE_CASE)/no_spares.def,no spare cells \(spare_\*\) in the layout$$)
	$(call spare_list_refuses,unparsed.def,$(SPARE_CASE)/unparsed.def,:13: unparsed line in COMPONENTS: FIXED )
	$(call spare_used_refuses,used_unknown.txt,:2: spare_2_nand2_0 names no spare cell of the layout$$)
	$(call spare_used_refuses,used_master.txt,:1: spare_1_nand2_0 is NOR2x1_ASAP7_75t_R$(comma) the layout.s is NAND2x1_ASAP7_75t_R$$)
	$(call spare_used_refuses,used_place.txt,:2: spare_0_sdfh_0 is at \(6.642$(comma) 0.270\) um$(comma) the layout.s is at \(6.642$(comma) 0.000\) um$$)
	$(call spare_used_refuses,used_unparsed.txt,:1: unparsed used-cells line: spare_1_nand2_0 NAND2x1_ASAP7_75t_R flag 7.560$$)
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

$(SLICE_DIR)/final_spares.png: $(SLICE_DIR)/final.def $(SLICE_DIR)/spare_cells.txt flow/peq_slice/backend/spare_picture.py
	@echo "== picture of peq_slice with its spare cells"
	@QT_QPA_PLATFORM=offscreen $(PYTHON) flow/peq_slice/backend/spare_picture.py --def $(SLICE_DIR)/final.def \
	  --lef $(SLICE_LEFS) --added $(SLICE_DIR)/spare_cells.txt --out $@

$(SLICE_DIR)/spare_cells.txt: $(SLICE_DIR)/placed.odb
