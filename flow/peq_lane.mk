# Lane partition flow settings

TOP = peq_lane
RTL_FILES = rtl/common/peq_pkg.sv \
            $(filter-out rtl/common/peq_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
            $(sort $(wildcard rtl/lane/*.sv))
SDC_FILES = constraints/peq_lane_func_1250.sdc

# Floorplan
# UTILIZATION is the target in the routed partition. The outline is release
# 2.0's, 1,492 sites by 150 rows, fixed so that a change of the netlist moves
# neither the partition's pins nor the top's outline and east pins. At the
# release 2.0 netlist it was sized for 55.5 % at the floorplan, which the
# clock tree, hold buffers and repair took to about 58 % routed.
UTILIZATION = 58
UTILIZATION_TOLERANCE = 2
DIE_WIDTH = 80.568
DIE_HEIGHT = 40.500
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

# Seed of global placement's random choices. Trials repeat at 1, 2 and 3,
# and the release takes the best of the three (the grade's run record).
PLACE_SEED = 2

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
