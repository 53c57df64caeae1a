# Springhare-PEQ implementation flow

FLOW_HOME ?= /opt/orfs/flow
THREADS = 8
PYTHON = python3

include tools/tools.mk
include flow/common/asap7.mk
include flow/peq_lane.mk
-include flow/peq_slice.mk

STAGE_KEY = $(PYTHON) scripts/stage_key.py
FLOW_DIR = $(CURDIR)/flow

.DEFAULT_GOAL := place-lane
.DELETE_ON_ERROR:
.PHONY: FORCE

# Lane partition

LANE_DIR ?= build/peq_lane
LANE_KEYS = $(LANE_DIR)/keys
LANE_NETLIST = $(LANE_DIR)/synth/$(TOP).v
LANE_SCRIPTS = $(wildcard flow/peq_lane/*.tcl)

# Settings that the lane's stage scripts read
LANE_VARIABLES = TOP THREADS PLATFORM_DIR TECH_LEF CELL_LEFS RC_FILE SLOW_LIBS SDC_FILES \
  SITE TAP_CELL TAP_DISTANCE DONT_USE_CELLS PORT_BUFFER LOCKUP_LATCH LOCKUP_LATCH_HIGH \
  SIGNAL_LAYERS CLOCK_LAYERS UTILIZATION DIE_WIDTH DIE_HEIGHT STRAP_PITCH STRAP_OFFSET \
  CAPTURE_CELLS CAPTURE_FLOPS FENCE_WIDTH FENCE_MARGIN MULTIPLIER_CELLS MULTIPLIER_KEEPOUT \
  PLACE_DENSITY PLACE_SEED SCAN_CHAINS SCAN_DOMAINS SCAN_BAND SYNC_FIRST_STAGE WORST_PATHS
LANE_SETTINGS = "$(PNR_VERSION)" $(foreach name,$(LANE_VARIABLES),"$(name)=$($(name))")
LANE_ENV = $(foreach name,$(LANE_VARIABLES),$(name)="$($(name))") FLOW_DIR=$(FLOW_DIR) \
  LEVEL=peq_lane LEVEL_DIR=$(abspath $(LANE_DIR)) SYNTH_NETLIST=$(abspath $(LANE_NETLIST)) \
  TRACKS_FILE=$(PLATFORM_DIR)/openRoad/make_tracks.tcl ROUTER_SETTINGS=$(abspath $(ROUTER_SETTINGS))
LANE_PNR = cd $(LANE_DIR) && $(LANE_ENV) $(PNR)

.PHONY: synth-lane floorplan-lane place-lane timing-lane picture-lane equivalence-lane check-lane

synth-lane: $(LANE_NETLIST)
floorplan-lane: $(LANE_DIR)/floorplan.odb
place-lane: $(LANE_DIR)/placed.odb $(LANE_DIR)/placed.png
timing-lane: $(LANE_DIR)/timing.txt
picture-lane: $(LANE_DIR)/placed.png
equivalence-lane: $(LANE_DIR)/equivalence/passed

# Synthesis
$(LANE_KEYS)/synth.key: FORCE
	@$(STAGE_KEY) $@ $(RTL_FILES) $(SDC_FILES) tools/synth.tcl -- "$(SYNTH_VERSION)" \
	  $(TOP) $(THREADS) $(SLOW_LIBS) $(DONT_USE_CELLS)

$(LANE_NETLIST): $(LANE_KEYS)/synth.key
	@echo "== synthesis of $(TOP)"
	@rm -rf $(@D) && mkdir -p $(@D)
	@TOP=$(TOP) THREADS=$(THREADS) SYNTH_DIR=$(abspath $(@D)) SYNTH_LIBS="$(SLOW_LIBS)" \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" RTL_FILES="$(RTL_FILES)" SDC_FILES="$(SDC_FILES)" \
	  SYNTH_BLACKBOXES="" SDC_HELPER_DIR=/opt/signoff $(SYNTH) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@$(PYTHON) scripts/cell_report.py $@ --lef $(CELL_LEFS) | tee $(@D)/summary.txt

# Floorplan, with the scan flops swapped in
$(LANE_KEYS)/floorplan.key: $(LANE_NETLIST) FORCE
	@$(STAGE_KEY) $@ $(LANE_NETLIST) $(SDC_FILES) $(LANE_SCRIPTS) flow/common/setup.tcl \
	  flow/common/taps.tcl flow/common/floorplan.tcl flow/common/scan_swap.tcl -- $(LANE_SETTINGS)

$(LANE_DIR)/floorplan.odb: $(LANE_KEYS)/floorplan.key
	@echo "== floorplan of $(TOP)"
	@$(LANE_PNR) $(FLOW_DIR)/common/floorplan.tcl > floorplan.log 2>&1 || { tail -20 floorplan.log; exit 1; }
	@grep -E '^(floorplan|taps|scan):' $(LANE_DIR)/floorplan.log

# Global placement, scan chains, repair and detailed placement
$(LANE_KEYS)/place.key: $(LANE_DIR)/floorplan.odb FORCE
	@$(STAGE_KEY) $@ $(LANE_DIR)/floorplan.odb $(SDC_FILES) $(LANE_SCRIPTS) flow/common/setup.tcl \
	  flow/common/place.tcl flow/common/scan_stitch.tcl $(ROUTER_SETTINGS) -- $(LANE_SETTINGS)

$(LANE_DIR)/placed.odb: $(LANE_KEYS)/place.key
	@echo "== placement of $(TOP)"
	@$(LANE_PNR) $(FLOW_DIR)/common/place.tcl > place.log 2>&1 || { tail -20 place.log; exit 1; }
	@grep -E '^(place|scan):' $(LANE_DIR)/place.log
	@$(PYTHON) scripts/cell_report.py $(LANE_DIR)/placed.v --lef $(CELL_LEFS) | tee $(LANE_DIR)/placed_cells.txt

# Placed timing at the slow corner
$(LANE_KEYS)/timing.key: $(LANE_DIR)/placed.odb FORCE
	@$(STAGE_KEY) $@ $(LANE_DIR)/placed.odb $(SDC_FILES) flow/common/setup.tcl flow/common/timing.tcl \
	  -- $(LANE_SETTINGS)

$(LANE_DIR)/timing.txt: $(LANE_KEYS)/timing.key
	@echo "== placed timing of $(TOP)"
	@$(LANE_PNR) $(FLOW_DIR)/common/timing.tcl > timing.log 2>&1 || { tail -40 timing.log; exit 1; }
	@cat $@

# Picture, drawn from the DEF by OpenROAD
$(LANE_KEYS)/picture.key: $(LANE_DIR)/placed.odb FORCE
	@$(STAGE_KEY) $@ $(LANE_DIR)/placed.def flow/common/picture.tcl -- $(TECH_LEF) $(CELL_LEFS)

$(LANE_DIR)/placed.png: $(LANE_KEYS)/picture.key
	@echo "== picture of $(TOP)"
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" LEVEL_DIR=$(abspath $(LANE_DIR)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(LANE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/picture.log; exit 1; }

# Equivalence of the placed netlist and the RTL
$(LANE_KEYS)/equivalence.key: $(LANE_DIR)/placed.odb FORCE
	@$(STAGE_KEY) $@ $(LANE_DIR)/placed.v $(RTL_FILES) $(EQUIV_FILES) scripts/netlist_without_ports.py -- \
	  "$(EQUIV_VERSION)" "$(SYNTH_VERSION)" $(TOP) $(SLOW_LIBS) $(EQUIV_CLOCKS) $(EQUIV_CONSTANTS) $(EQUIV_REMOVED_PORTS)

$(LANE_DIR)/equivalence/passed: $(LANE_KEYS)/equivalence.key
	@echo "== equivalence of the placed $(TOP) and its RTL"
	@rm -f $@
	@TOP=$(TOP) THREADS=$(THREADS) SLOW_LIBS="$(SLOW_LIBS)" RTL_FILES="$(RTL_FILES)" \
	  NETLIST=$(LANE_DIR)/placed.v SYNTH_DIR=$(LANE_DIR)/synth EQUIV_DIR=$(LANE_DIR)/equivalence \
	  EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" \
	  EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" $(EQUIV)
	@touch $@

# Floorplan and scan targets of the placed layout, its outline and pins
# against release 2.0's, and a run on planted faults
LANE_PIN_PLAN = flow/peq_lane/pins_release_2_0.csv

check-lane: $(LANE_DIR)/placed.odb
	@echo "== layout check of $(TOP)"
	@$(PYTHON) scripts/check_layout.py --def $(LANE_DIR)/placed.def --settings flow/peq_lane.mk \
	  --limits signoff/peq_lane.limits.toml --lef $(TECH_LEF) $(CELL_LEFS) --pins $(LANE_PIN_PLAN)
	@$(PYTHON) scripts/check_layout.py --def $(LANE_DIR)/placed.def --settings flow/peq_lane.mk \
	  --limits signoff/peq_lane.limits.toml --lef $(TECH_LEF) $(CELL_LEFS) --pins $(LANE_PIN_PLAN) --self-test

# Top level

SLICE_SYNTH_DIR = build/peq_slice/synth
SLICE_RTL_FILES = $(RTL_FILES) $(sort $(wildcard rtl/top/datapath/*.sv rtl/top/control/*.sv)) rtl/top/peq_slice.sv
SLICE_SYNTH_LIBS = $(SLOW_LIBS) $(KIT_LIB_DIR)/fakeram7_64x256.lib $(KIT_LIB_DIR)/fakeram_256x128.lib

.PHONY: synth-slice floorplan-slice place-slice

synth-slice: $(SLICE_SYNTH_DIR)/peq_slice.v
floorplan-slice: slice-floorplan
place-slice: slice-place

$(SLICE_SYNTH_DIR)/synth.key: FORCE
	@$(STAGE_KEY) $@ $(SLICE_RTL_FILES) $(SLICE_SDC) tools/synth.tcl -- "$(SYNTH_VERSION)" \
	  peq_slice $(THREADS) $(SLICE_SYNTH_LIBS) $(DONT_USE_CELLS)

$(SLICE_SYNTH_DIR)/peq_slice.v: $(SLICE_SYNTH_DIR)/synth.key
	@echo "== synthesis of peq_slice, with the lanes as black boxes"
	@rm -rf $(@D)/stages && mkdir -p $(@D)
	@TOP=peq_slice THREADS=$(THREADS) SYNTH_DIR=$(abspath $(@D)) SYNTH_LIBS="$(SLICE_SYNTH_LIBS)" \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" RTL_FILES="$(SLICE_RTL_FILES)" SDC_FILES="$(SLICE_SDC)" \
	  SYNTH_BLACKBOXES=peq_lane SDC_HELPER_DIR=/opt/signoff $(SYNTH) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@$(PYTHON) scripts/cell_report.py $@ --lef $(CELL_LEFS) | tee $(@D)/summary.txt

# Sign-off

SIGNOFF_CORES = 4
# Extra options of the whole runs, such as --record to renew runs/signoff.csv
SIGNOFF_FLAGS =

.PHONY: early early-lane early-slice signoff-design signoff-design-lane signoff-design-slice ci

# Constraints and taps before routing: the lane on its placed DEF, the top on its netlist
early: early-lane early-slice

early-lane: $(LANE_DIR)/placed.odb
	signoff run signoff/peq_lane.toml -j $(SIGNOFF_CORES) --early $(LANE_DIR)/placed.def --out $(LANE_DIR)/early

early-slice: $(SLICE_SYNTH_DIR)/peq_slice.v
	signoff run signoff/peq_slice.toml -j $(SIGNOFF_CORES) --early $< --out build/peq_slice/early

# Sources, lock, testbench and coverage of each level, then mutants once its
# testbench passes
signoff-design: signoff-design-lane signoff-design-slice

signoff-design-lane:
	signoff run signoff/peq_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out $(LANE_DIR)/design
	signoff run signoff/peq_lane.toml -j $(SIGNOFF_CORES) --only mutants --out $(LANE_DIR)/mutants

signoff-design-slice:
	signoff run signoff/peq_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out build/peq_slice/design
	signoff run signoff/peq_slice.toml -j $(SIGNOFF_CORES) --only mutants --out build/peq_slice/mutants

# What CI runs. Steps that share no build folder run side by side, the lane's
# one after another, and every step runs even after one fails; the count decides.
CI_DIR = build/ci
CI_STEPS = place-lane timing-lane equivalence-lane check-lane early-lane early-slice \
  design-lane design-slice mutants-lane mutants-slice flag-mutants own-tests
# With more than four cores a design run builds its bench and its coverage
# bench at once, and a mutant run tries more mutants at a time
CI_SIGNOFF_CORES = 6
CI_SUMMARY = ^(== |PASS |FAIL |SIGNOFF |setup:|hold:|Verdict|self-test:|check: .* meets)

.PHONY: design-lane design-slice mutants-lane mutants-slice own-tests $(CI_STEPS:%=ci-%)

# The project's own directed tests and generated cases, each with its run on
# a bad input
own-tests:
	@$(MAKE) --no-print-directory history-control history-control-self-test lane-stop lane-stop-self-test \
	  clip-cases-check clip-cases-self-test

# Design and mutant runs of each level, apart so that they can run side by
# side
design-lane design-slice: design-%:
	signoff run signoff/peq_$*.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,coverage --out build/peq_$*/design

mutants-lane mutants-slice: mutants-%:
	signoff run signoff/peq_$*.toml -j $(CI_SIGNOFF_CORES) --only mutants --out build/peq_$*/mutants

# Lane steps in order
ci-timing-lane: | ci-place-lane
ci-equivalence-lane: | ci-timing-lane
ci-check-lane: | ci-equivalence-lane
ci-early-lane: | ci-check-lane

# One step, logged apart; its summary is printed, or its whole log if it failed
$(CI_STEPS:%=ci-%): ci-%:
	@echo "ci: $* started"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* > $(CI_DIR)/$*.log 2>&1; then result=passed; else result=failed; fi; \
	seconds=$$(($$(date +%s) - start)); \
	echo "$$result $$seconds" > $(CI_DIR)/$*.result; \
	echo "ci: $* $$result after $$seconds s, log in $(CI_DIR)/$*.log"; \
	if test $$result = passed; then grep -E '$(CI_SUMMARY)' $(CI_DIR)/$*.log; else cat $(CI_DIR)/$*.log; fi

# A step without a result counts as failed
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@echo "ci: $(words $(CI_STEPS)) steps, design and mutant runs on $(CI_SIGNOFF_CORES) cores each"
	@$(MAKE) --no-print-directory -k -j $(words $(CI_STEPS)) --output-sync=line $(CI_STEPS:%=ci-%) || true
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if ! read result seconds 2>/dev/null < $(CI_DIR)/$$step.result; then result="no result"; seconds="-"; fi; \
	  printf 'ci: %-18s %-10s %6s s\n' $$step "$$result" "$$seconds"; \
	  if test "$$result" = passed; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:
-include flow/backend_slice.mk

-include flow/backend_lane.mk
-include flow/checks.mk
-include flow/top_layout.mk
-include flow/cells.mk
-include flow/handoff.mk
-include flow/recovery.mk
-include flow/spares.mk
-include flow/lef_pins.mk
-include flow/flag_mutants.mk
-include flow/history_control.mk
-include flow/clip_cases.mk
-include flow/lane_stop.mk

# Every level from a clean checkout to GDS: the partition and its whole
# sign-off run, the top and its whole run, the project's own checks on both,
# the hand-off written and read back, its abstract's outline and pins
# compared with the reviewed pin plan, and every own check shown to fail on
# its bad input. Every step runs even after one fails, and the count decides.
SIGNOFF_STEPS = backend-lane signoff-full-lane backend-slice signoff-full-slice targets \
  handoff handoff-check lef-pins targets-self-test

# A release: the same steps with the whole runs under --release, where
# nothing may stay open
RELEASE_STEPS = $(SIGNOFF_STEPS)

.PHONY: signoff release
signoff release:
	@passed=0; failed=0; \
	for step in $(if $(filter release,$@),$(RELEASE_STEPS),$(SIGNOFF_STEPS)); do \
	  echo "$@: $$step"; \
	  if $(MAKE) --no-print-directory $$step $(if $(filter release,$@),SIGNOFF_FLAGS=--release); then \
	    passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$@: $$step failed"; fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
