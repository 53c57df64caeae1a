# Lane partition flow settings

TOP = peq_lane
RTL_FILES = rtl/common/peq_pkg.sv \
            $(filter-out rtl/common/peq_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
            $(sort $(wildcard rtl/lane/*.sv))
SDC_FILES = constraints/peq_lane_func.sdc

# Floorplan
# UTILIZATION is the target in the routed partition. The clock tree, hold
# buffers and repair add about 2.6 points to what the floorplan counts (60.6 %
# routed from 58.0 % at the floorplan in the run of routed_signoff), so the
# outline is sized at FLOORPLAN_UTILIZATION.
UTILIZATION = 58
UTILIZATION_TOLERANCE = 2
FLOORPLAN_UTILIZATION = 55.5
ASPECT_RATIO = 0.5
TAP_DISTANCE = 25
STRAP_PITCH = 5.4
STRAP_OFFSET = 1.35
SIGNAL_LAYERS = M2-M5
CLOCK_LAYERS = M4-M5
TOP_LAYER = M5

# Capture fence and multiplier keep-out
CAPTURE_CELLS = u_capture.*
CAPTURE_FLOPS = 26
FENCE_WIDTH = 2.0
FENCE_MARGIN = 2.0
MULTIPLIER_CELLS = u_conv.gen_kernel*
MULTIPLIER_KEEPOUT = 5.0

# Placement
PLACE_DENSITY = 0.65

# Scan
SCAN_CHAINS = 4
SCAN_DOMAINS = fwd_clk core_clk
SCAN_BAND = 2.16
SCAN_BALANCE = 10
SYNC_FIRST_STAGE = *stage1*
SCAN_ENABLE_FANOUT = 100

# Reports
WORST_PATHS = 20

# Equivalence
EQUIV_CLOCKS = core_clk fwd_clk
EQUIV_CONSTANTS = scan_en
EQUIV_REMOVED_PORTS = scan_out
