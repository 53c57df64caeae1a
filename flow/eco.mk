# An ECO on the routed top: the patches in eco/ applied to a copy of the
# sources, the changed registers' cones copied from its synthesis, and the
# ECO stage on the top's final database. eco/ holds no patch while the
# sources are the base's.

ECO_DIR = build/peq_slice_meco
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

# The metal-only ECO stage on the base's final database: the spare
# clusters beside the read-data register and the next one west take the
# logic, and the chosen bit of HISTORY_CONTROL reads the flag (runs/meco.rst
# gives the slack table that chose it)
MECO_READ_BIT = 17
MECO_NEAR_CLUSTER = 6
MECO_WEST_CLUSTER = 13
MECO_SETTINGS = MECO_READ_BIT=$(MECO_READ_BIT) MECO_NEAR_CLUSTER=$(MECO_NEAR_CLUSTER) MECO_WEST_CLUSTER=$(MECO_WEST_CLUSTER)

ECO_ENV = $(SLICE_BACKEND_ENV) LEVEL_DIR=$(abspath $(ECO_DIR)) ECO_PATCH=$(abspath $(ECO_DIR)/cones.tcl) \
  ECO_START=$(abspath $(SLICE_DIR)/final.odb) ECO_START_SPEF=$(abspath $(SLICE_DIR)/final.spef) $(MECO_SETTINGS)

$(ECO_KEYS)/eco.key: $(ECO_DIR)/cones.tcl FORCE
	@$(STAGE_KEY) $@ $(ECO_DIR)/cones.tcl $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.spef \
	  $(SLICE_BACKEND_SCRIPTS) flow/peq_slice/backend/meco.tcl -- $(SLICE_BACKEND_SETTINGS) $(MECO_SETTINGS)

$(ECO_DIR)/final.odb: $(ECO_KEYS)/eco.key
	@echo "== metal-only ECO of peq_slice"
	@start=$$(date +%s); cd $(ECO_DIR) && $(ECO_ENV) $(PNR) $(FLOW_DIR)/peq_slice/backend/meco.tcl > eco.log 2>&1 \
	  || { tail -20 eco.log; exit 1; }; echo "meco: runtime $$(($$(date +%s) - start)) s" >> eco.log
	@grep -E '^(meco|route|timing): ' $(ECO_DIR)/eco.log

# The scan chains are the base's: a used spare flop keeps its place on its chain
$(ECO_DIR)/scan_chains.txt: $(ECO_DIR)/final.odb $(SLICE_DIR)/scan_chains.txt
	@cp $(SLICE_DIR)/scan_chains.txt $@

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb

# Stream, as the released top's
$(ECO_KEYS)/gds.key: $(ECO_DIR)/final.odb $(SLICE_SRAM_GDS) FORCE
	@$(STAGE_KEY) $@ $(ECO_DIR)/final.def $(SLICE_LANE_GDS) $(SLICE_SRAM_GDS) flow/common/gds_merge.py -- \
	  $(SLICE_TECH_FILE) $(TECH_LEF) $(SLICE_LEFS) $(SLICE_GDS) $(SLICE_VIA_LAYERS)

$(ECO_DIR)/final.gds: $(ECO_KEYS)/gds.key
	@echo "== stream of the ECO's peq_slice"
	@$(PYTHON) flow/common/gds_merge.py --def $(ECO_DIR)/final.def --tech $(SLICE_TECH_FILE) \
	  --lef $(TECH_LEF) $(SLICE_LEFS) --gds $(SLICE_GDS) --top peq_slice --via-layers $(SLICE_VIA_LAYERS) --out $@

.PHONY: eco
eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds $(ECO_DIR)/final.png $(ECO_DIR)/scan_chains.txt

# Picture, with the used spares marked over the free ones
$(ECO_KEYS)/picture.key: $(ECO_DIR)/final.odb $(ECO_DIR)/spare_cells.txt FORCE
	@$(STAGE_KEY) $@ $(ECO_DIR)/final.def $(ECO_DIR)/eco_cells.txt $(ECO_DIR)/spare_cells.txt \
	  flow/peq_slice/backend/eco_picture.py -- $(SLICE_LEFS)

$(ECO_DIR)/final.png: $(ECO_KEYS)/picture.key
	@echo "== picture of the ECO's peq_slice"
	@QT_QPA_PLATFORM=offscreen $(PYTHON) flow/peq_slice/backend/eco_picture.py --def $(ECO_DIR)/final.def \
	  --lef $(SLICE_LEFS) --added $(ECO_DIR)/eco_cells.txt --spares $(ECO_DIR)/spare_cells.txt --out $@

# Sign-off of the ECO's top: timing and limits between layouts, then the
# whole run, which needs the partition's whole run and must not overlap another
.PHONY: signoff-quick-eco signoff-full-eco
signoff-quick-eco: $(ECO_DIR)/final.gds $(ECO_SRC)/applied
	signoff run signoff/peq_slice_meco.toml -j $(SIGNOFF_CORES) --only frozen,slack,electrical --out $(ECO_DIR)/signoff_quick

signoff-full-eco: $(ECO_DIR)/final.gds $(ECO_SRC)/applied
	signoff run signoff/peq_slice_meco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff_eco_full

# The ECO's design, bench and mutant runs read the patched copy
design-slice_meco mutants-slice_meco: $(ECO_SRC)/applied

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

# Slack of every reserved bit's read-data register at its D pin on the
# base, which chooses the read position of a new status bit
MECO_BITS = 3 $(shell seq 8 31)

.PHONY: meco-slack
meco-slack: $(SLICE_DIR)/final.odb
	@mkdir -p $(ECO_DIR)
	@cd $(ECO_DIR) && $(SLICE_BACKEND_ENV) MECO_START=$(abspath $(SLICE_DIR)/final.odb) \
	  MECO_START_SPEF=$(abspath $(SLICE_DIR)/final.spef) MECO_BITS="$(MECO_BITS)" \
	  $(PNR) $(FLOW_DIR)/peq_slice/backend/meco_slack.tcl > slack.log 2>&1 || { tail -20 slack.log; exit 1; }
	@grep '^meco:' $(ECO_DIR)/slack.log | tee $(ECO_DIR)/slack.txt

# Cost of the read term at each bit, from the slow corner's tables: an
# inverter on the released D and the term's OAI21, whose fast B input takes
# it, with the wire from the register to its nearest cluster. The wire
# values are the kit's signal averages (setRC.tcl), in fF and kohm per um.
MECO_WIRE_CAP = 0.173323
MECO_WIRE_RES = 0.0323151
MECO_COST = $(PYTHON) scripts/meco_cost.py --lib $(SLOW_LIBS) --inverter INVx2_ASAP7_75t_R \
  --last-gate OAI21x1_ASAP7_75t_R --late-pin B --register SDFHx1_ASAP7_75t_L \
  --wire-cap $(MECO_WIRE_CAP) --wire-res $(MECO_WIRE_RES)

.PHONY: meco-cost
meco-cost: meco-slack
	@$(MECO_COST) $(ECO_DIR)/slack.txt | tee $(ECO_DIR)/cost.txt

# The cost script must refuse a slack table with a line it can't read
$(SELF_TEST_DIR)/meco_cost.failed: scripts/meco_cost.py tests/cases/meco_cost/unparsed.txt
	$(call expect_failure,meco_cost,$(MECO_COST) tests/cases/meco_cost/unparsed.txt,:2: unparsed line)

SELF_TESTS += $(SELF_TEST_DIR)/meco_cost.failed

# The base must still rebuild byte for byte: its database, DEF, netlist and
# parasitics against the digests of the release 1.2 base (the GDS holds the
# date of its writing, and is left out)
.PHONY: base-top base-top-digests
base-top: $(SLICE_DIR)/final.odb
	@echo "== base top against the release 1.2 base"
	@cd $(SLICE_DIR) && grep -v '^#' $(CURDIR)/eco/base_top.sha256 | sha256sum --check --strict

# Write those digests, from a build of the base
base-top-digests: $(SLICE_DIR)/final.odb
	@{ echo "# Digests of the release 1.2 base top, written by make base-top-digests from its build"; \
	  cd $(SLICE_DIR) && sha256sum final.odb final.def final.v final.spef; } > eco/base_top.sha256.new
	@mv eco/base_top.sha256.new eco/base_top.sha256
