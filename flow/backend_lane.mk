# Lane partition back end

include tools/backend_lane.mk

# Modes, corners and extraction
MODE_SDC_FILES = func_1250=constraints/peq_lane_func_1250.sdc func=constraints/peq_lane_func.sdc \
  shift=constraints/peq_lane_shift.sdc
MODE_SDCS = $(foreach entry,$(MODE_SDC_FILES),$(word 2,$(subst =, ,$(entry))))
TYPICAL_LIBS = $(call kit_libs,TT)
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# fwd_clk: port buffer, scan mux, then one buffer level to the capture flops
# and a branch of its own for the write side
FWD_PORT_BUFFER = BUFx6f_ASAP7_75t_L
FWD_CAPTURE_BUFFER = BUFx12f_ASAP7_75t_L
FWD_WRITE_BUFFER = BUFx8_ASAP7_75t_L

# Clock trees, LVT like the flops
CTS_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
CTS_CLUSTER_SIZE = 30
CTS_CLUSTER_DIAMETER = 15
CTS_ARGS = $(CTS_TOOL_ARGS)

# Scan enable tree
SCAN_ENABLE_BRANCHES = 8
SCAN_ENABLE_BUFFER = BUFx8_ASAP7_75t_L
SCAN_ENABLE_ROOT_BUFFER = BUFx12f_ASAP7_75t_L

# Repair margins and the setup miss that stops routing (ps). Sign-off's
# extraction gave up to 8 ps less hold than the flow's on a scan input's
# first flop, so hold is repaired to 10 ps.
SETUP_MARGIN = 10
HOLD_MARGIN = 10
ROUTE_SETUP_LIMIT = 20

# Fill in every threshold flavour, which the rows mix
FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Stream
KIT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ROUTING_VIA_LAYERS = 25/0 35/0 45/0

# Views, one corner a session
VIEW_CORNERS = slow fast typical
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS)
VIEW_LIBS_typical = $(TYPICAL_LIBS)

# Settings that the back-end scripts read, on top of the lane's
BACKEND_VARIABLES = MODE_SDC_FILES FAST_LIBS RCX_RULES FWD_PORT_BUFFER FWD_CAPTURE_BUFFER \
  FWD_WRITE_BUFFER CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_ARGS \
  SCAN_ENABLE_FANOUT SCAN_ENABLE_BRANCHES SCAN_ENABLE_BUFFER SCAN_ENABLE_ROOT_BUFFER \
  SETUP_MARGIN HOLD_MARGIN ROUTE_SETUP_LIMIT FILL_CELLS
BACKEND_SETTINGS = $(LANE_SETTINGS) $(foreach name,$(BACKEND_VARIABLES),"$(name)=$($(name))")
BACKEND_ENV = $(LANE_ENV) $(foreach name,$(BACKEND_VARIABLES),$(name)="$($(name))")
BACKEND_PNR = cd $(LANE_DIR) && $(BACKEND_ENV) $(PNR)
BACKEND_SCRIPTS = flow/common/setup.tcl flow/common/backend_setup.tcl $(MODE_SDCS)

# Run a stage script of the lane in its build folder, log it and time it
# (stage name, script)
define backend_stage
	@echo "== $(1) of $(TOP)"
	@start=$$(date +%s); $(BACKEND_PNR) $(FLOW_DIR)/peq_lane/backend/$(2) > $(1).log 2>&1 \
	  || { tail -20 $(1).log; exit 1; }; echo "$(1): runtime $$(($$(date +%s) - start)) s" >> $(1).log
	@grep -E '^($(1)|route|clock|timing|views): ' $(LANE_DIR)/$(1).log
endef

.PHONY: cts-lane route-lane final-lane gds-lane views-lane backend-lane signoff-quick-lane signoff-full-lane

cts-lane: $(LANE_DIR)/cts.odb
route-lane: $(LANE_DIR)/routed.odb
final-lane: $(LANE_DIR)/final.odb $(LANE_DIR)/final.gds $(LANE_DIR)/final.png
gds-lane: $(LANE_DIR)/final.gds
views-lane: $(foreach corner,$(VIEW_CORNERS),$(LANE_DIR)/views/$(TOP)_$(corner).lib) $(LANE_DIR)/views/$(TOP).lef
backend-lane: final-lane views-lane

# Clock trees, the scan enable tree and timing repair
$(LANE_KEYS)/cts.key: $(LANE_DIR)/placed.odb FORCE
	@$(STAGE_KEY) $@ $(LANE_DIR)/placed.odb $(BACKEND_SCRIPTS) flow/peq_lane/backend/cts.tcl -- $(BACKEND_SETTINGS)

$(LANE_DIR)/cts.odb: $(LANE_KEYS)/cts.key
	$(call backend_stage,cts,cts.tcl)

# Global and detailed routing
$(LANE_KEYS)/route.key: $(LANE_DIR)/cts.odb FORCE
	@$(STAGE_KEY) $@ $(LANE_DIR)/cts.odb $(BACKEND_SCRIPTS) flow/peq_lane/backend/route.tcl -- $(BACKEND_SETTINGS)

$(LANE_DIR)/routed.odb: $(LANE_KEYS)/route.key
	$(call backend_stage,route,route.tcl)

# Fill, then the final database, DEF, netlist and parasitics
$(LANE_KEYS)/finish.key: $(LANE_DIR)/routed.odb FORCE
	@$(STAGE_KEY) $@ $(LANE_DIR)/routed.odb $(BACKEND_SCRIPTS) flow/peq_lane/backend/finish.tcl -- $(BACKEND_SETTINGS)

$(LANE_DIR)/final.odb: $(LANE_KEYS)/finish.key
	$(call backend_stage,finish,finish.tcl)

# Stream, with the kit's cells
$(LANE_KEYS)/gds.key: $(LANE_DIR)/final.odb FORCE
	@$(STAGE_KEY) $@ $(LANE_DIR)/final.def flow/common/gds_merge.py -- $(KIT_TECH_FILE) $(TECH_LEF) $(CELL_LEFS) \
	  $(KIT_GDS) $(ROUTING_VIA_LAYERS)

$(LANE_DIR)/final.gds: $(LANE_KEYS)/gds.key
	@echo "== stream of $(TOP)"
	@$(PYTHON) flow/common/gds_merge.py --def $(LANE_DIR)/final.def --tech $(KIT_TECH_FILE) \
	  --lef $(TECH_LEF) $(CELL_LEFS) --gds $(KIT_GDS) --top $(TOP) --via-layers $(ROUTING_VIA_LAYERS) --out $@

# Picture, drawn from the DEF by OpenROAD
$(LANE_KEYS)/final_picture.key: $(LANE_DIR)/final.odb FORCE
	@$(STAGE_KEY) $@ $(LANE_DIR)/final.def flow/common/route_picture.tcl -- $(TECH_LEF) $(CELL_LEFS)

$(LANE_DIR)/final.png: $(LANE_KEYS)/final_picture.key
	@echo "== picture of the routed $(TOP)"
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" LEVEL_DIR=$(abspath $(LANE_DIR)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/route_picture.tcl > $(LANE_DIR)/final_picture.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/final_picture.log; exit 1; }

# Timing views, one corner a session, and the abstract with the slow one
$(LANE_KEYS)/views_%.key: $(LANE_DIR)/final.odb FORCE
	@$(STAGE_KEY) $@ $(LANE_DIR)/final.odb $(LANE_DIR)/final.spef flow/common/views.tcl $(SDC_FILES) -- \
	  $(LANE_SETTINGS) $* $(VIEW_LIBS_$*)

$(LANE_DIR)/views/$(TOP)_%.lib: $(LANE_KEYS)/views_%.key
	@mkdir -p $(@D)
	@echo "== $* view of $(TOP)"
	@cd $(LANE_DIR) && $(LANE_ENV) VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" \
	  VIEW_ABSTRACT=$(if $(filter slow,$*),1,0) $(PNR) $(FLOW_DIR)/common/views.tcl > views/views_$*.log 2>&1 \
	  || { tail -20 views/views_$*.log; exit 1; }
	@grep -E '^views: ' $(LANE_DIR)/views/views_$*.log

$(LANE_DIR)/views/$(TOP).lef: $(LANE_DIR)/views/$(TOP)_slow.lib

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(LANE_KEYS)/views_$(corner).key)

# Sign-off of the partition: timing and limits between layouts, then the whole run
signoff-quick-lane: $(LANE_DIR)/final.gds
	signoff run signoff/peq_lane.toml -j $(SIGNOFF_CORES) --only slack,electrical --out $(LANE_DIR)/signoff_quick

signoff-full-lane: $(LANE_DIR)/final.gds
	signoff run signoff/peq_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff_lane_full
