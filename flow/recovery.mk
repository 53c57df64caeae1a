# Causes of the top's buffers, area and power

# Inputs: a routed top, the lane partition's views, the top's and the
# partition's whole sign-off runs, and the top's cell classes. The defaults
# are this build folder's. To measure a release build kept elsewhere, pass
# its folders on the command line, as the release 1.1 figures of the record
# Release 1.2: area and power recovery were measured.
CAUSES_LAYOUT_DIR ?= $(SLICE_DIR)
CAUSES_LANE_DIR ?= $(LANE_DIR)
CAUSES_SIGNOFF_DIR ?= build/signoff_slice_full
CAUSES_LANE_SIGNOFF_DIR ?= build/signoff_lane_full
CAUSES_CELLS ?= build/checks/targets$(if $(filter-out $(SLICE_DIR),$(CAUSES_LAYOUT_DIR)),_$(notdir \
  $(CAUSES_LAYOUT_DIR)))/cells_peq_slice.csv
CAUSES_LIMITS = signoff/peq_slice.limits.toml

CAUSES_DIR = build/causes
CAUSES = $(PYTHON) scripts/recovery_causes.py
CAUSES_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SLICE_SRAM_LEFS) $(abspath $(CAUSES_LANE_DIR)/views/peq_lane.lef)

# An ECO's layout lists the cells that it added; any other layout has no list
CAUSES_ECO_CELLS = $(wildcard $(CAUSES_LAYOUT_DIR)/eco_cells.txt)

# The inputs are named by absolute path, which no stage rule makes, so they
# are read as they stand and never rebuilt from here
CAUSES_INPUTS = $(abspath $(CAUSES_LAYOUT_DIR)/final.odb $(CAUSES_LANE_DIR)/views/peq_lane.lef \
  $(CAUSES_SIGNOFF_DIR)/report.json $(CAUSES_SIGNOFF_DIR)/power/instances.tsv \
  $(CAUSES_LANE_SIGNOFF_DIR)/report.json $(CAUSES_CELLS))

.PHONY: causes causes-self-test

$(CAUSES_INPUTS):
	@echo "causes: $@ is missing: build and sign off the layout first, or pass its folders on the command line"
	@exit 1

causes: $(CAUSES_INPUTS) scripts/net_groups.tcl scripts/recovery_causes.py $(CAUSES_LIMITS)
	@echo "== causes of buffers, area and power on $(CAUSES_LAYOUT_DIR)"
	@rm -rf $(CAUSES_DIR)/layout && mkdir -p $(CAUSES_DIR)/layout

# Write the layout's instances and nets
	@NET_GROUPS_OUT=$(CAUSES_DIR)/layout NET_GROUPS_TOP=peq_slice NET_GROUPS_ODB=$(abspath $(CAUSES_LAYOUT_DIR)/final.odb) \
	  NET_GROUPS_LEFS="$(CAUSES_LEFS)" $(PNR) scripts/net_groups.tcl > $(CAUSES_DIR)/net_groups.log 2>&1 \
	  || { tail -20 $(CAUSES_DIR)/net_groups.log; exit 1; }
	@grep '^net groups: ' $(CAUSES_DIR)/net_groups.log

# Join them with sign-off's power and the cell classes
	@$(CAUSES) --instances $(CAUSES_DIR)/layout/instances.tsv --nets $(CAUSES_DIR)/layout/nets.tsv \
	  --power $(CAUSES_SIGNOFF_DIR)/power/instances.tsv --report $(CAUSES_SIGNOFF_DIR)/report.json \
	  --lane-report $(CAUSES_LANE_SIGNOFF_DIR)/report.json --cells $(CAUSES_CELLS) --limits $(CAUSES_LIMITS) \
	  $(if $(CAUSES_ECO_CELLS),--eco-cells $(CAUSES_ECO_CELLS)) --out $(CAUSES_DIR) > $(CAUSES_DIR)/causes.txt \
	  || { rm -f $(CAUSES_DIR)/causes.txt; exit 1; }
	@cat $(CAUSES_DIR)/causes.txt

# The script on a small case, which must pass with known groups, and on four
# bad inputs, which it must refuse for the reason given
CAUSES_CASE = tests/cases/recovery_causes
CAUSES_SELF_DIR = $(CAUSES_DIR)/self_test

# (instances, nets, partition report, label)
causes_case = $(CAUSES) --instances $(CAUSES_CASE)/$(1) --nets $(CAUSES_CASE)/$(2) --power $(CAUSES_CASE)/power.tsv \
  --report $(CAUSES_CASE)/report.json --lane-report $(CAUSES_CASE)/$(3) --cells $(CAUSES_CASE)/cells.csv \
  --limits $(CAUSES_CASE)/limits.toml --eco-cells $(CAUSES_CASE)/eco_cells.txt --out $(CAUSES_SELF_DIR)/$(4) \
  > $(CAUSES_SELF_DIR)/$(4).log 2>&1

# (instances, nets, partition report, label, expected message)
define causes_expect_failure
	@echo "== self-test: causes on $(4)"
	@$(call causes_case,$(1),$(2),$(3),$(4)); status=$$?; \
	  if [ $$status -eq 0 ]; then echo "self-test: causes passed $(4)"; exit 1; fi; \
	  if ! grep -E '$(5)' $(CAUSES_SELF_DIR)/$(4).log; then \
	    tail -5 $(CAUSES_SELF_DIR)/$(4).log; echo "self-test: causes failed $(4) for another reason"; exit 1; fi
endef

# Buffer rows of the good case: the partial sums, the scan links, the ECO's and the total
CAUSES_GOOD_ROWS = ^(partial sums into the combiner +2 +0 +0 +2 |scan links +0 +1 +1 +2 |ECO cells +0 +0 +1 +1 +1 |total +4 +2 +3 +9 )

causes-self-test: scripts/recovery_causes.py $(wildcard $(CAUSES_CASE)/*)
	@rm -rf $(CAUSES_SELF_DIR) && mkdir -p $(CAUSES_SELF_DIR)
	@echo "== self-test: causes on the good case"
	@$(call causes_case,instances.tsv,nets.tsv,lane_report.json,good) \
	  || { tail -5 $(CAUSES_SELF_DIR)/good.log; echo "self-test: causes failed the good case"; exit 1; }
	@test $$(grep -cE '$(CAUSES_GOOD_ROWS)' $(CAUSES_SELF_DIR)/good.log) -eq 4 \
	  || { echo "self-test: causes gave other buffer groups on the good case"; exit 1; }
	@grep -E '$(CAUSES_GOOD_ROWS)' $(CAUSES_SELF_DIR)/good.log
	$(call causes_expect_failure,instances.tsv,nets.tsv,missing.json,missing,No such file or directory: .*missing.json)
	$(call causes_expect_failure,instances.tsv,nets_unparsed.tsv,lane_report.json,unparsed,nets_unparsed.tsv:8: 5 fields. expected 6$$)
	$(call causes_expect_failure,instances_unknown.tsv,nets.tsv,lane_report.json,unknown,cannot classify u_regfile.eco_5_: master AND2x2_ASAP7_75t_R has type COVER)
	$(call causes_expect_failure,instances.tsv,nets_undriven.tsv,lane_report.json,undriven,cannot trace rebuffer1: net ps0 has no driver)
	@echo "self-test: causes passed"
