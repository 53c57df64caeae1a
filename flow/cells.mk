# Placed cells of each level by class

CELLS_DIR ?= build/checks
CELLS = $(PYTHON) scripts/cell_classes.py
CELLS_LANE_DEF ?= $(LANE_DIR)/final.def
CELLS_SLICE_DEF ?= $(SLICE_DIR)/final.def
CELLS_LANE_NETLIST ?= $(LANE_NETLIST)
CELLS_SLICE_NETLIST ?= $(SLICE_NETLIST)
CELLS_LANE_LEFS = $(CELL_LEFS)
CELLS_SLICE_LEFS = $(SLICE_LEFS)

# The inputs are named by absolute path, which no stage rule makes, so the
# layouts are read as they stand and never rebuilt from here
cells_inputs = $(abspath $(1) $(2) $(3))

.PHONY: cell-classes cell-classes-self-test

cell-classes: $(CELLS_DIR)/cells_peq_lane.txt $(CELLS_DIR)/cells_peq_slice.txt

$(CELLS_DIR)/cells_peq_lane.txt: scripts/cell_classes.py \
  $(call cells_inputs,$(CELLS_LANE_DEF),$(CELLS_LANE_NETLIST),$(CELLS_LANE_LEFS))
	@echo "== cell classes of peq_lane"
	@mkdir -p $(@D)
	@$(CELLS) $(CELLS_LANE_DEF) --netlist $(CELLS_LANE_NETLIST) --lef $(CELLS_LANE_LEFS) \
	  --csv $(@:.txt=.csv) > $@
	@sed -n '/^Components by class/,/^total/p' $@

$(CELLS_DIR)/cells_peq_slice.txt: scripts/cell_classes.py \
  $(call cells_inputs,$(CELLS_SLICE_DEF),$(CELLS_SLICE_NETLIST),$(CELLS_SLICE_LEFS))
	@echo "== cell classes of peq_slice"
	@mkdir -p $(@D)
	@$(CELLS) $(CELLS_SLICE_DEF) --netlist $(CELLS_SLICE_NETLIST) --lef $(CELLS_SLICE_LEFS) \
	  --partition peq_lane --csv $(@:.txt=.csv) > $@
	@sed -n '/^Components by class/,/^total/p' $@

# The script on a whole layout, which must pass, and on two bad ones, which
# must fail for the reason given
CELLS_CASE = tests/cases/cell_classes_bad_def
CELLS_SELF_TEST_LOG = $(CELLS_DIR)/cells_self_test.log

# (layout, expected message)
define cells_expect_failure
	@echo "== self-test: cell classes on $(notdir $(1))"
	@$(CELLS) $(1) --netlist $(CELLS_CASE)/netlist.v --lef $(CELL_LEFS) > $(CELLS_SELF_TEST_LOG) 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "self-test: cell classes passed $(notdir $(1))"; exit 1; fi; \
	  if ! grep -E '$(2)' $(CELLS_SELF_TEST_LOG); then \
	    tail -5 $(CELLS_SELF_TEST_LOG); echo "self-test: cell classes failed $(notdir $(1)) for another reason"; exit 1; fi
endef

cell-classes-self-test: scripts/cell_classes.py
	@mkdir -p $(CELLS_DIR)
	@echo "== self-test: cell classes on good.def"
	@$(CELLS) $(CELLS_CASE)/good.def --netlist $(CELLS_CASE)/netlist.v --lef $(CELL_LEFS) > $(CELLS_SELF_TEST_LOG) 2>&1 \
	  || { tail -5 $(CELLS_SELF_TEST_LOG); echo "self-test: cell classes failed good.def"; exit 1; }
	@grep -E '^total +5 ' $(CELLS_SELF_TEST_LOG)
	@echo "== self-test: cell classes on unlisted.def"
	@$(CELLS) $(CELLS_CASE)/unlisted.def --netlist $(CELLS_CASE)/netlist.v --lef $(CELL_LEFS) > $(CELLS_SELF_TEST_LOG) 2>&1 \
	  || { tail -5 $(CELLS_SELF_TEST_LOG); echo "self-test: cell classes failed unlisted.def"; exit 1; }
	@grep -E '^inserted +no class +1$$' $(CELLS_SELF_TEST_LOG)
	@grep -E '^inserted +total +2$$' $(CELLS_SELF_TEST_LOG)
	$(call cells_expect_failure,$(CELLS_CASE)/count.def,COMPONENTS declares 6 components. 5 were read$$)
	$(call cells_expect_failure,$(CELLS_CASE)/unparsed.def,:10: unparsed line in COMPONENTS: hold1 )
	@echo "self-test: cell classes passed"

# The cell classes with the other targets, and their self-test
$(SELF_TEST_DIR)/cell_classes.failed: scripts/cell_classes.py $(wildcard $(CELLS_CASE)/*)
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory cell-classes-self-test > $(SELF_TEST_DIR)/cell_classes.log 2>&1 \
	  || { tail -5 $(SELF_TEST_DIR)/cell_classes.log; exit 1; }
	@grep '^self-test: cell classes passed' $(SELF_TEST_DIR)/cell_classes.log
	@touch $@

target-results: $(CELLS_DIR)/cells_peq_lane.txt $(CELLS_DIR)/cells_peq_slice.txt
SELF_TESTS += $(SELF_TEST_DIR)/cell_classes.failed

# Buffers and inverters of the top by master, reported against release
# 2.0's: timing, DRV and hold buffers, whatever their names, and synthesis
# buffers. The goals of release 2.0 stay for the self-test.
SLICE_BUFFER_GOAL = 8703
SLICE_SYNTHESIS_BUFFER_GOAL = 3537
SLICE_BUFFER_REFERENCE = "release 2.0" 7636 3533
# Level of the top layout that the report names
BUFFER_LEVEL = peq_slice

$(CELLS_DIR)/buffers.passed: $(CELLS_DIR)/cells_peq_slice.txt scripts/buffer_goal.py scripts/cell_classes.py
	@echo "== buffers of peq_slice against release 2.0"
	@$(PYTHON) scripts/buffer_goal.py $(CELLS_DIR)/cells_peq_slice.csv --level $(BUFFER_LEVEL) \
	  --reference $(SLICE_BUFFER_REFERENCE) > $(CELLS_DIR)/buffers.log 2>&1; \
	  status=$$?; cat $(CELLS_DIR)/buffers.log; exit $$status
	@touch $@

target-results: $(CELLS_DIR)/buffers.passed

# A table without its buffers section, and one without its hold row, must fail
BUFFER_CASE = tests/cases/buffer_goal
buffer_goal_options = --level peq_slice --max $(SLICE_BUFFER_GOAL) --synthesis-max $(SLICE_SYNTHESIS_BUFFER_GOAL)

$(SELF_TEST_DIR)/buffer_goal.failed: scripts/buffer_goal.py scripts/cell_classes.py $(BUFFER_CASE)/no_buffers.csv
	$(call expect_failure,buffer_goal,$(PYTHON) scripts/buffer_goal.py $(BUFFER_CASE)/no_buffers.csv \
	  $(buffer_goal_options),has no buffers section$$)

$(SELF_TEST_DIR)/buffer_report.failed: scripts/buffer_goal.py scripts/cell_classes.py $(BUFFER_CASE)/no_hold.csv
	$(call expect_failure,buffer_report,$(PYTHON) scripts/buffer_goal.py $(BUFFER_CASE)/no_hold.csv \
	  --level peq_slice --reference $(SLICE_BUFFER_REFERENCE),has no buffers row inserted.hold buffers$$)

$(SELF_TEST_DIR)/buffer_goal_row.failed: scripts/buffer_goal.py scripts/cell_classes.py $(BUFFER_CASE)/no_hold.csv
	$(call expect_failure,buffer_goal_row,$(PYTHON) scripts/buffer_goal.py $(BUFFER_CASE)/no_hold.csv \
	  $(buffer_goal_options),has no buffers row inserted.hold buffers$$)

# A buffer under a name of no class must count as inserted. good.def meets a
# goal of one inserted buffer, and unlisted.def, which adds net_fix_1, must
# miss it.
BUFFER_SELF_TEST_CSV = $(SELF_TEST_DIR)/buffer_goal_unlisted.csv

$(SELF_TEST_DIR)/buffer_goal_unlisted.failed: scripts/buffer_goal.py scripts/cell_classes.py \
  $(CELLS_CASE)/good.def $(CELLS_CASE)/unlisted.def $(CELLS_CASE)/netlist.v
	@mkdir -p $(@D)
	@echo "== self-test: buffer goal on good.def"
	@$(CELLS) $(CELLS_CASE)/good.def --netlist $(CELLS_CASE)/netlist.v --lef $(CELL_LEFS) \
	  --csv $(BUFFER_SELF_TEST_CSV) > $(SELF_TEST_DIR)/buffer_goal_good.log 2>&1 \
	  || { tail -5 $(SELF_TEST_DIR)/buffer_goal_good.log; exit 1; }
	@$(PYTHON) scripts/buffer_goal.py $(BUFFER_SELF_TEST_CSV) --level tiny --max 1 --synthesis-max 1
	@$(CELLS) $(CELLS_CASE)/unlisted.def --netlist $(CELLS_CASE)/netlist.v --lef $(CELL_LEFS) \
	  --csv $(BUFFER_SELF_TEST_CSV) > $(SELF_TEST_DIR)/buffer_goal_unlisted_cells.log 2>&1 \
	  || { tail -5 $(SELF_TEST_DIR)/buffer_goal_unlisted_cells.log; exit 1; }
	$(call expect_failure,buffer_goal_unlisted,$(PYTHON) scripts/buffer_goal.py $(BUFFER_SELF_TEST_CSV) \
	  --level tiny --max 1 --synthesis-max 1,^buffers: tiny 2 timing.*1 no class.*goal at most 1: missed$$)

SELF_TESTS += $(SELF_TEST_DIR)/buffer_goal.failed $(SELF_TEST_DIR)/buffer_goal_row.failed $(SELF_TEST_DIR)/buffer_report.failed \
  $(SELF_TEST_DIR)/buffer_goal_unlisted.failed
