export DESIGN_NAME     = rnm_cluster
export DESIGN_NICKNAME = rnm_cluster
export PLATFORM        = asap7

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/design.json))
export SDC_FILE      = $(PROJECT_DIR)/constraints/func/rnm_cluster.sdc
export SYNTH_HDL_FRONTEND = slang

# lanes and program memories
# The lane is hardened on its own and placed eight times, so synthesis keeps it as a black box.
export SYNTH_BLACKBOXES = rnm_lane
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis at the slow corner
export CORNER                 = WC
export ASAP7_USE_VT           = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE         =

# floorplan
export LANE_CHANNEL_MIN    = 2.0
export EDGE_CHANNEL        = 10.368
export SOUTH_CHANNEL       = 5.4
export NORTH_STRIP         = 5.4
export SPINE_MARGIN        = 2.7
export MACRO_HALO          = 1.0

# power grid and bumps
export M7_STRAP_PITCH = 10.0
export BUMP_PITCH     = 40.0
export BUMP_ORIGIN    = 20.0
export BUMP_PAD       = 16.0

# routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.45
