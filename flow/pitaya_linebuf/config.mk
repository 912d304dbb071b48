export DESIGN_NAME = pitaya_linebuf
export DESIGN_NICKNAME = pitaya_linebuf
export PLATFORM = asap7

export SDC_FILE = $(DESIGN_DIR)/../../constraints/pitaya_linebuf.sdc

# LIBRARIES
# LVT first: it gives the flops, the clock buffers and the tap and tie cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY = fake.*

# Every stage after synthesis times the slow and the fast corner together,
# so that hold is repaired where it is tightest. The SRAM views serve both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/../scripts/partition_rc.tcl

# FLOORPLAN
export DIE_AREA = 0 0 91.80 291.06
export CORE_AREA = 1.08 1.08 90.72 289.98
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/../scripts/linebuf_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/scan_replace.tcl
export PDN_TCL = $(DESIGN_DIR)/../scripts/pdn_partition.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/../scripts/check_grid.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
# Timing-driven placement tries repair on the way and by default keeps what
# it inserted, 456 in the line buffer (run record Area recovery), most of them on paths that the repair after placement
# and after the tree would not touch. Its tries are left virtual here: the
# electrical repair after placement and the timing repair after the tree
# add only what the limits and the slacks ask for.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/../scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/../scripts/linebuf_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scripts/check_placed.tcl

# REPAIR AFTER PLACEMENT
export PRE_RESIZE_TCL = $(DESIGN_DIR)/../scripts/port_buffers.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(DESIGN_DIR)/../scripts/macro_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/../scripts/post_cts.tcl

# REPAIR
# The SRAMs need about 50 ps of hold on every input, and flat timing at the
# top reads hold inside a partition a few ps worse than here.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/global_route_repair.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# FINISH
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/../scripts/final_timing.tcl
