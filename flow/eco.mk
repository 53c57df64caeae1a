# An ECO on the routed top: the patches in eco/ applied to a copy of the
# sources, the changed registers' cones copied from its synthesis, and the
# ECO stage on the top's final database. eco/ holds no patch while the
# sources are the base's.

ECO_DIR = build/peq_slice_eco
ECO_KEYS = $(ECO_DIR)/keys
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(wildcard eco/*.patch)
ECO_BENCH_FILES = tb/peq_ref_pkg.sv tb/peq_tb.sv $(wildcard tb/models/*.sv) $(wildcard model/*.py)
ECO_SYNTH_DIR = $(ECO_DIR)/synth

# The patched copy of the released sources
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(SLICE_RTL_FILES))

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_SRC)/applied
eco-synth: $(ECO_SYNTH_DIR)/peq_slice.v

# Copy the RTL, testbench and model, and apply the patches to the copy
$(ECO_KEYS)/sources.key: FORCE
	@$(STAGE_KEY) $@ $(SLICE_RTL_FILES) $(ECO_BENCH_FILES) $(ECO_PATCHES)

$(ECO_SRC)/applied: $(ECO_KEYS)/sources.key
	@echo "== patched sources of the ECO"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/applied

# Synthesis of the patched RTL, as the top's: files.synth of the ECO's sign-off
$(ECO_KEYS)/synth.key: $(ECO_SRC)/applied FORCE
	@$(STAGE_KEY) $@ $(ECO_RTL_FILES) $(SLICE_SDC) tools/synth.tcl -- "$(SYNTH_VERSION)" \
	  peq_slice $(THREADS) $(SLICE_SYNTH_LIBS) $(DONT_USE_CELLS)

$(ECO_SYNTH_DIR)/peq_slice.v: $(ECO_KEYS)/synth.key
	@echo "== synthesis of the patched peq_slice"
	@rm -rf $(@D)/stages && mkdir -p $(@D)
	@TOP=peq_slice THREADS=$(THREADS) SYNTH_DIR=$(abspath $(@D)) SYNTH_LIBS="$(SLICE_SYNTH_LIBS)" \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" RTL_FILES="$(ECO_RTL_FILES)" SDC_FILES="$(SLICE_SDC)" \
	  SYNTH_BLACKBOXES=peq_lane SDC_HELPER_DIR=/opt/signoff $(SYNTH) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@$(PYTHON) scripts/cell_report.py $@ --lef $(CELL_LEFS) | tee $(@D)/summary.txt

# The edit: the new registers' cones, copied from the patched synthesis
$(ECO_KEYS)/cones.key: $(ECO_SYNTH_DIR)/peq_slice.v $(SLICE_DIR)/final.odb FORCE
	@$(STAGE_KEY) $@ $(ECO_SYNTH_DIR)/peq_slice.v $(SLICE_DIR)/final.v scripts/eco_cones.py -- $(SLOW_LIBS)

$(ECO_DIR)/cones.tcl: $(ECO_KEYS)/cones.key
	@echo "== cones of the new registers"
	@$(PYTHON) scripts/eco_cones.py --patched $(ECO_SYNTH_DIR)/peq_slice.v --released $(SLICE_DIR)/final.v \
	  --lib $(SLOW_LIBS) --out $@ | tee $(ECO_DIR)/cones.txt

# The ECO stage on the released top's final database. Padding of the
# new cells, in sites each side, while they are legalized
ECO_PADDING = 2

# Margins of the ECO's repair (ps). The activation flags' cones are deep and
# read the shift select of all eight fields, so setup repair aims above the
# flow's 10 ps; the new scan links are short, and the flow's 5 ps of hold left
# them a few ps short at sign-off.
ECO_SETUP_MARGIN = 30
ECO_HOLD_MARGIN = 20

# Window around the median leaf arrival of the core_clk tree within which a
# new flop's leaf must lie (ps, slow corner)
ECO_LEAF_WINDOW = 25

# Buffer at each end of a splice of new flops into a scan chain, the flow's
# hold buffer
ECO_SCAN_BUFFER = BUFx2_ASAP7_75t_R

ECO_ENV = $(SLICE_BACKEND_ENV) LEVEL_DIR=$(abspath $(ECO_DIR)) ECO_PATCH=$(abspath $(ECO_DIR)/cones.tcl) \
  ECO_START=$(abspath $(SLICE_DIR)/final.odb) ECO_START_SPEF=$(abspath $(SLICE_DIR)/final.spef) \
  ECO_START_CHAINS=$(abspath $(SLICE_DIR)/scan_chains.txt) ECO_PADDING=$(ECO_PADDING) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SCAN_BUFFER=$(ECO_SCAN_BUFFER) ECO_LEAF_WINDOW=$(ECO_LEAF_WINDOW)

$(ECO_KEYS)/eco.key: $(ECO_DIR)/cones.tcl FORCE
	@$(STAGE_KEY) $@ $(ECO_DIR)/cones.tcl $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.spef $(SLICE_DIR)/scan_chains.txt \
	  $(SLICE_BACKEND_SCRIPTS) flow/peq_slice/backend/eco.tcl -- $(SLICE_BACKEND_SETTINGS) ECO_PADDING=$(ECO_PADDING) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SCAN_BUFFER=$(ECO_SCAN_BUFFER) ECO_LEAF_WINDOW=$(ECO_LEAF_WINDOW)

$(ECO_DIR)/final.odb: $(ECO_KEYS)/eco.key
	@echo "== ECO of peq_slice"
	@start=$$(date +%s); cd $(ECO_DIR) && $(ECO_ENV) $(PNR) $(FLOW_DIR)/peq_slice/backend/eco.tcl > eco.log 2>&1 \
	  || { tail -20 eco.log; exit 1; }; echo "eco: runtime $$(($$(date +%s) - start)) s" >> eco.log
	@grep -E '^(eco|route|timing): ' $(ECO_DIR)/eco.log

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef $(ECO_DIR)/scan_chains.txt: $(ECO_DIR)/final.odb

# Stream, as the released top's
$(ECO_KEYS)/gds.key: $(ECO_DIR)/final.odb $(SLICE_SRAM_GDS) FORCE
	@$(STAGE_KEY) $@ $(ECO_DIR)/final.def $(SLICE_LANE_GDS) $(SLICE_SRAM_GDS) flow/common/gds_merge.py -- \
	  $(SLICE_TECH_FILE) $(TECH_LEF) $(SLICE_LEFS) $(SLICE_GDS) $(SLICE_VIA_LAYERS)

$(ECO_DIR)/final.gds: $(ECO_KEYS)/gds.key
	@echo "== stream of the ECO's peq_slice"
	@$(PYTHON) flow/common/gds_merge.py --def $(ECO_DIR)/final.def --tech $(SLICE_TECH_FILE) \
	  --lef $(TECH_LEF) $(SLICE_LEFS) --gds $(SLICE_GDS) --top peq_slice --via-layers $(SLICE_VIA_LAYERS) --out $@

.PHONY: eco
eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds $(ECO_DIR)/final.png

# Picture, with the added cells marked
$(ECO_KEYS)/picture.key: $(ECO_DIR)/final.odb FORCE
	@$(STAGE_KEY) $@ $(ECO_DIR)/final.def $(ECO_DIR)/eco_cells.txt flow/peq_slice/backend/eco_picture.py -- \
	  $(SLICE_LEFS)

$(ECO_DIR)/final.png: $(ECO_KEYS)/picture.key
	@echo "== picture of the ECO's peq_slice"
	@QT_QPA_PLATFORM=offscreen $(PYTHON) flow/peq_slice/backend/eco_picture.py --def $(ECO_DIR)/final.def \
	  --lef $(SLICE_LEFS) --added $(ECO_DIR)/eco_cells.txt --out $@

# Sign-off of the ECO's top: timing and limits between layouts, then the
# whole run, which needs the partition's whole run and must not overlap another
.PHONY: signoff-quick-eco signoff-full-eco
signoff-quick-eco: $(ECO_DIR)/final.gds $(ECO_SRC)/applied
	signoff run signoff/peq_slice_eco.toml -j $(SIGNOFF_CORES) --only frozen,slack,electrical --out $(ECO_DIR)/signoff_quick

signoff-full-eco: $(ECO_DIR)/final.gds $(ECO_SRC)/applied
	signoff run signoff/peq_slice_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff_eco_full

# The ECO's design, bench and mutant runs read the patched copy
design-slice_eco mutants-slice_eco: $(ECO_SRC)/applied

# The cone copy on a small case, whose edit must match the expected one, and
# on a patched netlist that lost a released register, which it must refuse
ECO_CASE = tests/cases/eco_cones

$(SELF_TEST_DIR)/eco_cones.failed: scripts/eco_cones.py $(wildcard $(ECO_CASE)/*)
	@mkdir -p $(@D)
	@$(PYTHON) scripts/eco_cones.py --patched $(ECO_CASE)/patched.v --released $(ECO_CASE)/released.v \
	  --lib $(SLOW_LIBS) --out $(SELF_TEST_DIR)/eco_cones.tcl > /dev/null
	@diff $(ECO_CASE)/expected.tcl $(SELF_TEST_DIR)/eco_cones.tcl && echo "self-test: eco_cones gives the expected edit"
	$(call expect_failure,eco_cones,$(PYTHON) scripts/eco_cones.py --patched $(ECO_CASE)/patched_lost_register.v \
	  --released $(ECO_CASE)/released.v --lib $(SLOW_LIBS) --out $(SELF_TEST_DIR)/eco_cones_lost.tcl,^eco cones: 1 released registers are gone)

SELF_TESTS += $(SELF_TEST_DIR)/eco_cones.failed
