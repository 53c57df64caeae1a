# ASAP7 kit settings

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR = $(PLATFORM_DIR)/lef

# Technology and cell views, LVT first
TECH_LEF = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
            $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
            $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
RC_FILE = $(PLATFORM_DIR)/setRC.tcl

# Liberty by corner and threshold
VT_TAGS = LVT RVT SLVT
kit_libs = $(foreach vt,$(VT_TAGS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS = $(call kit_libs,SS)
FAST_LIBS = $(call kit_libs,FF)

# Placement
SITE = asap7sc7p5t
TAP_CELL = TAPCELL_ASAP7_75t_L
PORT_BUFFER = BUFx4_ASAP7_75t_L
LOCKUP_LATCH = DLLx1_ASAP7_75t_L
LOCKUP_LATCH_HIGH = DHLx1_ASAP7_75t_L

# Cells that synthesis and repair leave alone. The weak xp cells crowd the
# pins, scan flops and clock gates are placed by the flow, DFFHQx4 has no scan
# twin, and flops and latches stay LVT like the clock buffers.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* \
                 DFFASRHQN* DFF*_R DFF*_SL DHL*_R DHL*_SL DLL*_R DLL*_SL
