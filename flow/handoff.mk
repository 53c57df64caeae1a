# Hand-off views for chip integration

# Final layouts that the hand-off reads, and where it writes. The top is the
# layout that make targets checks (flow/checks.mk), and a top layout other
# than the delivered one writes a hand-off folder of its own.
HANDOFF_SLICE_DIR ?= $(TOP_LAYOUT_DIR)
HANDOFF_LANE_DIR ?= build/peq_lane
HANDOFF_SLICE_KEYS ?= $(HANDOFF_SLICE_DIR)/keys
HANDOFF_LANE_KEYS ?= $(HANDOFF_LANE_DIR)/keys
HANDOFF_CHECK_RESULTS ?= $(CHECK_DIR)
HANDOFF_DIR ?= build/handoff$(TOP_LAYOUT_SUFFIX)
HANDOFF_JOBS ?= 4

ifeq ($(HANDOFF_STANDALONE),)

# The top's final files and views are made here, before the hand-off
HANDOFF_SLICE_FILES = $(addprefix $(HANDOFF_SLICE_DIR)/,final.odb final.def final.spef final.gds views/peq_slice.lef \
  $(foreach corner,$(SLICE_VIEW_CORNERS),views/peq_slice_$(corner).lib))

# Each target runs in a make of this file alone. That make holds no rule of
# the layout, so nothing that the hand-off reads can be rebuilt from there.
HANDOFF_MAKE = $(MAKE) --no-print-directory -f flow/handoff.mk -j $(HANDOFF_JOBS) HANDOFF_STANDALONE=1 \
  HANDOFF_SLICE_DIR=$(HANDOFF_SLICE_DIR) HANDOFF_CHECK_RESULTS=$(HANDOFF_CHECK_RESULTS) HANDOFF_DIR=$(HANDOFF_DIR)

.PHONY: handoff handoff-check handoff-self-test handoff-doc

handoff: $(HANDOFF_SLICE_FILES)
	@echo "== hand-off of $(HANDOFF_SLICE_DIR) and $(HANDOFF_LANE_DIR) into $(HANDOFF_DIR)"
	@start=$$(date +%s); $(HANDOFF_MAKE) handoff-files; status=$$?; \
	  echo "handoff: $$(($$(date +%s) - start)) s"; exit $$status

handoff-check handoff-self-test handoff-doc: handoff
	@start=$$(date +%s); $(HANDOFF_MAKE) -k $@-run; status=$$?; \
	  echo "$@: $$(($$(date +%s) - start)) s"; exit $$status

else

ifeq ($(and $(HANDOFF_SLICE_DIR),$(HANDOFF_CHECK_RESULTS)),)
$(error handoff: no top layout or check folder is given. Run make handoff from the project's root)
endif

FLOW_HOME ?= /opt/orfs/flow
PYTHON = python3
include tools/tools.mk
include tools/handoff.mk
include flow/common/asap7.mk

.DELETE_ON_ERROR:
.PHONY: handoff-files handoff-check-run handoff-self-test-run handoff-doc-run

H = $(HANDOFF_DIR)
WORK = $(H)/work
LEVELS = peq_slice peq_lane
MODES = func func_1250 shift
FUNC_MODES = $(filter-out shift,$(MODES))
CORNERS = ss tt ff
DIR_peq_slice = $(HANDOFF_SLICE_DIR)
DIR_peq_lane = $(HANDOFF_LANE_DIR)
KEYS_peq_slice = $(HANDOFF_SLICE_KEYS)
KEYS_peq_lane = $(HANDOFF_LANE_KEYS)

# Corners: the views' names and the kit's libraries
VIEW_ss = slow
VIEW_tt = typical
VIEW_ff = fast
KIT_LIBS_ss = $(SLOW_LIBS)
KIT_LIBS_tt = $(call kit_libs,TT)
KIT_LIBS_ff = $(FAST_LIBS)

# SRAMs and the blocks placed in each level
SRAMS = fakeram7_64x256 fakeram_256x128
SRAM_LEFS = $(foreach sram,$(SRAMS),$(KIT_LEF_DIR)/$(sram).lef)
SRAM_LIBS = $(foreach sram,$(SRAMS),$(KIT_LIB_DIR)/$(sram).lib)
GDS_BLOCKS_peq_slice = peq_lane=4 fakeram7_64x256=1 fakeram_256x128=4
GDS_BLOCKS_peq_lane =
PHYSICAL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt)) $(TAP_CELL)

# Views of the final layouts, as their sessions read them
LAYOUT_LEFS_peq_lane = $(TECH_LEF) $(CELL_LEFS)
LAYOUT_LEFS_peq_slice = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(HANDOFF_LANE_DIR)/views/peq_lane.lef
layout_libs = $(KIT_LIBS_$(2)) $(if $(filter peq_slice,$(1)),$(SRAM_LIBS) $(HANDOFF_LANE_DIR)/views/peq_lane_$(VIEW_$(2)).lib)

# Every final file that the hand-off reads. A missing one stops it, since
# the layout is never built from here.
FINAL_FILES = $(foreach level,$(LEVELS),$(addprefix $(DIR_$(level))/,final.odb final.def final.spef final.gds \
  views/$(level).lef $(foreach corner,$(CORNERS),views/$(level)_$(VIEW_$(corner)).lib views/views_$(VIEW_$(corner)).log)))
$(FINAL_FILES):
	@echo "handoff: $@ is missing. The hand-off reads the final layouts and never builds them: build and sign off the level first."
	@exit 1

# Run identity, for the comments of generated files
HANDOFF_COMMIT := $(shell git rev-parse --short=12 HEAD)
HANDOFF_TREE := $(if $(shell git status --porcelain --untracked-files=no),with uncommitted changes,clean)
HANDOFF_RUN = make handoff at commit $(HANDOFF_COMMIT) (tree $(HANDOFF_TREE))
layout_digest = $(shell sha256sum $(1) 2>/dev/null | cut -c1-12)
HANDOFF_LAYOUTS = the layouts whose final DEF digests begin $(call layout_digest,$(HANDOFF_SLICE_DIR)/final.def) (peq_slice) \
  and $(call layout_digest,$(HANDOFF_LANE_DIR)/final.def) (peq_lane)

# Stream, abstract, netlists and parasitics of each level
define level_rules
$(H)/gds/$(1).gds: $(DIR_$(1))/final.gds $(DIR_$(1))/final.def scripts/handoff_views.py
	@mkdir -p $$(@D)
	@$(PYTHON) scripts/handoff_views.py gds --gds $$< --top $(1) --instances $(GDS_BLOCKS_$(1)) \
	  --made-from $(DIR_$(1))/final.def $(if $(filter peq_slice,$(1)),$(HANDOFF_LANE_DIR)/final.gds) \
	  --key $(KEYS_$(1))/gds.key
	@cp $$< $$@

$(H)/lef/$(1).lef: $(DIR_$(1))/views/$(1).lef $(DIR_$(1))/final.def $(DIR_$(1))/final.odb scripts/handoff_views.py
	@mkdir -p $$(@D)
	@$(PYTHON) scripts/handoff_views.py lef --lef $$< --def $(DIR_$(1))/final.def --cell $(1) \
	  --made-from $(DIR_$(1))/final.odb --key $(KEYS_$(1))/views_slow.key
	@cp $$< $$@

$(H)/netlist/$(1).v $(H)/netlist/$(1)_pg.v &: $(DIR_$(1))/final.odb scripts/handoff_layout.tcl
	@mkdir -p $(H)/netlist $(WORK)
	@echo "== netlists of $(1)"
	@HANDOFF_LEVEL=$(1) HANDOFF_OUT=$(H)/netlist HANDOFF_ODB=$$< HANDOFF_LEFS="$(LAYOUT_LEFS_$(1))" \
	  HANDOFF_LIBS="$(KIT_LIBS_ss)" HANDOFF_PHYSICAL_CELLS="$(PHYSICAL_CELLS)" \
	  $(PNR) scripts/handoff_layout.tcl > $(WORK)/layout_$(1).log 2>&1 || { tail -20 $(WORK)/layout_$(1).log; exit 1; }
	@grep -E '^layout: ' $(WORK)/layout_$(1).log

$(H)/spef/$(1)_%.spef: $(DIR_$(1))/final.spef
	@mkdir -p $$(@D)
	@cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Timing views, each checked against its corner and the session that wrote it
define corner_rules
$(H)/lib/$(1)_$(2).lib: $(DIR_$(1))/views/$(1)_$(VIEW_$(2)).lib $(DIR_$(1))/views/views_$(VIEW_$(2)).log \
  $(DIR_$(1))/final.def $(DIR_$(1))/final.odb scripts/handoff_views.py
	@mkdir -p $$(@D) $(WORK)
	@$(SESSION_READS) $(DIR_$(1))/views/views_$(VIEW_$(2)).log > $(WORK)/reads_$(1)_$(2).txt
	@$(PYTHON) scripts/handoff_views.py liberty --lib $$< --def $(DIR_$(1))/final.def --cell $(1) \
	  --corner $(VIEW_$(2)) --reads $(WORK)/reads_$(1)_$(2).txt \
	  --made-from $(DIR_$(1))/final.odb --key $(KEYS_$(1))/views_$(VIEW_$(2)).key
	@cp $$< $$@
endef
$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(eval $(call corner_rules,$(level),$(corner)))))

# Constraints: the clock arrivals that the signed-off port budgets count
# from, measured on the final layout, then written in as numbers
define sdc_rules
$(WORK)/arrivals_$(1)_$(2)_$(VIEW_$(3)).txt: $(DIR_$(1))/final.odb $(DIR_$(1))/final.spef constraints/$(1)_$(2).sdc \
  $(filter $(HANDOFF_LANE_DIR)/%,$(LAYOUT_LEFS_$(1)) $(call layout_libs,$(1),$(3))) scripts/handoff_arrivals.tcl
	@mkdir -p $$(@D)
	@HANDOFF_CORNER=$(VIEW_$(3)) HANDOFF_SDC=constraints/$(1)_$(2).sdc HANDOFF_LEFS="$(LAYOUT_LEFS_$(1))" \
	  HANDOFF_LIBS="$(call layout_libs,$(1),$(3))" HANDOFF_ODB=$(DIR_$(1))/final.odb \
	  HANDOFF_SPEF=$(DIR_$(1))/final.spef HANDOFF_OUT=$$@ \
	  $(PNR) scripts/handoff_arrivals.tcl > $$(@:.txt=.log) 2>&1 || { tail -20 $$(@:.txt=.log); exit 1; }
	@grep -E '^arrivals: ' $$(@:.txt=.log)

$(H)/sdc/$(1)_$(2)_$(3).sdc: $(WORK)/arrivals_$(1)_$(2)_$(VIEW_$(3)).txt constraints/$(1)_$(2).sdc scripts/handoff_sdc.py
	@mkdir -p $$(@D)
	@$(PYTHON) scripts/handoff_sdc.py --source constraints/$(1)_$(2).sdc --arrivals $$< --corner $(VIEW_$(3)) \
	  --run "$(HANDOFF_RUN) on $(DIR_$(1))/final.odb" --out $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS), \
  $(eval $(call sdc_rules,$(level),$(mode),$(corner))))))

# Additions for flat timing: the shift file as it is, and the crossing
# bounds of each functional mode
FUNC_FLAT_FILES = $(foreach mode,$(FUNC_MODES),$(H)/sdc/peq_slice_$(mode)_flat.sdc)
FLAT_FILES = $(H)/sdc/peq_slice_shift_flat.sdc $(FUNC_FLAT_FILES)

$(H)/sdc/peq_slice_shift_flat.sdc: constraints/peq_slice_shift_flat.sdc scripts/handoff_sdc.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/handoff_sdc.py --lint $<
	@cp $< $@

$(FUNC_FLAT_FILES): $(H)/sdc/peq_slice_%_flat.sdc: constraints/peq_slice_%.sdc scripts/handoff_sdc.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/handoff_sdc.py --flat-crossings --source $< --run "$(HANDOFF_RUN)" --out $@

# Pin order of both levels
$(H)/pins/pins.csv $(H)/pins/pins.rst $(WORK)/pins_summary.rst &: $(HANDOFF_SLICE_DIR)/final.def \
  $(HANDOFF_LANE_DIR)/final.def scripts/handoff_pins.py
	@mkdir -p $(H)/pins $(WORK)
	@$(PYTHON) scripts/handoff_pins.py --def peq_slice=$(HANDOFF_SLICE_DIR)/final.def \
	  peq_lane=$(HANDOFF_LANE_DIR)/final.def --csv $(H)/pins/pins.csv --rst $(H)/pins/pins.rst \
	  --summary $(WORK)/pins_summary.rst --run "$(HANDOFF_LAYOUTS)"

# Clock and lane skew reports. They are copied where the checks of make
# targets ran on these very layouts, and are otherwise made afresh by the
# same rules in a folder of the hand-off's own.
REPORTS = $(addprefix $(H)/reports/,lane_skew.txt clocks_slow.txt clocks_fast.txt)
REPORT_CHECKS = $(addprefix $(H)/checks/,lane_skew_slow.passed lane_skew_fast.passed clocks_slow.passed clocks_fast.passed)
REPORT_INPUTS = extract_lane.key=$(HANDOFF_LANE_DIR)/final.def extract_slice.key=$(HANDOFF_SLICE_DIR)/final.def \
  netlists.key=$(HANDOFF_LANE_DIR)/final.v netlists.key=$(HANDOFF_SLICE_DIR)/final.v
copy_reports = $(PYTHON) scripts/handoff_reports.py --results $(1) --inputs $(REPORT_INPUTS) --out $(H)/reports \
  --record $(WORK)/reports_from.txt

$(REPORTS) &: $(HANDOFF_SLICE_DIR)/final.def $(HANDOFF_LANE_DIR)/final.def scripts/handoff_reports.py
	@mkdir -p $(WORK)
	@$(call copy_reports,$(HANDOFF_CHECK_RESULTS)); status=$$?; \
	  if [ $$status -eq 3 ]; then \
	    echo "== clock and lane skew checks on these layouts"; \
	    $(MAKE) --no-print-directory -f Makefile HANDOFF_STANDALONE= CHECK_DIR=$(H)/checks \
	      LANE_DIR=$(HANDOFF_LANE_DIR) TOP_LAYOUT_DIR=$(HANDOFF_SLICE_DIR) \
	      SLICE_LANE_LEF=$(HANDOFF_LANE_DIR)/views/peq_lane.lef $(REPORT_CHECKS) \
	    && $(call copy_reports,$(H)/checks); \
	  else exit $$status; fi

HANDOFF_FILES = $(foreach level,$(LEVELS),$(H)/gds/$(level).gds $(H)/lef/$(level).lef \
    $(H)/netlist/$(level).v $(H)/netlist/$(level)_pg.v \
    $(foreach corner,$(CORNERS),$(H)/lib/$(level)_$(corner).lib $(H)/spef/$(level)_$(corner).spef \
      $(foreach mode,$(MODES),$(H)/sdc/$(level)_$(mode)_$(corner).sdc))) \
  $(FLAT_FILES) $(H)/pins/pins.csv $(H)/pins/pins.rst $(REPORTS)

# The manifest is written again on every run, so that it gives the commit
handoff-files: $(HANDOFF_FILES)
	@$(PYTHON) scripts/handoff_manifest.py --dir $(H) --slice-dir $(HANDOFF_SLICE_DIR) --lane-dir $(HANDOFF_LANE_DIR) \
	  --modes $(MODES) --checks $$(cat $(WORK)/reports_from.txt) --out $(H)/MANIFEST.txt

# Tables of the integration notes, written from this hand-off
DOC_TABLES = --doc doc/integration.rst --pins $(WORK)/pins_summary.rst --work $(WORK) --reports $(H)/reports \
  --functional-modes $(FUNC_MODES) --layouts "$(HANDOFF_LAYOUTS)"

handoff-doc-run: $(WORK)/pins_summary.rst $(REPORTS)
	@$(PYTHON) scripts/handoff_doc.py $(DOC_TABLES)

# Read-back sessions: each level timed in each mode and corner on the
# hand-off's files and the kit's alone, the top with the partition as its
# abstract and timing view
CHECK_DIR_H = $(H)/check
OPENROAD = openroad -no_init -no_splash -threads 1 -exit
CHECK_LEFS_peq_slice = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(H)/lef/peq_lane.lef
CHECK_LEFS_peq_lane = $(TECH_LEF) $(CELL_LEFS)

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which leaves every gated register unclocked in shift. The sessions read
# run-time copies of the kit's sequential cells without that arc's when
# condition, as the flat checks of make targets do.
check_kit_libs = $(foreach lib,$(KIT_LIBS_$(1)),$(if $(findstring _SEQ_,$(notdir $(lib))),$(WORK)/liberty/$(notdir $(lib)),$(lib)))
CHECK_SEQ_LIBS = $(foreach corner,$(CORNERS),$(filter $(WORK)/liberty/%,$(call check_kit_libs,$(corner))))
$(WORK)/liberty/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

check_libs = $(call check_kit_libs,$(2)) $(if $(filter peq_slice,$(1)),$(SRAM_LIBS) $(H)/lib/peq_lane_$(2).lib)
CHECK_BLOCKS_peq_slice = peq_lane $(SRAMS)
CHECK_BLOCKS_peq_lane =
# Inputs that set_max_delay alone bounds, and scan_clk, a clock only in shift
CHECK_ASYNC_peq_slice = core_rst_n axi_rst_n scan_clk *_reset_sync.stage1*/D
CHECK_ASYNC_peq_lane =
# The partitions' timing views check their lane pins against fwd_clk alone,
# which the top's shift constraints hold at 0. In shift these pins carry no
# data, since scan_en deselects the capture flops' functional inputs.
CHECK_ASYNC_peq_slice_shift = u_lane*/lane_data* u_lane*/lane_frame

# Session settings (level, mode, corner, label, and overrides of the
# abstract, timing view, parasitics and constraints)
check_env = CHECK_LABEL="$(4)" CHECK_TOP=$(1) CHECK_LEFS="$(or $(5),$(CHECK_LEFS_$(1)))" \
  CHECK_LIBS="$(or $(6),$(call check_libs,$(1),$(3)))" CHECK_NETLIST=$(H)/netlist/$(1).v \
  CHECK_SPEF=$(or $(7),$(H)/spef/$(1)_$(3).spef) CHECK_SDC="$(or $(8),$(H)/sdc/$(1)_$(2)_$(3).sdc)" \
  CHECK_BLOCKS="$(CHECK_BLOCKS_$(1))" CHECK_ASYNC="$(CHECK_ASYNC_$(1)) $(CHECK_ASYNC_$(1)_$(2))"

define check_rule
$(CHECK_DIR_H)/timing_$(1)_$(2)_$(3).passed: $(HANDOFF_FILES) $(CHECK_SEQ_LIBS) scripts/handoff_check.tcl
	@mkdir -p $$(@D)
	@$(call check_env,$(1),$(2),$(3),$(1) $(2) $(3)) CHECK_REPORT=$$(@:.passed=.txt) \
	  $(OPENROAD) scripts/handoff_check.tcl > $$(@:.passed=.log) 2>&1; status=$$$$?; \
	  grep -E '^handoff check ' $$(@:.passed=.log) || { tail -5 $$(@:.passed=.log); echo "handoff check $(1) $(2) $(3): FAIL (no verdict)"; }; \
	  exit $$$$status
	@touch $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS), \
  $(eval $(call check_rule,$(level),$(mode),$(corner))))))

CHECK_RESULTS_H = $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS), \
  $(CHECK_DIR_H)/timing_$(level)_$(mode)_$(corner).passed)))

# Files checked again in the hand-off folder itself
$(CHECK_DIR_H)/files.passed: $(HANDOFF_FILES) scripts/handoff_views.py scripts/handoff_sdc.py
	@mkdir -p $(@D)
	@$(foreach level,$(LEVELS),$(PYTHON) scripts/handoff_views.py gds --gds $(H)/gds/$(level).gds --top $(level) \
	  --instances $(GDS_BLOCKS_$(level)) && \
	  $(PYTHON) scripts/handoff_views.py lef --lef $(H)/lef/$(level).lef --def $(DIR_$(level))/final.def --cell $(level) && \
	  $(foreach corner,$(CORNERS),$(PYTHON) scripts/handoff_views.py liberty --lib $(H)/lib/$(level)_$(corner).lib \
	    --def $(DIR_$(level))/final.def --cell $(level) --corner $(VIEW_$(corner)) --reads $(WORK)/reads_$(level)_$(corner).txt &&) ) \
	  $(PYTHON) scripts/handoff_sdc.py --lint $(H)/sdc/*.sdc
	@touch $@

handoff-check-run: $(CHECK_RESULTS_H) $(CHECK_DIR_H)/files.passed
	@$(PYTHON) scripts/handoff_doc.py $(DOC_TABLES) --check
	@echo "handoff check: every read-back passed"

# Each check on a broken view from tests/cases, which it must fail for the
# stated reason
SELF_DIR = $(H)/self_test
CASES = tests/cases

# Run a check that must fail, and show its verdict
# (name, command, expected verdict)
define expect_failure
	@mkdir -p $(SELF_DIR)
	@echo "== self-test: $(1)"
	@$(2) > $(SELF_DIR)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "self-test: $(1) passed a bad input"; exit 1; fi; \
	  if ! grep -E '$(3)' $(SELF_DIR)/$(1).log; then \
	    tail -5 $(SELF_DIR)/$(1).log; echo "self-test: $(1) failed for another reason"; exit 1; fi
	@touch $@
endef

$(SELF_DIR)/lef_timing.failed: $(HANDOFF_FILES) $(CHECK_SEQ_LIBS) scripts/handoff_check.tcl $(CASES)/handoff_lef/peq_lane.lef
	$(call expect_failure,lef_timing,$(call check_env,peq_slice,func,ss,lef self-test,$(TECH_LEF) $(CELL_LEFS) \
	  $(SRAM_LEFS) $(CASES)/handoff_lef/peq_lane.lef) CHECK_REPORT=$(SELF_DIR)/lef_timing.txt \
	  $(OPENROAD) scripts/handoff_check.tcl,^handoff check lef self-test: FAIL .*pins of peq_lane are in its timing view but not in its abstract)

$(SELF_DIR)/lef_outline.failed: scripts/handoff_views.py $(CASES)/handoff_lef/peq_lane.lef
	$(call expect_failure,lef_outline,$(PYTHON) scripts/handoff_views.py lef --lef $(CASES)/handoff_lef/peq_lane.lef \
	  --def $(HANDOFF_LANE_DIR)/final.def --cell peq_lane,^handoff lef: FAIL .*layout pins absent)

$(SELF_DIR)/liberty_timing.failed: $(HANDOFF_FILES) $(CHECK_SEQ_LIBS) scripts/handoff_check.tcl $(CASES)/handoff_lib/peq_lane_ss.lib
	$(call expect_failure,liberty_timing,$(call check_env,peq_slice,func,ss,liberty self-test,,$(call check_kit_libs,ss) \
	  $(SRAM_LIBS) $(CASES)/handoff_lib/peq_lane_ss.lib) CHECK_REPORT=$(SELF_DIR)/liberty_timing.txt \
	  $(OPENROAD) scripts/handoff_check.tcl,^handoff check liberty self-test: FAIL .*pins of peq_lane are in its abstract but not in its timing view)

$(SELF_DIR)/liberty_corner.failed: scripts/handoff_views.py $(CASES)/handoff_lib/mixed_reads.txt
	$(call expect_failure,liberty_corner,$(PYTHON) scripts/handoff_views.py liberty --lib $(H)/lib/peq_lane_ss.lib \
	  --def $(HANDOFF_LANE_DIR)/final.def --cell peq_lane --corner slow --reads $(CASES)/handoff_lib/mixed_reads.txt,^handoff liberty: FAIL .*of another corner)

$(SELF_DIR)/liberty_origin.failed: scripts/handoff_views.py $(CASES)/handoff_lib/views_slow.key
	$(call expect_failure,liberty_origin,$(PYTHON) scripts/handoff_views.py liberty --lib $(H)/lib/peq_lane_ss.lib \
	  --def $(HANDOFF_LANE_DIR)/final.def --cell peq_lane --corner slow --reads $(WORK)/reads_peq_lane_ss.txt \
	  --made-from $(HANDOFF_LANE_DIR)/final.odb --key $(CASES)/handoff_lib/views_slow.key,^handoff liberty: FAIL .*made from another final.odb)

$(SELF_DIR)/doc.failed: scripts/handoff_doc.py $(CASES)/handoff_doc/integration.rst
	$(call expect_failure,doc,$(PYTHON) scripts/handoff_doc.py $(subst doc/integration.rst,$(CASES)/handoff_doc/integration.rst,$(DOC_TABLES)) \
	  --check,^handoff doc: FAIL .*not those of this hand-off)

# Notes from arrivals in which func_1250 and func disagree
DOC_MODES_CASE = $(CASES)/handoff_doc/arrivals_peq_slice_func_1250_slow.txt
$(SELF_DIR)/doc_modes.failed: scripts/handoff_doc.py $(DOC_MODES_CASE)
	@mkdir -p $(SELF_DIR)/arrivals
	@cp $(WORK)/arrivals_*.txt $(SELF_DIR)/arrivals
	@cp $(DOC_MODES_CASE) $(SELF_DIR)/arrivals
	$(call expect_failure,doc_modes,$(PYTHON) scripts/handoff_doc.py \
	  $(subst --work $(WORK),--work $(SELF_DIR)/arrivals,$(DOC_TABLES)) --check,^handoff doc: FAIL .*functional modes differ)

$(SELF_DIR)/spef.failed: $(HANDOFF_FILES) $(CHECK_SEQ_LIBS) scripts/handoff_check.tcl $(CASES)/handoff_spef/peq_lane.spef
	$(call expect_failure,spef,$(call check_env,peq_lane,func,ss,spef self-test,,,$(CASES)/handoff_spef/peq_lane.spef) \
	  CHECK_REPORT=$(SELF_DIR)/spef.txt $(OPENROAD) scripts/handoff_check.tcl,^handoff check spef self-test: FAIL .*unannotated nets with loads)

$(SELF_DIR)/spef_missing.failed: $(HANDOFF_FILES) $(CHECK_SEQ_LIBS) scripts/handoff_check.tcl
	$(call expect_failure,spef_missing,$(call check_env,peq_lane,func,ss,missing self-test,,,$(CASES)/handoff_spef/absent.spef) \
	  CHECK_REPORT=$(SELF_DIR)/spef_missing.txt $(OPENROAD) scripts/handoff_check.tcl,^handoff check missing self-test: FAIL .missing )

$(SELF_DIR)/sdc_unmatched.failed: $(HANDOFF_FILES) $(CHECK_SEQ_LIBS) scripts/handoff_check.tcl $(CASES)/handoff_sdc/unmatched.sdc
	$(call expect_failure,sdc_unmatched,$(call check_env,peq_lane,func,ss,unmatched self-test,,,,$(CASES)/handoff_sdc/unmatched.sdc) \
	  CHECK_REPORT=$(SELF_DIR)/sdc_unmatched.txt $(OPENROAD) scripts/handoff_check.tcl,^handoff check unmatched self-test: FAIL .*unmatched or dropped)

$(SELF_DIR)/sdc_unconstrained.failed: $(HANDOFF_FILES) $(CHECK_SEQ_LIBS) scripts/handoff_check.tcl $(CASES)/handoff_sdc/unconstrained.sdc
	$(call expect_failure,sdc_unconstrained,$(call check_env,peq_lane,func,ss,unconstrained self-test,,,,$(CASES)/handoff_sdc/unconstrained.sdc) \
	  CHECK_REPORT=$(SELF_DIR)/sdc_unconstrained.txt $(OPENROAD) scripts/handoff_check.tcl,^handoff check unconstrained self-test: FAIL .*unconstrained or unclocked endpoints)

$(SELF_DIR)/sdc_sourcing.failed: scripts/handoff_sdc.py $(CASES)/handoff_sdc/sourcing.sdc
	$(call expect_failure,sdc_sourcing,$(PYTHON) scripts/handoff_sdc.py --lint $(CASES)/handoff_sdc/sourcing.sdc,^handoff sdc: FAIL .*outside the hand-off)

$(SELF_DIR)/sdc_unresolved.failed: scripts/handoff_sdc.py $(CASES)/handoff_sdc/unresolved.sdc
	$(call expect_failure,sdc_unresolved,$(PYTHON) scripts/handoff_sdc.py --source $(CASES)/handoff_sdc/unresolved.sdc \
	  --arrivals $(WORK)/arrivals_peq_lane_func_slow.txt --corner slow --run self-test --out $(SELF_DIR)/unresolved.sdc,^handoff sdc: FAIL .*can.t resolve)

$(SELF_DIR)/gds.failed: scripts/handoff_views.py $(CASES)/handoff_gds/no_lanes.gds
	$(call expect_failure,gds,$(PYTHON) scripts/handoff_views.py gds --gds $(CASES)/handoff_gds/no_lanes.gds --top peq_slice \
	  --instances $(GDS_BLOCKS_peq_slice),^handoff gds: FAIL .*no cell peq_lane)

$(SELF_DIR)/pins.failed: scripts/handoff_pins.py $(CASES)/handoff_pins/peq_lane.def
	$(call expect_failure,pins,$(PYTHON) scripts/handoff_pins.py --def peq_lane=$(CASES)/handoff_pins/peq_lane.def \
	  --csv $(SELF_DIR)/pins.csv --rst $(SELF_DIR)/pins.rst --summary $(SELF_DIR)/pins_summary.rst --run self-test,^handoff pins: FAIL .*no clock or reset rule)

SELF_TESTS = $(foreach test,lef_timing lef_outline liberty_timing liberty_corner liberty_origin spef spef_missing \
  sdc_unmatched sdc_unconstrained sdc_sourcing sdc_unresolved gds pins doc doc_modes,$(SELF_DIR)/$(test).failed)

handoff-self-test-run:
	@rm -f $(SELF_TESTS)
	@$(MAKE) --no-print-directory -f flow/handoff.mk $(SELF_TESTS)
	@echo "self-test: every hand-off check failed its bad input"

endif
