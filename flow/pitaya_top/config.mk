export DESIGN_NAME = pitaya_top
export DESIGN_NICKNAME = pitaya_top
export PLATFORM = asap7

export SDC_FILE = $(DESIGN_DIR)/../../constraints/pitaya_top.sdc

# LIBRARIES
# LVT first: it gives the flops, the clock buffers and the tap and tie cells.
# The partitions come as the abstracts and timing views of their routed
# databases, one view for each corner.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
# A partition's views and GDS are picked by folder and variant, never by
# giving the lists on the command line: that would replace the platform's
# own additions to ADDITIONAL_LEFS (the other thresholds' cells), and the
# GDS merge would then place those cells without their LEF.
PARTITION_VIEWS_DIR ?= views_routed
ENGINE_VIEWS_DIR ?= $(PARTITION_VIEWS_DIR)
LINEBUF_VIEWS_DIR ?= $(PARTITION_VIEWS_DIR)
ENGINE_VARIANT ?= base
LINEBUF_VARIANT ?= base
ENGINE_VIEWS = $(WORK_HOME)/../pitaya_engine/$(ENGINE_VIEWS_DIR)/pitaya_engine
LINEBUF_VIEWS = $(WORK_HOME)/../pitaya_linebuf/$(LINEBUF_VIEWS_DIR)/pitaya_linebuf
export ADDITIONAL_LEFS = $(ENGINE_VIEWS).lef $(LINEBUF_VIEWS).lef
export ADDITIONAL_LIBS = $(ENGINE_VIEWS)_slow.lib $(LINEBUF_VIEWS)_slow.lib
export ADDITIONAL_FAST_LIBS = $(ENGINE_VIEWS)_fast.lib $(LINEBUF_VIEWS)_fast.lib
export ADDITIONAL_GDS = $(WORK_HOME)/../pitaya_engine/results/asap7/pitaya_engine/$(ENGINE_VARIANT)/6_final.gds \
                        $(WORK_HOME)/../pitaya_linebuf/results/asap7/pitaya_linebuf/$(LINEBUF_VARIANT)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# Setup is repaired at the slow corner and hold at both, each corner with
# the partitions' view of that corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/../scripts/top_rc.tcl

# FLOORPLAN
export FASTROUTE_TCL = $(DESIGN_DIR)/../scripts/top_global_route_layers.tcl
export DIE_AREA = 0 0 267.732 375.03
export CORE_AREA = 0.54 0.54 267.192 374.49
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/../scripts/top_macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 1 1
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/scan_replace.tcl
export PDN_TCL = $(DESIGN_DIR)/../scripts/pdn_top.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/../scripts/check_grid.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
# Timing-driven placement tries repair on the way and by default keeps what
# it inserted, 1,952 at the top (run record Area recovery), most of them on paths that the repair after placement
# and after the tree would not touch. Its tries are left virtual here: the
# electrical repair after placement and the timing repair after the tree
# add only what the limits and the slacks ask for.
export GPL_KEEP_OVERFLOW = 0
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/../scripts/top_pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scripts/top_place_groups.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scripts/top_scan_stitch.tcl

# CLOCK TREE
# The partitions' insertion delays, from their routed databases, set the
# offsets of the gates' branches.
export PARTITION_INSERTION_FILE = $(WORK_HOME)/partition_insertion.tcl
export PRE_CTS_TCL = $(DESIGN_DIR)/../scripts/top_clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/../scripts/top_clock_offsets.tcl

# REPAIR
# Long nets in the channel, driven by small buffers, came out of extraction
# up to 10% over the slew limit that repair had met on estimates.
export SLEW_MARGIN = 15
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10

# GLOBAL ROUTE
# The channel runs full, so the router gets more rounds to find detours
# through the rows between the engines.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/top_global_route.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/top_routed_repair.tcl
export ROUTED_REPAIR_ARGS = -setup_margin 0 -hold_margin 10

# FINISH
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/../scripts/top_final_timing.tcl
