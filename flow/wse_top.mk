# Top settings

DESIGN            = wse_top
TOP_MODULE        = wse_top
PARTITION_VIEWS   = $(BUILD)/wse_part/views
MACRO_MASTERS     = fakeram7_256x256 fakeram7_64x256 wse_part
MACRO_LEFS        = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                    $(PARTITION_VIEWS)/wse_part.lef
MACRO_LIBS        = $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram7_64x256.lib $(PARTITION_VIEWS)/wse_part_ss.lib
BLACKBOXES        = fakeram7_256x256 fakeram7_64x256 wse_part

# Synthesis
FUNC_SDC          = constraints/wse_top_func.sdc
SYNTH_EXTRA_INPUTS = $(PARTITION_VIEWS)/wse_part_ss.lib

# Floorplan
CORE_UTILIZATION  = 52
DIE_AREA_LIMIT    = 206530
CORE_MARGIN       = 1.08
MACRO_HALO        = 1.08
PARTITION_CHANNEL = 10.8
MEMORY_STRIP      = 12.75
AXI_BAY           = 16.2
APB_BAY           = 5.4
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
MIN_CLOCK_LAYER   = M4
PIN_HOR_LAYERS    = M4 M6
PIN_VER_LAYERS    = M5 M7
FLOORPLAN_EXTRA_INPUTS = $(PARTITION_VIEWS)/wse_part.lef

# Power grid
PDN_SCRIPT        = flow/wse_top_pdn.tcl
TAP_DISTANCE      = 25

# Scan
# Seven clk chains take the top's clk flops and the partitions' sixteen chains, and one chain takes pclk.
SCAN_CHAINS       = clk:7 pclk:1
SCAN_STRIPE       = 5.4
PARTITION_CHAIN_LENGTH = $(shell awk 'NR > 1 { sum += $$3; count++ } END { print count ? int(sum / count) : 0 }' \
                           $(BUILD)/wse_part/reports/scan_chains.txt 2>/dev/null)

# Spares
# Extra sets go to the status word's crossing and read multiplexer, where the sticky starve bit lands.
SPARE_SHARE       = 0.02
SPARE_REACH       = 25
SPARE_CLOCKS      = clk pclk
SPARE_HOTSPOTS    = *u_ctrl*status*
SPARE_HOTSPOT_SETS = 4

# Placement
PLACE_DENSITY     = 0.60

# Routing
# The column between the partitions is 91% full, and with 10% of each layer held back the global route
# ends with one to three tracks of overflow there, after the slew repair's buffers. With none held back
# it ends with none, and detailed routing then converges with no violation.
ROUTE_LAYER_ADJUSTMENT = 0

# Long nets in the column came out of detailed routing with up to 0.53 ns of slew at SS against the
# 0.32 ns limit, after repair with 15% in hand on the global routes, so the top keeps 30%.
SLEW_MARGIN            = 30

# Mode pins
# Case analysis holds scan_en and test_mode constant, and the timer gives a constant net no slew, while
# sign-off judges those nets all the same. The routing stage frees these ports for its wire repair, and
# the routed top is repaired once more with them free.
MODE_PORTS             = scan_en test_mode
ROUTE_ECO              = 1

# Setup repair
# The AXI port budgets count from the register nearest the mean clock arrival, and which register that is
# moves between timing sessions and with revision B's change. The common clock path that it shares with a
# port's register moved the W data outputs' slack by 20 ps between the flow's session and an SS session,
# from +14 to -6 ps, so the top repairs setup with 40 ps in hand.
SETUP_MARGIN      = 40

# Hold repair
HOLD_PADDING      = 0

# Pictures
PICTURE_WIDTH     = 2400
