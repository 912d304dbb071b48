export DESIGN_NAME = pitaya_engine
export DESIGN_NICKNAME = pitaya_engine
export PLATFORM = asap7

export SDC_FILE = $(DESIGN_DIR)/../../constraints/pitaya_engine.sdc

# LIBRARIES
# LVT first: it gives the flops, the clock buffers and the tap and tie cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Every stage after synthesis times the slow and the fast corner together,
# so that hold is repaired where it is tightest. The SRAM views serve both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/../scripts/partition_rc.tcl

# FLOORPLAN
export DIE_AREA = 0 0 155.844 83.97
export CORE_AREA = 1.08 1.08 154.764 82.89
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/../scripts/engine_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/scan_replace.tcl
export PDN_TCL = $(DESIGN_DIR)/../scripts/pdn_partition.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/../scripts/check_grid.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
# Timing-driven placement tries repair on the way and by default keeps what
# it inserted, 2,097 buffers and inverters in the engine (run record Area recovery), most of them on paths that the repair after placement
# and after the tree would not touch. Its tries are left virtual here: the
# electrical repair after placement and the timing repair after the tree
# add only what the limits and the slacks ask for.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/../scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/../scripts/engine_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scripts/check_placed.tcl

# REPAIR AFTER PLACEMENT
export PRE_RESIZE_TCL = $(DESIGN_DIR)/../scripts/port_buffers.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(DESIGN_DIR)/../scripts/macro_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/../scripts/post_cts.tcl

# REPAIR
# Flat timing at the top reads hold inside a partition a few ps worse than
# here. A margin of 20 ps doubled the hold buffers, so the engine keeps 15.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/global_route_repair.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# FINISH
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/../scripts/final_timing.tcl
