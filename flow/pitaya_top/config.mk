export DESIGN_NAME = pitaya_top
export DESIGN_NICKNAME = pitaya_top
export PLATFORM = asap7

export SDC_FILE = $(DESIGN_DIR)/../../constraints/pitaya_top.sdc

# LIBRARIES
# LVT first: it gives the flops, the clock buffers and the tap and tie cells.
# The partitions come as the abstracts and timing views of their own runs.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(WORK_HOME)/../pitaya_engine/views/pitaya_engine.lef \
                         $(WORK_HOME)/../pitaya_linebuf/views/pitaya_linebuf.lef
export ADDITIONAL_LIBS = $(WORK_HOME)/../pitaya_engine/views/pitaya_engine_slow.lib \
                         $(WORK_HOME)/../pitaya_linebuf/views/pitaya_linebuf_slow.lib
export GDS_ALLOW_EMPTY = fake.* pitaya_engine pitaya_linebuf

# FLOORPLAN
export DIE_AREA = 0 0 276.048 386.91
export CORE_AREA = 0.54 0.54 275.508 386.37
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/../scripts/top_macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 1 1
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/scan_replace.tcl
export PDN_TCL = $(DESIGN_DIR)/../scripts/pdn_top.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/../scripts/check_grid.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/../scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/../scripts/top_pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scripts/top_strip_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scripts/top_strip.tcl

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/../scripts/post_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
