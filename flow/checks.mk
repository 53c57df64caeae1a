# Targets that sign-off doesn't judge, on the current layouts

# Top layout that the checks and the hand-off read (a trial's with
# TOP_LAYOUT_DIR=FOLDER)
TOP_LAYOUT_DIR ?= $(SLICE_DIR)
TOP_LAYOUT_FILES = $(addprefix $(TOP_LAYOUT_DIR)/,final.odb final.def final.v final.spef scan_chains.txt)

# Every other layout gets folders of its own, because the simulation checks
# follow file dates and would keep the results of another layout
TOP_LAYOUT_SUFFIX = $(if $(filter-out $(SLICE_DIR),$(TOP_LAYOUT_DIR)),_$(notdir $(TOP_LAYOUT_DIR)))
CHECK_DIR = build/checks/targets$(TOP_LAYOUT_SUFFIX)
CHECK_KEYS = $(CHECK_DIR)/keys
CHECK_JOBS = 4
STA = sta -no_init -no_splash -threads 1 -exit

# Limits from the specification (Budgets), in ps and um
CORE_INSERTION_LIMIT = 595
CORE_SKEW_LIMIT = 100
FWD_INSERTION_LIMIT = 150
LANE_SPREAD_LIMIT = 60
CHANNEL_LIMIT = 10
SLVT_LIMIT = 35

FLAT_MODES = func func_1250 shift
FLAT_CORNERS = slow fast
FLAT_SDC_func = constraints/peq_slice_func.sdc
FLAT_SDC_func_1250 = constraints/peq_slice_func_1250.sdc
FLAT_SDC_shift = constraints/peq_slice_shift.sdc constraints/peq_slice_shift_flat.sdc
FLAT_NETLISTS = $(LANE_DIR)/final.v $(TOP_LAYOUT_DIR)/final.v

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which leaves every gated register unclocked in shift mode. The gates' clock
# arcs are read from run-time copies of the kit's sequential cells without
# the arc's when condition.
flat_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(CHECK_DIR)/liberty/$(notdir $(lib)),$(lib)))
FLAT_SRAM_LIBS = $(foreach sram,$(SLICE_SRAMS),$(KIT_LIB_DIR)/$(sram).lib)
FLAT_LIBS_slow = $(call flat_libs,$(SLOW_LIBS)) $(FLAT_SRAM_LIBS)
FLAT_LIBS_fast = $(call flat_libs,$(FAST_LIBS)) $(FLAT_SRAM_LIBS)
FLAT_SEQ_LIBS_slow = $(filter $(CHECK_DIR)/liberty/%,$(FLAT_LIBS_slow))
FLAT_SEQ_LIBS_fast = $(filter $(CHECK_DIR)/liberty/%,$(FLAT_LIBS_fast))

$(CHECK_DIR)/liberty/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# Session settings (mode, corner, SDC, report)
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC="$(3)" FLAT_REPORT=$(4) FLAT_LIBS="$(FLAT_LIBS_$(2))" \
  FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_TOP=peq_slice FLAT_PARTITION=peq_lane FLAT_SPEF=$(CHECK_DIR)/flat.spef \
  CORE_INSERTION_LIMIT=$(CORE_INSERTION_LIMIT) CORE_SKEW_LIMIT=$(CORE_SKEW_LIMIT) \
  FWD_INSERTION_LIMIT=$(FWD_INSERTION_LIMIT) LANE_SPREAD_LIMIT=$(LANE_SPREAD_LIMIT)

# Run a flat session and keep its log, printing its own lines
# (script, log, settings)
define flat_session
	@echo "== $(notdir $(basename $(2)))"
	@$(3) $(STA) scripts/$(1) > $(2) 2>&1; status=$$?; \
	  grep -E '^(flat|clock|lane|scan_en|worst|trace)' $(2) | grep -vE '^flat: (partitions|loaded|func mode|func_1250 mode|shift mode)'; \
	  if [ $$status -ne 0 ]; then grep -E '^Error' $(2); fi; exit $$status
endef

# Parasitics, extracted afresh from each level's DEF and joined at the
# partition pins
$(CHECK_KEYS)/extract_lane.key: FORCE
	@$(STAGE_KEY) $@ $(LANE_DIR)/final.def scripts/flat_extract.tcl -- $(TECH_LEF) $(CELL_LEFS) $(RC_FILE) $(RCX_RULES)

$(CHECK_KEYS)/extract_slice.key: FORCE
	@$(STAGE_KEY) $@ $(TOP_LAYOUT_DIR)/final.def $(SLICE_LANE_LEF) scripts/flat_extract.tcl -- $(TECH_LEF) $(SLICE_LEFS) \
	  $(RC_FILE) $(RCX_RULES)

# One Liberty file sets the command units, which the kit's RC file needs
$(CHECK_DIR)/peq_lane.spef: $(CHECK_KEYS)/extract_lane.key
	@echo "== extraction of peq_lane"
	@LEFS="$(TECH_LEF) $(CELL_LEFS)" LIBS="$(firstword $(SLOW_LIBS))" DEF=$(LANE_DIR)/final.def \
	  RC_FILE=$(RC_FILE) RCX_RULES=$(RCX_RULES) SPEF=$@ \
	  openroad -no_init -no_splash -threads 1 -exit scripts/flat_extract.tcl > $(@D)/extract_$(@F:.spef=.log) 2>&1 \
	  || { tail -20 $(@D)/extract_$(@F:.spef=.log); exit 1; }

$(CHECK_DIR)/peq_slice.spef: $(CHECK_KEYS)/extract_slice.key
	@echo "== extraction of peq_slice"
	@LEFS="$(TECH_LEF) $(SLICE_LEFS)" LIBS="$(firstword $(SLOW_LIBS))" DEF=$(TOP_LAYOUT_DIR)/final.def \
	  RC_FILE=$(RC_FILE) RCX_RULES=$(RCX_RULES) SPEF=$@ \
	  openroad -no_init -no_splash -threads 1 -exit scripts/flat_extract.tcl > $(@D)/extract_$(@F:.spef=.log) 2>&1 \
	  || { tail -20 $(@D)/extract_$(@F:.spef=.log); exit 1; }

$(CHECK_DIR)/flat.spef: $(CHECK_DIR)/peq_lane.spef $(CHECK_DIR)/peq_slice.spef scripts/stitch_spef.py
	@echo "== flat parasitics"
	@$(PYTHON) scripts/stitch_spef.py --top $(CHECK_DIR)/peq_slice.spef --block $(CHECK_DIR)/peq_lane.spef \
	  --cell peq_lane --out $@

$(CHECK_KEYS)/netlists.key: FORCE
	@$(STAGE_KEY) $@ $(FLAT_NETLISTS)

FLAT_INPUTS = $(CHECK_DIR)/flat.spef $(CHECK_KEYS)/netlists.key scripts/flat_design.tcl

# Flat timing, each mode at each corner
define flat_timing_rule
$(CHECK_DIR)/timing_$(1)_$(2).passed: $(FLAT_INPUTS) $(FLAT_SEQ_LIBS_$(2)) $(FLAT_SDC_$(1)) scripts/flat_timing.tcl
	$$(call flat_session,flat_timing.tcl,$(CHECK_DIR)/timing_$(1)_$(2).log,$$(call flat_env,$(1),$(2),$(FLAT_SDC_$(1)),$(CHECK_DIR)/timing_$(1)_$(2).txt))
	@touch $$@
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing_rule,$(mode),$(corner)))))

# Clock latency and lane skew in functional mode, and scan_clk with the
# scan_en tree in shift, at each corner
define flat_clock_rule
$(CHECK_DIR)/clocks_$(1).passed: $(FLAT_INPUTS) $(FLAT_SEQ_LIBS_$(1)) $(FLAT_SDC_func) scripts/clock_report.tcl
	$$(call flat_session,clock_report.tcl,$(CHECK_DIR)/clocks_$(1).log,$$(call flat_env,func,$(1),$(FLAT_SDC_func),$(CHECK_DIR)/clocks_$(1).txt))
	@touch $$@

$(CHECK_DIR)/clocks_shift_$(1).passed: $(FLAT_INPUTS) $(FLAT_SEQ_LIBS_$(1)) $(FLAT_SDC_shift) scripts/clock_report.tcl
	$$(call flat_session,clock_report.tcl,$(CHECK_DIR)/clocks_shift_$(1).log,$$(call flat_env,shift,$(1),$(FLAT_SDC_shift),$(CHECK_DIR)/clocks_shift_$(1).txt))
	@touch $$@

$(CHECK_DIR)/lane_skew_$(1).passed: $(FLAT_INPUTS) $(FLAT_SEQ_LIBS_$(1)) $(FLAT_SDC_func) scripts/lane_skew.tcl
	$$(call flat_session,lane_skew.tcl,$(CHECK_DIR)/lane_skew_$(1).log,$$(call flat_env,func,$(1),$(FLAT_SDC_func),$(CHECK_DIR)/lane_skew_$(1).txt))
	@touch $$@
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_clock_rule,$(corner))))

# The lane skew report, both corners in one file
$(CHECK_DIR)/lane_skew.txt: $(foreach corner,$(FLAT_CORNERS),$(CHECK_DIR)/lane_skew_$(corner).passed)
	@cat $(foreach corner,$(FLAT_CORNERS),$(CHECK_DIR)/lane_skew_$(corner).txt) > $@

# Worst paths by class: the partition alone with its own constraints, and
# the top flat with its partitions, each mode at each corner
WORST_SEARCH_COUNT = 200
LANE_SDC_func = constraints/peq_lane_func.sdc
LANE_SDC_func_1250 = constraints/peq_lane_func_1250.sdc
LANE_SDC_shift = constraints/peq_lane_shift.sdc

# Settings of a session on the partition alone (mode, corner, SDC, report)
lane_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC="$(3)" FLAT_REPORT=$(4) FLAT_LIBS="$(FLAT_LIBS_$(2))" \
  FLAT_NETLISTS=$(LANE_DIR)/final.v FLAT_TOP=peq_lane FLAT_PARTITION= FLAT_SPEF=$(CHECK_DIR)/peq_lane.spef

define worst_rule
$(CHECK_DIR)/worst_lane_$(1)_$(2).passed: $(CHECK_DIR)/peq_lane.spef $(CHECK_KEYS)/netlists.key $(FLAT_SEQ_LIBS_$(2)) \
  $(LANE_SDC_$(1)) scripts/worst_paths.tcl
	$$(call flat_session,worst_paths.tcl,$(CHECK_DIR)/worst_lane_$(1)_$(2).log,$$(call lane_env,$(1),$(2),$(LANE_SDC_$(1)),$(CHECK_DIR)/worst_lane_$(1)_$(2).txt) WORST_SEARCH_COUNT=$(WORST_SEARCH_COUNT))
	@touch $$@

$(CHECK_DIR)/worst_slice_$(1)_$(2).passed: $(FLAT_INPUTS) $(FLAT_SEQ_LIBS_$(2)) $(FLAT_SDC_$(1)) scripts/worst_paths.tcl
	$$(call flat_session,worst_paths.tcl,$(CHECK_DIR)/worst_slice_$(1)_$(2).log,$$(call flat_env,$(1),$(2),$(FLAT_SDC_$(1)),$(CHECK_DIR)/worst_slice_$(1)_$(2).txt) WORST_SEARCH_COUNT=$(WORST_SEARCH_COUNT))
	@touch $$@
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call worst_rule,$(mode),$(corner)))))

WORST_SESSIONS = $(foreach level,lane slice,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(CHECK_DIR)/worst_$(level)_$(mode)_$(corner))))

# Every session's table in one plain file and in RST for a run record
$(CHECK_DIR)/worst_paths.txt: $(WORST_SESSIONS:=.passed) scripts/worst_table.py
	@echo "== worst paths"
	@$(PYTHON) scripts/worst_table.py --text $@ --rst $(CHECK_DIR)/worst_paths.rst $(WORST_SESSIONS:=.txt)

# Setup paths stage by stage in func at SS, for comparing layouts: the worst
# path, and each {from to} pin pair of TRACE_PAIRS ('-' for any). Another
# layout is read by pointing LANE_DIR, TOP_LAYOUT_DIR, SLICE_LANE_LEF and
# CHECK_DIR at it; scripts/trace_table.py then sets the reports side by side.
TRACE_PAIRS = {u_datapath.u_combiner.flight[294]$$_DFF_P_/CLK u_datapath.u_combiner.activation[86]$$_DFF_P_/D} \
  {- u_datapath.u_combiner.activation[5]$$_DFF_P_/D} {- u_datapath.u_output.rounded[76]$$_DFF_P_/D}

.PHONY: trace-setup
trace-setup: $(FLAT_INPUTS) $(FLAT_SEQ_LIBS_slow) $(FLAT_SDC_func) scripts/trace_path.tcl
	$(call flat_session,trace_path.tcl,$(CHECK_DIR)/trace_func_slow.log,$(call flat_env,func,slow,$(FLAT_SDC_func),$(CHECK_DIR)/trace_func_slow.txt) TRACE_PAIRS='$(TRACE_PAIRS)')

# Utilization, channels, threshold mix and clock slew
CHECK_TARGETS = $(PYTHON) scripts/check_targets.py --lef $(TECH_LEF) $(CELL_LEFS) \
  --utilization $(UTILIZATION) --utilization-tolerance $(UTILIZATION_TOLERANCE) \
  --channel-limit $(CHANNEL_LIMIT) --slvt-limit $(SLVT_LIMIT) --partition peq_lane

$(CHECK_KEYS)/layout.key: FORCE
	@$(STAGE_KEY) $@ $(LANE_DIR)/final.def $(TOP_LAYOUT_DIR)/final.def $(SLICE_LANE_LEF) $(FLAT_NETLISTS) \
	  $(SLICE_MODE_SDCS) $(MODE_SDCS)

$(CHECK_DIR)/layout.passed: $(CHECK_KEYS)/layout.key scripts/check_targets.py
	@echo "== layout targets"
	@$(CHECK_TARGETS) --partition-def $(LANE_DIR)/final.def --top-def $(TOP_LAYOUT_DIR)/final.def \
	  --block-lef $(SLICE_LANE_LEF) --partition-netlist $(LANE_DIR)/final.v --top-netlist $(TOP_LAYOUT_DIR)/final.v \
	  --sdc $(SLICE_MODE_SDCS) $(MODE_SDCS) > $(CHECK_DIR)/layout.log; status=$$?; cat $(CHECK_DIR)/layout.log; exit $$status
	@touch $@

# Scan shift through every chain, and the four-state reset check, on the
# routed netlists of both levels
SIM_MODELS = tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv
SCAN_FILES = tools/scan_shift.sh tests/scan/scan_chains.py tests/scan/cell_models.py
XCHECK_FILES = tools/xcheck.sh tests/scan/cell_models.py $(wildcard tests/xcheck/*.sv*)

# Sources and synthesis that the top layout implements
TOP_DESIGN = design.json
TOP_SOURCE_PREFIX =
TOP_SIM_FILES = $(SIM_MODELS) rtl/common/peq_pkg.sv
TOP_BENCH_FILES = $(SLICE_RTL_FILES) $(SIM_MODELS) $(wildcard tb/*.sv)
TOP_SYNTH_NETLIST = $(SLICE_NETLIST)
TOP_SIM_MODELS = $(addprefix $(TOP_SOURCE_PREFIX),$(SIM_MODELS))
TOP_PACKAGE = $(TOP_SOURCE_PREFIX)rtl/common/peq_pkg.sv

# Cell classes of the same layout (flow/cells.mk)
CELLS_DIR ?= $(CHECK_DIR)
CELLS_SLICE_DEF ?= $(TOP_LAYOUT_DIR)/final.def
CELLS_SLICE_NETLIST ?= $(TOP_SYNTH_NETLIST)

# Run a check script and keep its log, printing its own lines
# (name, command)
define sim_check
	@mkdir -p $(CHECK_DIR)
	@echo "== $(1)"
	@$(2) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(scan|xcheck): |^(SCAN|XCHECK) |^ +[0-9]+ +[0-9]+ ' $(CHECK_DIR)/$(1).log; exit $$status
	@touch $@
endef

# The traced chains are then compared with the chains that the layout's
# scan_chains.txt records, flop by flop
$(CHECK_DIR)/scan_lane.passed: $(LANE_DIR)/final.v $(LANE_DIR)/scan_chains.txt $(SCAN_FILES)
	$(call sim_check,scan_lane,{ tools/scan_shift.sh --out $(CHECK_DIR)/scan_lane $(LANE_DIR)/final.v && \
	  $(PYTHON) tests/scan/scan_chains.py stitched $(CHECK_DIR)/scan_lane/chains.json $(LANE_DIR)/scan_chains.txt; })

$(CHECK_DIR)/scan_slice.passed: $(LANE_DIR)/final.v $(TOP_LAYOUT_DIR)/final.v $(TOP_LAYOUT_DIR)/scan_chains.txt \
  $(TOP_SIM_FILES) $(SCAN_FILES)
	$(call sim_check,scan_slice,{ tools/scan_shift.sh --out $(CHECK_DIR)/scan_slice \
	  $(foreach model,$(TOP_SIM_MODELS),--model $(model)) $(TOP_LAYOUT_DIR)/final.v $(LANE_DIR)/final.v && \
	  $(PYTHON) tests/scan/scan_chains.py stitched $(CHECK_DIR)/scan_slice/chains.json $(TOP_LAYOUT_DIR)/scan_chains.txt; })

$(CHECK_DIR)/xcheck_lane.passed: $(LANE_DIR)/final.v $(XCHECK_FILES)
	$(call sim_check,xcheck_lane,tools/xcheck.sh lane $(LANE_DIR)/final.v --out $(CHECK_DIR)/xcheck_lane)

# The testbench takes its sizes from the package of the top's own sources
$(CHECK_DIR)/xcheck_slice.passed: $(LANE_DIR)/final.v $(TOP_LAYOUT_DIR)/final.v $(TOP_SIM_FILES) $(XCHECK_FILES)
	$(call sim_check,xcheck_slice,tools/xcheck.sh slice $(TOP_PACKAGE) $(TOP_LAYOUT_DIR)/final.v $(LANE_DIR)/final.v \
	  $(TOP_SIM_MODELS) --out $(CHECK_DIR)/xcheck_slice)

SCAN_CLOCK_RESULTS = $(foreach corner,$(FLAT_CORNERS),$(CHECK_DIR)/clocks_shift_$(corner).passed)

TARGET_RESULTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECK_DIR)/timing_$(mode)_$(corner).passed)) \
  $(foreach corner,$(FLAT_CORNERS),$(CHECK_DIR)/clocks_$(corner).passed) $(CHECK_DIR)/lane_skew.txt \
  $(SCAN_CLOCK_RESULTS) $(CHECK_DIR)/worst_paths.txt \
  $(CHECK_DIR)/layout.passed $(foreach check,scan xcheck,$(foreach level,lane slice,$(CHECK_DIR)/$(check)_$(level).passed))

.PHONY: targets target-results targets-self-test worst-paths scan-clocks

# The top layout first, then every target, each check run even after another
# fails, then every figure
targets: $(TOP_LAYOUT_FILES)
	@echo "== targets on $(TOP_LAYOUT_DIR), results in $(CHECK_DIR)"
	@$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) target-results; status=$$?; \
	  echo "== figures"; \
	  cat $(CHECK_DIR)/*.log | grep -E '^(flat|clock|lane|layout|scan_en|worst|latency|buffers)[a-z0-9_ ()]*[:,]|^(SCAN|XCHECK) |^scan: (all|[0-9]+ scan flops|[0-9]+ recorded)' \
	    | grep -vE '^(flat: ([0-9]+ drivers|paths in|partitions|loaded|func mode|func_1250 mode|shift mode)|lane: table in|worst: .* loaded)'; \
	  exit $$status

target-results: $(TARGET_RESULTS)

# Only the worst-path tables, or only the shift clock report
worst-paths:
	@$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) $(CHECK_DIR)/worst_paths.txt

scan-clocks:
	@$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) $(SCAN_CLOCK_RESULTS)

# Each check on a bad input, which it must fail for the reason given
SELF_TEST_DIR = $(CHECK_DIR)/self_test
SELF_TEST_CASES = tests/cases

# Run a check that must fail, and show its verdict
# (name, command, expected verdict)
define expect_failure
	@mkdir -p $(SELF_TEST_DIR)
	@echo "== self-test: $(1)"
	@$(2) > $(SELF_TEST_DIR)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "self-test: $(1) passed a bad input"; exit 1; fi; \
	  if ! grep -E '$(3)' $(SELF_TEST_DIR)/$(1).log; then \
	    tail -5 $(SELF_TEST_DIR)/$(1).log; echo "self-test: $(1) failed for another reason"; exit 1; fi
	@touch $@
endef

$(SELF_TEST_DIR)/timing.failed: $(FLAT_INPUTS) $(FLAT_SEQ_LIBS_slow) scripts/flat_timing.tcl
	$(call expect_failure,timing,$(call flat_env,func,slow,$(SELF_TEST_CASES)/targets_timing/uncertainty.sdc,$(SELF_TEST_DIR)/timing.txt) \
	  $(STA) scripts/flat_timing.tcl,^flat timing func slow: FAIL .setup WNS)

$(SELF_TEST_DIR)/clocks.failed: $(FLAT_INPUTS) $(FLAT_SEQ_LIBS_slow) scripts/clock_report.tcl
	$(call expect_failure,clocks,$(call flat_env,func,slow,$(SELF_TEST_CASES)/targets_clock/slow_lane_tree.sdc,$(SELF_TEST_DIR)/clocks.txt) \
	  $(STA) scripts/clock_report.tcl,^clock report slow: FAIL .*core_clk skew.*fwd_clk3 insertion)

$(SELF_TEST_DIR)/lane_skew.failed: $(FLAT_INPUTS) $(FLAT_SEQ_LIBS_slow) scripts/lane_skew.tcl
	$(call expect_failure,lane_skew,$(call flat_env,func,slow,$(SELF_TEST_CASES)/targets_lane_skew/slow_bit.sdc,$(SELF_TEST_DIR)/lane_skew.txt) \
	  $(STA) scripts/lane_skew.tcl,^lane skew slow: FAIL .fwd_clk0 spread [0-9.]+ ps.$$)

$(SELF_TEST_DIR)/scan_clocks.failed: $(FLAT_INPUTS) $(FLAT_SEQ_LIBS_slow) scripts/clock_report.tcl
	$(call expect_failure,scan_clocks,$(call flat_env,shift,slow,$(FLAT_SDC_shift) $(SELF_TEST_CASES)/targets_clock/shift_lane3_mux_cut.sdc,$(SELF_TEST_DIR)/scan_clocks.txt) \
	  $(STA) scripts/clock_report.tcl,^clock report slow: FAIL .[0-9]+ register clock pins without scan_clk.$$)

WORST_CASE = $(SELF_TEST_CASES)/targets_worst_paths
$(SELF_TEST_DIR)/worst_paths.failed: $(CHECK_DIR)/peq_lane.spef $(CHECK_KEYS)/netlists.key $(FLAT_SEQ_LIBS_slow) \
  scripts/worst_paths.tcl $(WORST_CASE)/no_clocks.sdc
	$(call expect_failure,worst_paths,$(call lane_env,func,slow,$(WORST_CASE)/no_clocks.sdc,$(SELF_TEST_DIR)/worst_paths.txt) \
	  WORST_SEARCH_COUNT=$(WORST_SEARCH_COUNT) $(STA) scripts/worst_paths.tcl,^worst paths peq_lane func slow: FAIL .no setup paths. no hold paths.$$)

$(SELF_TEST_DIR)/worst_table.failed: scripts/worst_table.py $(WORST_CASE)/unparsed.txt
	$(call expect_failure,worst_table,$(PYTHON) scripts/worst_table.py --text $(SELF_TEST_DIR)/worst_table.txt \
	  --rst $(SELF_TEST_DIR)/worst_table.rst $(WORST_CASE)/unparsed.txt,^worst paths: FAIL: .*:7 can.t be parsed)

TRACE_CASE = $(SELF_TEST_CASES)/trace_table
$(SELF_TEST_DIR)/trace_table.failed: scripts/trace_table.py $(TRACE_CASE)/no_summary.txt
	$(call expect_failure,trace_table,$(PYTHON) scripts/trace_table.py --layout bad $(TRACE_CASE)/no_summary.txt \
	  $(TRACE_CASE)/no_summary.txt --lef $(CELL_LEFS) --title 'worst core_clk setup path',^trace: FAIL: .*no .data arrival time. line)

LAYOUT_CASE = $(SELF_TEST_CASES)/targets_layout
$(SELF_TEST_DIR)/layout.failed: scripts/check_targets.py $(wildcard $(LAYOUT_CASE)/*)
	$(call expect_failure,layout,$(CHECK_TARGETS) --partition-def $(LAYOUT_CASE)/partition.def \
	  --top-def $(LAYOUT_CASE)/top.def --block-lef $(LAYOUT_CASE)/partition.lef \
	  --partition-netlist $(LAYOUT_CASE)/partition.v --top-netlist $(LAYOUT_CASE)/top.v --sdc $(LAYOUT_CASE)/top.sdc,^layout targets: FAIL .partition utilization.*channel.*SLVT share.*clock-path slew)

STITCH_CASE = $(SELF_TEST_CASES)/targets_stitch
$(SELF_TEST_DIR)/stitch.failed: scripts/stitch_spef.py $(wildcard $(STITCH_CASE)/*)
	$(call expect_failure,stitch,$(PYTHON) scripts/stitch_spef.py --top $(STITCH_CASE)/top.spef \
	  --block $(STITCH_CASE)/block.spef --cell peq_lane --out $(SELF_TEST_DIR)/stitch.spef,^stitch: FAIL: .*units)

# The scan shift and four-state checks plant their own faults
$(SELF_TEST_DIR)/scan.failed: $(SCAN_FILES) $(wildcard tests/cases/scan_*/*)
	@mkdir -p $(@D)
	@echo "== self-test: scan"
	@BUILD_DIR=$(SELF_TEST_DIR) tools/scan_shift.sh --self-test > $(SELF_TEST_DIR)/scan.log 2>&1; status=$$?; \
	  grep -E '^(self-test|SCAN)' $(SELF_TEST_DIR)/scan.log; exit $$status
	@touch $@

# A record of scan_small's chains with two flops swapped
SCAN_RECORD_CASE = $(SELF_TEST_CASES)/scan_record
$(SELF_TEST_DIR)/scan_record.failed: tests/scan/scan_chains.py tests/scan/cell_models.py $(SCAN_RECORD_CASE)/scan_chains.txt
	$(call expect_failure,scan_record,{ $(PYTHON) tests/scan/cell_models.py $(SELF_TEST_DIR)/scan_record/cells && \
	  $(PYTHON) tests/scan/scan_chains.py trace $(SELF_TEST_CASES)/scan_small/scan_small.v \
	    --cells $(SELF_TEST_DIR)/scan_record/cells/cells.f --out $(SELF_TEST_DIR)/scan_record && \
	  $(PYTHON) tests/scan/scan_chains.py stitched $(SELF_TEST_DIR)/scan_record/chains.json \
	    $(SCAN_RECORD_CASE)/scan_chains.txt; },^scan: chain 1 differs from netlist chain 1 at element 1: g2 recorded)

$(SELF_TEST_DIR)/xcheck.failed: $(XCHECK_FILES) $(wildcard tests/cases/xcheck_*/*)
	@mkdir -p $(@D)
	@echo "== self-test: xcheck"
	@BUILD_DIR=$(SELF_TEST_DIR) tools/xcheck.sh --self-test > $(SELF_TEST_DIR)/xcheck.log 2>&1; status=$$?; \
	  grep -E '^(self-test|XCHECK)' $(SELF_TEST_DIR)/xcheck.log; exit $$status
	@touch $@

SELF_TESTS = $(foreach check,timing clocks scan_clocks lane_skew worst_paths worst_table trace_table layout stitch scan \
  scan_record xcheck,\
  $(SELF_TEST_DIR)/$(check).failed)

targets-self-test:
	@rm -f $(SELF_TESTS)
	@$(MAKE) --no-print-directory -j $(CHECK_JOBS) $(SELF_TESTS)
	@echo "self-test: every check failed its bad input"

# Latency of the top's RTL with the testbench's probes, in every run of the
# bench, and the same check failing under a lowered limit
LATENCY_DIR = build/checks/latency$(TOP_LAYOUT_SUFFIX)
LATENCY_FILES = tools/latency.sh tests/scan/cell_models.py $(TOP_DESIGN) $(TOP_BENCH_FILES) \
  $(wildcard tests/cases/golden/*)
LATENCY_SOURCES = DESIGN=$(TOP_DESIGN) MODELS="$(TOP_SOURCE_PREFIX)tb/models/*.sv"

$(CHECK_DIR)/latency.passed: $(LATENCY_FILES)
	@mkdir -p $(@D)
	@echo "== latency"
	@$(LATENCY_SOURCES) BUILD_DIR=$(LATENCY_DIR) tools/latency.sh > $(CHECK_DIR)/latency.log 2>&1; status=$$?; \
	  grep -E '^(latency: |LATENCY )' $(CHECK_DIR)/latency.log; exit $$status
	@touch $@

$(SELF_TEST_DIR)/latency.failed: $(LATENCY_FILES)
	$(call expect_failure,latency,PEQ_TB_LATENCY_LIMIT=10 $(LATENCY_SOURCES) BUILD_DIR=$(SELF_TEST_DIR)/latency \
	  tools/latency.sh,^latency: .*latency of [0-9]+ cycles from the elastic-buffer read to the output register. over 10$$)

target-results: $(CHECK_DIR)/latency.passed
SELF_TESTS += $(SELF_TEST_DIR)/latency.failed

.PHONY: latency latency-self-test

latency:
	@rm -f $(CHECK_DIR)/latency.passed
	@$(MAKE) --no-print-directory $(CHECK_DIR)/latency.passed

latency-self-test:
	@rm -f $(SELF_TEST_DIR)/latency.failed
	@$(MAKE) --no-print-directory $(SELF_TEST_DIR)/latency.failed
