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

# FLOORPLAN
export DIE_AREA = 0 0 164.16 86.94
export CORE_AREA = 1.08 1.08 163.08 85.86
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/../scripts/engine_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/scan_replace.tcl
export PDN_TCL = $(DESIGN_DIR)/../scripts/pdn_partition.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/../scripts/check_grid.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/../scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/../scripts/engine_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scripts/check_placed.tcl

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/../scripts/post_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
