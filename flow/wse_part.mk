# Partition settings

DESIGN            = wse_part
TOP_MODULE        = wse_part
MACRO_MASTERS     = fakeram_256x128
MACRO_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LIBS        = $(LIB_DIR)/fakeram_256x128.lib
BLACKBOXES        = fakeram_256x128

# Synthesis
FUNC_SDC          = constraints/wse_part_func.sdc

# Floorplan
CORE_UTILIZATION  = 54
ASPECT_RATIO      = 1.4
CORE_MARGIN       = 1.08
MACRO_HALO        = 1.08
BANK_CHANNEL      = 7.02
BANK_ROW_GAP      = 4.32
PIN_BAND_END      = north
PIN_HOR_LAYERS    = M4 M6
PIN_VER_LAYERS    = M5
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6
MIN_CLOCK_LAYER   = M4

# Power grid
PDN_SCRIPT        = flow/wse_part_pdn.tcl
TAP_DISTANCE      = 25

# Scan
SCAN_CHAINS       = clk:4
SCAN_STRIPE       = 5.4
PARTITION_CHAIN_LENGTH = 0

# Spares
# Extra sets go to the encoder's exponent select, where the zero-width change lands.
SPARE_SHARE       = 0.02
SPARE_REACH       = 25
SPARE_CLOCKS      = clk
SPARE_HOTSPOTS    = *u_encode*exp*
SPARE_HOTSPOT_SETS = 4

# Placement
PLACE_DENSITY     = 0.62

# Hold repair
# Pad only the ends that miss the hold margin. By default the repair also keeps slack in hand at ends that
# meet it, which left most padded ends about 20 ps past the margin at sign-off. The margin then carries alone
# what extraction takes from the global routes' estimate (up to 9 ps on port paths) and the 4 to 6 ps that
# hold inside the partition loses in flat timing.
HOLD_PADDING        = 0
HOLD_MARGIN         = 15

# Pictures
PICTURE_WIDTH     = 1200
