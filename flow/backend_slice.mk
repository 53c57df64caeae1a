# Top level back end

include tools/backend_slice.mk

# Four threads, so that three trial layouts run side by side, and the
# results repeat exactly at that count
SLICE_BACKEND_THREADS = 4

# Modes, corners and extraction
SLICE_MODE_SDC_FILES = func_1250=constraints/peq_slice_func_1250.sdc func=constraints/peq_slice_func.sdc \
  shift=constraints/peq_slice_shift.sdc
SLICE_MODE_SDCS = $(foreach entry,$(SLICE_MODE_SDC_FILES),$(word 2,$(subst =, ,$(entry))))
SLICE_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# The partition's other views. The SRAMs have one typical view, which
# serves both corners.
SLICE_LANE_FAST_LIB ?= build/peq_lane/views/peq_lane_fast.lib
SLICE_LANE_GDS ?= build/peq_lane/final.gds
SLICE_LANE_VIEWS = $(SLICE_LANE_LEF) $(SLICE_LANE_LIB) $(SLICE_LANE_FAST_LIB)
SLICE_FAST_LIBS = $(FAST_LIBS) $(KIT_LIB_DIR)/fakeram7_64x256.lib $(KIT_LIB_DIR)/fakeram_256x128.lib \
  $(abspath $(SLICE_LANE_FAST_LIB))

# Port buffers. Lane data, frame and fwd_clk get the same cell at the same
# place in the west strip, so the partition sees them matched.
SLICE_LANE_PORT_BUFFER = BUFx4_ASAP7_75t_L
SLICE_LANE_PORT_X = 2.16

# Clock trees, LVT like the flops
SLICE_CTS_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
SLICE_CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
SLICE_CTS_CLUSTER_SIZE = 40
SLICE_CTS_CLUSTER_DIAMETER = 20
SLICE_CTS_ARGS = $(SLICE_CTS_TOOL_ARGS)

# Each SRAM's clock gate hangs on a buffer fed this many tree levels above
# its nearest leaf, which clocks the SRAM ahead of the flops for the hold
# of its write data. The gate is the tree's faster cell, since the SRAM's
# clock pin comes after it.
SLICE_SRAM_CLOCK_ADVANCE = 2
SLICE_SRAM_GATE_CELL = ICGx4_ASAP7_75t_L

# Chains stitched again after the tree, leaf by leaf (1)
SLICE_SCAN_ORDER_BY_LEAF = 1

# Trunk of scan_clk from its south pin to the clock muxes, a buffer about
# every 50 um
SLICE_SCAN_CLOCK_BUFFERS = 5
SLICE_SCAN_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L

# Chain that delays axi_clk to core_clk's flops
SLICE_DELAY_BUFFER = BUFx4_ASAP7_75t_L

# Scan enable tree
SLICE_SCAN_ENABLE_FANOUT = 100
SLICE_SCAN_ENABLE_BRANCHES = 8
# The tree's buffers are BUFx12f. With BUFx8, a leaf of 60 enable pins over
# the kernel bank's staging flops reached 405 ps of slew at SS on one
# layout, over the 320 ps limit of the scan flops' SE pin.
SLICE_SCAN_ENABLE_BUFFER = BUFx12f_ASAP7_75t_L
SLICE_SCAN_ENABLE_ROOT_BUFFER = BUFx12f_ASAP7_75t_L

# Repair margins and the setup miss that stops routing (ps). The SRAMs'
# 50 ps of hold is in their Liberty, so the margin is the same as elsewhere.
SLICE_SETUP_MARGIN = 10
SLICE_HOLD_MARGIN = 5

# Hold margin of the ECO on the routed layout, and the setup slack at SS
# that a pin must keep to take a buffer (ps). The floor is the setup goal's
# 10 ps and the 15 ps that a BUFx2 with its short wire adds at SS, so that
# a buffered pin still meets the goal.
SLICE_ECO_HOLD_MARGIN = 10
SLICE_ECO_SETUP_FLOOR = 25
SLICE_ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
SLICE_ROUTE_SETUP_LIMIT = 20

# Setup margin of the repair on global routes (ps): the 10 ps that the
# top's goal asks at sign-off, and 10 ps for the drift from global routes
# to extracted wires, which was -5 ps in release 1.0
SLICE_ROUTE_SETUP_MARGIN = 20

# Setup slack that the recovery of area and power keeps on global routes
# (ps). Routing the repaired design again took 19 ps from it on one layout,
# so 40 ps leaves the goal's 10 ps and the drift to extracted wires.
SLICE_RECOVER_SETUP_MARGIN = 40

# Fill in every threshold flavour, which the rows mix
SLICE_FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Stream, with the kit's cells and the partition's layout. The kit has no
# layout of the SRAMs, so they are streamed as their LEF draws them.
SLICE_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
SLICE_SRAMS = fakeram7_64x256 fakeram_256x128
SLICE_SRAM_LEFS = $(foreach sram,$(SLICE_SRAMS),$(KIT_LEF_DIR)/$(sram).lef)
SLICE_SRAM_GDS = $(SLICE_DIR)/srams.gds
SLICE_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(abspath $(SLICE_LANE_GDS)) \
  $(abspath $(SLICE_SRAM_GDS))
SLICE_VIA_LAYERS = 25/0 35/0 45/0

# Settings that the back-end scripts read, on top of the top's placement ones
SLICE_BACKEND_ENV = $(SLICE_ENV) THREADS=$(SLICE_BACKEND_THREADS) \
  MODE_SDC_FILES="$(SLICE_MODE_SDC_FILES)" FAST_LIBS="$(SLICE_FAST_LIBS)" RCX_RULES=$(SLICE_RCX_RULES) \
  LANE_PORT_BUFFER=$(SLICE_LANE_PORT_BUFFER) LANE_PORT_X=$(SLICE_LANE_PORT_X) \
  CTS_BUFFERS="$(SLICE_CTS_BUFFERS)" CTS_ROOT_BUFFER=$(SLICE_CTS_ROOT_BUFFER) \
  CTS_CLUSTER_SIZE=$(SLICE_CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(SLICE_CTS_CLUSTER_DIAMETER) \
  SRAM_CLOCK_ADVANCE=$(SLICE_SRAM_CLOCK_ADVANCE) SRAM_GATE_CELL=$(SLICE_SRAM_GATE_CELL) \
  SCAN_ORDER_BY_LEAF=$(SLICE_SCAN_ORDER_BY_LEAF) \
  CTS_ARGS="$(SLICE_CTS_ARGS)" SCAN_CLOCK_BUFFERS=$(SLICE_SCAN_CLOCK_BUFFERS) \
  SCAN_CLOCK_BUFFER=$(SLICE_SCAN_CLOCK_BUFFER) DELAY_BUFFER=$(SLICE_DELAY_BUFFER) \
  SCAN_ENABLE_FANOUT=$(SLICE_SCAN_ENABLE_FANOUT) SCAN_ENABLE_BRANCHES=$(SLICE_SCAN_ENABLE_BRANCHES) \
  SCAN_ENABLE_BUFFER=$(SLICE_SCAN_ENABLE_BUFFER) SCAN_ENABLE_ROOT_BUFFER=$(SLICE_SCAN_ENABLE_ROOT_BUFFER) \
  SETUP_MARGIN=$(SLICE_SETUP_MARGIN) ROUTE_SETUP_MARGIN=$(SLICE_ROUTE_SETUP_MARGIN) \
  RECOVER_SETUP_MARGIN=$(SLICE_RECOVER_SETUP_MARGIN) HOLD_MARGIN=$(SLICE_HOLD_MARGIN) \
  ROUTE_SETUP_LIMIT=$(SLICE_ROUTE_SETUP_LIMIT) ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) \
  ECO_SETUP_FLOOR=$(SLICE_ECO_SETUP_FLOOR) ECO_HOLD_BUFFER=$(SLICE_ECO_HOLD_BUFFER) FILL_CELLS="$(SLICE_FILL_CELLS)"
SLICE_BACKEND_SETTINGS = "$(PNR_VERSION)" $(SLICE_BACKEND_ENV)
SLICE_BACKEND_SCRIPTS = flow/common/setup.tcl flow/common/backend_setup.tcl flow/peq_slice/backend/common.tcl $(ROUTER_SETTINGS) \
  $(SLICE_MODE_SDCS)

# Run a stage script of the top in its build folder, log it and time it
# (stage name, script)
define slice_stage
	@echo "== $(1) of peq_slice"
	@start=$$(date +%s); cd $(SLICE_DIR) && $(SLICE_BACKEND_ENV) $(PNR) $(FLOW_DIR)/peq_slice/backend/$(2) \
	  > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }; echo "$(1): runtime $$(($$(date +%s) - start)) s" >> $(1).log
	@grep -E '^($(1)|route|clock|timing|report): ' $(SLICE_DIR)/$(1).log
endef

.PHONY: cts-slice route-slice final-slice gds-slice report-slice backend-slice \
  signoff-quick-slice signoff-full-slice

cts-slice: $(SLICE_DIR)/cts.odb
route-slice: $(SLICE_DIR)/routed.odb
final-slice: $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.gds $(SLICE_DIR)/final.png
gds-slice: $(SLICE_DIR)/final.gds
report-slice: $(SLICE_DIR)/report.txt
backend-slice: final-slice report-slice views-slice spare-picture

# Port buffers, clock trees, the scan enable tree and timing repair
$(SLICE_KEYS)/cts.key: $(SLICE_DIR)/placed.odb FORCE
	@$(STAGE_KEY) $@ $(SLICE_DIR)/placed.odb $(SLICE_LANE_VIEWS) $(SLICE_BACKEND_SCRIPTS) \
	  flow/peq_slice/backend/cts.tcl flow/peq_slice/backend/scan_order.tcl -- $(SLICE_BACKEND_SETTINGS)

$(SLICE_DIR)/cts.odb: $(SLICE_KEYS)/cts.key
	$(call slice_stage,cts,cts.tcl)

# Global and detailed routing
$(SLICE_KEYS)/route.key: $(SLICE_DIR)/cts.odb FORCE
	@$(STAGE_KEY) $@ $(SLICE_DIR)/cts.odb $(SLICE_BACKEND_SCRIPTS) flow/peq_slice/backend/route.tcl \
	  -- $(SLICE_BACKEND_SETTINGS)

$(SLICE_DIR)/routed.odb: $(SLICE_KEYS)/route.key
	$(call slice_stage,route,route.tcl)

# Hold buffers on the routed layout where its extracted wires leave less
# than the ECO's margin
$(SLICE_KEYS)/eco_hold.key: $(SLICE_DIR)/routed.odb FORCE
	@$(STAGE_KEY) $@ $(SLICE_DIR)/routed.odb $(SLICE_BACKEND_SCRIPTS) flow/peq_slice/backend/eco_hold.tcl \
	  -- $(SLICE_BACKEND_SETTINGS)

$(SLICE_DIR)/routed_eco.odb: $(SLICE_KEYS)/eco_hold.key
	$(call slice_stage,eco,eco_hold.tcl)

# Fill, then the final database, DEF, netlist and parasitics
$(SLICE_KEYS)/finish.key: $(SLICE_DIR)/routed_eco.odb FORCE
	@$(STAGE_KEY) $@ $(SLICE_DIR)/routed_eco.odb $(SLICE_BACKEND_SCRIPTS) flow/peq_slice/backend/finish.tcl \
	  -- $(SLICE_BACKEND_SETTINGS)

$(SLICE_DIR)/final.odb: $(SLICE_KEYS)/finish.key
	$(call slice_stage,finish,finish.tcl)

$(SLICE_DIR)/final.def $(SLICE_DIR)/final.v $(SLICE_DIR)/final.spef: $(SLICE_DIR)/final.odb

# Stand-in layout of the SRAMs
$(SLICE_KEYS)/srams.key: FORCE
	@$(STAGE_KEY) $@ $(SLICE_SRAM_LEFS) flow/peq_slice/backend/sram_abstract.py -- $(SLICE_TECH_FILE) $(TECH_LEF)

$(SLICE_SRAM_GDS): $(SLICE_KEYS)/srams.key
	@$(PYTHON) flow/peq_slice/backend/sram_abstract.py --tech $(SLICE_TECH_FILE) --lef $(TECH_LEF) $(SLICE_SRAM_LEFS) \
	  --macros $(SLICE_SRAMS) --out $@

# Stream, with the kit's cells, the partition's layout and the SRAMs'
$(SLICE_KEYS)/gds.key: $(SLICE_DIR)/final.odb $(SLICE_SRAM_GDS) FORCE
	@$(STAGE_KEY) $@ $(SLICE_DIR)/final.def $(SLICE_LANE_GDS) $(SLICE_SRAM_GDS) flow/common/gds_merge.py -- \
	  $(SLICE_TECH_FILE) $(TECH_LEF) $(SLICE_LEFS) $(SLICE_GDS) $(SLICE_VIA_LAYERS)

$(SLICE_DIR)/final.gds: $(SLICE_KEYS)/gds.key
	@echo "== stream of peq_slice"
	@$(PYTHON) flow/common/gds_merge.py --def $(SLICE_DIR)/final.def --tech $(SLICE_TECH_FILE) \
	  --lef $(TECH_LEF) $(SLICE_LEFS) --gds $(SLICE_GDS) --top peq_slice --via-layers $(SLICE_VIA_LAYERS) --out $@

# Picture, drawn from the DEF by OpenROAD
$(SLICE_KEYS)/final_picture.key: $(SLICE_DIR)/final.odb FORCE
	@$(STAGE_KEY) $@ $(SLICE_DIR)/final.def flow/common/route_picture.tcl -- $(TECH_LEF) $(SLICE_LEFS)

$(SLICE_DIR)/final.png: $(SLICE_KEYS)/final_picture.key
	@echo "== picture of the routed peq_slice"
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(SLICE_LEFS)" LEVEL_DIR=$(abspath $(SLICE_DIR)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/route_picture.tcl > $(SLICE_DIR)/final_picture.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/final_picture.log; exit 1; }

# Trees, slack, routing and area of the final layout
$(SLICE_KEYS)/report.key: $(SLICE_DIR)/final.odb FORCE
	@$(STAGE_KEY) $@ $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.spef $(SLICE_BACKEND_SCRIPTS) \
	  flow/peq_slice/backend/report.tcl -- $(SLICE_BACKEND_SETTINGS)

$(SLICE_DIR)/report.txt: $(SLICE_KEYS)/report.key
	$(call slice_stage,report,report.tcl)
	@cat $@

# The top's own timing views, one corner a session, and its abstract, for
# the chip. The SRAMs' typical view serves every corner, and the partition
# comes in as its view of the same corner.
SLICE_VIEW_CORNERS = slow fast typical
SLICE_SRAM_LIBS = $(foreach sram,$(SLICE_SRAMS),$(KIT_LIB_DIR)/$(sram).lib)
SLICE_VIEW_LIBS_slow = $(SLOW_LIBS) $(SLICE_SRAM_LIBS) $(abspath $(SLICE_LANE_LIB))
SLICE_VIEW_LIBS_fast = $(FAST_LIBS) $(SLICE_SRAM_LIBS) $(abspath $(SLICE_LANE_FAST_LIB))
SLICE_VIEW_LIBS_typical = $(TYPICAL_LIBS) $(SLICE_SRAM_LIBS) $(abspath build/peq_lane/views/peq_lane_typical.lib)

.PHONY: views-slice
views-slice: $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_DIR)/views/peq_slice_$(corner).lib) \
  $(SLICE_DIR)/views/peq_slice.lef

$(SLICE_KEYS)/views_%.key: $(SLICE_DIR)/final.odb FORCE
	@$(STAGE_KEY) $@ $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.spef flow/common/views.tcl $(SLICE_SDC) \
	  $(SLICE_VIEW_LIBS_$*) -- $(SLICE_SETTINGS) $*

$(SLICE_DIR)/views/peq_slice_%.lib: $(SLICE_KEYS)/views_%.key
	@mkdir -p $(@D)
	@echo "== $* view of peq_slice"
	@cd $(SLICE_DIR) && $(SLICE_ENV) VIEW_CORNER=$* VIEW_LIBS="$(SLICE_VIEW_LIBS_$*)" \
	  VIEW_ABSTRACT=$(if $(filter slow,$*),1,0) $(PNR) $(FLOW_DIR)/common/views.tcl > views/views_$*.log 2>&1 \
	  || { tail -20 views/views_$*.log; exit 1; }
	@grep -E '^views: ' $(SLICE_DIR)/views/views_$*.log

$(SLICE_DIR)/views/peq_slice.lef: $(SLICE_DIR)/views/peq_slice_slow.lib

.SECONDARY: $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_KEYS)/views_$(corner).key)

# Sign-off of the top: timing and limits between layouts, then the whole run,
# which needs the partition's whole run and must not overlap another
signoff-quick-slice: $(SLICE_DIR)/final.gds
	signoff run signoff/peq_slice.toml -j $(SIGNOFF_CORES) --only slack,electrical --out $(SLICE_DIR)/signoff_quick

signoff-full-slice: $(SLICE_DIR)/final.gds
	signoff run signoff/peq_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff_slice_full
