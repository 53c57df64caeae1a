# Top level layout settings and stages

SLICE_DIR = build/peq_slice
SLICE_KEYS = $(SLICE_DIR)/keys
SLICE_NETLIST ?= $(SLICE_DIR)/synth/peq_slice.v
SLICE_SDC = constraints/peq_slice_func_1250.sdc
SLICE_LANE_LEF ?= build/peq_lane/views/peq_lane.lef
SLICE_LANE_LIB ?= build/peq_lane/views/peq_lane_slow.lib
SLICE_SCRIPTS = $(wildcard flow/peq_slice/*.tcl) $(ROUTER_SETTINGS)

# Macro views, after the kit's cells
SLICE_LEFS = $(CELL_LEFS) $(KIT_LEF_DIR)/fakeram7_64x256.lef $(KIT_LEF_DIR)/fakeram_256x128.lef \
  $(abspath $(SLICE_LANE_LEF))
SLICE_LIBS = $(SLOW_LIBS) $(KIT_LIB_DIR)/fakeram7_64x256.lib $(KIT_LIB_DIR)/fakeram_256x128.lib \
  $(abspath $(SLICE_LANE_LIB))

# Floorplan
SLICE_THREADS = 4
SLICE_TAP_DISTANCE = 25
SLICE_SIGNAL_LAYERS = M2-M7
SLICE_CLOCK_LAYERS = M4-M7

# Orientations of the history SRAMs H0 to H3: the west column mirrored, so
# that both columns face one pin channel between them
SLICE_HISTORY_ORIENTS = MY R0 MY R0

# Pin plan of release 2.0, which every pin keeps
SLICE_PIN_PLAN = flow/peq_slice/pins_release_2_0.csv

# Placed utilization of the top's rows, taps and spare cells included, from
# which the logic column's width is derived (in %)
SLICE_TOP_UTILIZATION = 60

# Placement
# The top's rows are about a quarter full. A target density of 0.6 keeps
# each unit's logic together near the macro pins that it serves.
SLICE_PLACE_DENSITY = 0.6

# Seed of global placement's random choices. Trials repeat at 1, 2 and 3,
# and the release takes the best of the three (the derivative's run record).
SLICE_PLACE_SEED = 1

# The timing-driven placer weights nets by slack but keeps none of the
# buffers and sizes of its own repair passes, which the repair behind the
# clock tree would redo with the real clocks (0 keeps none)
SLICE_PLACE_KEEP_REPAIR = 0

# Slack beyond the repair targets is given back for area and power (1)
SLICE_SPEND_SLACK = 1

# Setup is repaired behind the clock tree, not right after placement (0)
SLICE_PLACE_SETUP_REPAIR = 0

# Scan
# Chains 16 to 23 run through the top's own flops. core_clk is listed last,
# which makes every chain start and end on one of its flops, and the scan
# ports are then timed against one clock.
SLICE_SCAN_FIRST_PORT = 16
SLICE_SCAN_CHAINS = 8
SLICE_SCAN_DOMAINS = axi_clk core_clk
SLICE_SCAN_BAND = 2.16
SLICE_SYNC_FIRST_STAGE = *stage1*

# Spare cells for metal-only changes, in clusters over the top's rows. A
# cluster can build a few gates of logic and a register: 13 gates, three
# scan flops (the flow's scan twin) and two ties, 252 cells and 34.7 um2 in
# all, about 1 % of the top's cells.
SLICE_SPARE_CLUSTERS = 14
SLICE_SPARE_CELLS = INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R \
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R \
  OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R \
  SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
SLICE_SPARE_TIE = TIELOx1_ASAP7_75t_R

# Reports
SLICE_WORST_PATHS = 20

# Inputs bounded by set_max_delay alone, which the timing check accepts: the
# two resets and their synchronizers' first stages, and scan_clk, which is a
# clock only in shift mode
SLICE_ASYNC_NAMES = core_rst_n axi_rst_n scan_clk *_reset_sync.stage1*/D

# Settings that the top's stage scripts read
SLICE_ENV = TOP=peq_slice THREADS=$(SLICE_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(SLICE_LEFS)" RC_FILE=$(RC_FILE) SLOW_LIBS="$(SLICE_LIBS)" \
  SDC_FILES=$(SLICE_SDC) SITE=$(SITE) TAP_CELL=$(TAP_CELL) TAP_DISTANCE=$(SLICE_TAP_DISTANCE) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" PORT_BUFFER=$(PORT_BUFFER) LOCKUP_LATCH=$(LOCKUP_LATCH) \
  LOCKUP_LATCH_HIGH=$(LOCKUP_LATCH_HIGH) SIGNAL_LAYERS=$(SLICE_SIGNAL_LAYERS) \
  CLOCK_LAYERS=$(SLICE_CLOCK_LAYERS) PLACE_DENSITY=$(SLICE_PLACE_DENSITY) PLACE_SEED=$(SLICE_PLACE_SEED) PLACE_KEEP_REPAIR=$(SLICE_PLACE_KEEP_REPAIR) \
  SPEND_SLACK=$(SLICE_SPEND_SLACK) ROUTER_SETTINGS=$(abspath $(ROUTER_SETTINGS)) PLACE_SETUP_REPAIR=$(SLICE_PLACE_SETUP_REPAIR) \
  SCAN_FIRST_PORT=$(SLICE_SCAN_FIRST_PORT) SCAN_CHAINS=$(SLICE_SCAN_CHAINS) \
  SCAN_DOMAINS="$(SLICE_SCAN_DOMAINS)" SCAN_BAND=$(SLICE_SCAN_BAND) \
  SYNC_FIRST_STAGE="$(SLICE_SYNC_FIRST_STAGE)" WORST_PATHS=$(SLICE_WORST_PATHS) \
  ASYNC_NAMES="$(SLICE_ASYNC_NAMES)" HISTORY_ORIENTS="$(SLICE_HISTORY_ORIENTS)" TOP_UTILIZATION=$(SLICE_TOP_UTILIZATION) SPARE_CLUSTERS=$(SLICE_SPARE_CLUSTERS) \
  SPARE_CELLS="$(SLICE_SPARE_CELLS)" SPARE_TIE=$(SLICE_SPARE_TIE) \
  PIN_PLAN=$(abspath $(SLICE_PIN_PLAN)) FLOW_DIR=$(FLOW_DIR) LEVEL=peq_slice LEVEL_DIR=$(abspath $(SLICE_DIR)) \
  SYNTH_NETLIST=$(abspath $(SLICE_NETLIST)) TRACKS_FILE=$(PLATFORM_DIR)/openRoad/make_tracks.tcl
SLICE_SETTINGS = "$(PNR_VERSION)" $(SLICE_ENV)
SLICE_PNR = cd $(SLICE_DIR) && $(SLICE_ENV) $(PNR)

.PHONY: slice-floorplan slice-place

slice-floorplan: $(SLICE_DIR)/floorplan.odb
slice-place: $(SLICE_DIR)/placed.odb $(SLICE_DIR)/timing.txt $(SLICE_DIR)/placed.png

# Floorplan, with the scan flops swapped in
$(SLICE_KEYS)/floorplan.key: $(SLICE_NETLIST) FORCE
	@$(STAGE_KEY) $@ $(SLICE_NETLIST) $(SLICE_LANE_LEF) $(SLICE_LANE_LIB) $(SLICE_SDC) $(SLICE_SCRIPTS) $(SLICE_PIN_PLAN) \
	  flow/common/setup.tcl flow/common/floorplan.tcl flow/common/scan_swap.tcl -- $(SLICE_SETTINGS)

$(SLICE_DIR)/floorplan.odb: $(SLICE_KEYS)/floorplan.key
	@echo "== floorplan of peq_slice"
	@$(SLICE_PNR) $(FLOW_DIR)/common/floorplan.tcl > floorplan.log 2>&1 || { tail -20 floorplan.log; exit 1; }
	@grep -E '^(floorplan|scan):' $(SLICE_DIR)/floorplan.log

# Global placement, scan chains, repair and detailed placement
$(SLICE_KEYS)/place.key: $(SLICE_DIR)/floorplan.odb FORCE
	@$(STAGE_KEY) $@ $(SLICE_DIR)/floorplan.odb $(SLICE_SDC) $(SLICE_SCRIPTS) flow/common/setup.tcl \
	  flow/common/scan_stitch.tcl -- $(SLICE_SETTINGS)

$(SLICE_DIR)/placed.odb: $(SLICE_KEYS)/place.key
	@echo "== placement of peq_slice"
	@$(SLICE_PNR) $(FLOW_DIR)/peq_slice/place.tcl > place.log 2>&1 || { tail -20 place.log; exit 1; }
	@grep -E '^(place|scan|spares):' $(SLICE_DIR)/place.log

# Placed timing at the slow corner
$(SLICE_KEYS)/timing.key: $(SLICE_DIR)/placed.odb FORCE
	@$(STAGE_KEY) $@ $(SLICE_DIR)/placed.odb $(SLICE_SDC) flow/common/setup.tcl flow/common/timing.tcl \
	  -- $(SLICE_SETTINGS)

$(SLICE_DIR)/timing.txt: $(SLICE_KEYS)/timing.key
	@echo "== placed timing of peq_slice"
	@$(SLICE_PNR) $(FLOW_DIR)/common/timing.tcl > timing.log 2>&1 || { tail -40 timing.log; exit 1; }
	@cat $@

# Picture, drawn from the DEF by OpenROAD
$(SLICE_KEYS)/picture.key: $(SLICE_DIR)/placed.odb FORCE
	@$(STAGE_KEY) $@ $(SLICE_DIR)/placed.def flow/common/picture.tcl -- $(TECH_LEF) $(SLICE_LEFS)

$(SLICE_DIR)/placed.png: $(SLICE_KEYS)/picture.key
	@echo "== picture of peq_slice"
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(SLICE_LEFS)" LEVEL_DIR=$(abspath $(SLICE_DIR)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(SLICE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/picture.log; exit 1; }
