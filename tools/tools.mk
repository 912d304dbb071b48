# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(abspath build)/flow
LEVELS := pitaya_engine pitaya_linebuf pitaya_top
PARTITIONS := pitaya_engine pitaya_linebuf
THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
OPENROAD ?= openroad
PYTHON ?= python3

ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
ASAP7_LEF := $(ASAP7)/lef

# LIBRARIES
# Every threshold, LVT first: the first library sets the units, and the
# macros come last. Synthesis and layout use the slow corner.
cell_libs = $(foreach vt,LVT RVT SLVT,\
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_CELL_LIBS := $(call cell_libs,SS)
CELL_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

MACRO_LIBS_pitaya_engine := $(ASAP7_LIB)/fakeram7_128x64.lib $(ASAP7_LIB)/fakeregfile_64x64.lib
MACRO_LIBS_pitaya_linebuf := $(ASAP7_LIB)/fakeram_256x128.lib
MACRO_LIBS_pitaya_top = $(foreach level,$(PARTITIONS),$(FLOW_BUILD)/$(level)/views/$(level)_slow.lib)
MACRO_LEFS_pitaya_engine := $(ASAP7_LEF)/fakeram7_128x64.lef $(ASAP7_LEF)/fakeregfile_64x64.lef
MACRO_LEFS_pitaya_linebuf := $(ASAP7_LEF)/fakeram_256x128.lef
MACRO_LEFS_pitaya_top = $(foreach level,$(PARTITIONS),$(FLOW_BUILD)/$(level)/views/$(level).lef)

# Scan flops are swapped in after the floorplan, clock gates come from the RTL,
# DFFHQx4 has no scan twin, and neither latches, falling-edge flops nor flops
# with an asynchronous reset have one.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*

# CONSTRAINTS is the folder of the SDC files and FLOW_ARGS takes further
# settings of the flow, both for trials on copies.
CONSTRAINTS ?= constraints
FLOW_ARGS ?=

# RTL
# Every level reads every module file; the top keeps the partitions as black
# boxes. PARAMS_DIR points synthesis at another copy of pitaya_params.vh.
RTL_FILES ?= $(wildcard rtl/*.v)
PARAMS_DIR ?= rtl
BLACKBOXES_pitaya_top := $(PARTITIONS)

# STAMPS
# A stage is redone when the content of its inputs changes, not their dates,
# since a new checkout or a copied build folder dates every file anew. Each
# stamp holds a digest of its stage's inputs and settings, and is written only
# when that digest changes. The thread count is among the settings, because
# runs repeat exactly only at the same count. Inputs that make builds, such as
# the partitions' views, stay prerequisites so that they are built first.
.PHONY: FORCE
FORCE:

stamp = $(PYTHON) scripts/digest.py --output $(1) $(2)

# SYNTHESIS
define SYNTH_RULE
$(1)_SYNTH := $(FLOW_BUILD)/$(1)/synth

$(FLOW_BUILD)/$(1)/synth.stamp: $$(MACRO_LIBS_$(1)) FORCE
	@$$(call stamp,$$@,$$(RTL_FILES) $(PARAMS_DIR)/pitaya_params.vh $(CONSTRAINTS)/$(1).sdc tools/synth.tcl \
	    $$(MACRO_LIBS_$(1)) --text "$$(THREADS) $$(BLACKBOXES_$(1)) $$(DONT_USE_CELLS) $$(COUNT_UNITS)")

$$($(1)_SYNTH)/$(1).v: $(FLOW_BUILD)/$(1)/synth.stamp
	@mkdir -p $$(@D)
	@echo "synthesis of $(1)"
	@cd $$(@D) && \
	THREADS=$$(THREADS) \
	LIB_FILES="$$(SLOW_CELL_LIBS) $$(MACRO_LIBS_$(1))" \
	DONT_USE_CELLS="$$(DONT_USE_CELLS)" \
	TIEHI_CELL_AND_PORT="TIEHIx1_ASAP7_75t_L H" \
	TIELO_CELL_AND_PORT="TIELOx1_ASAP7_75t_L L" \
	MIN_BUF_CELL_AND_PORTS="BUFx2_ASAP7_75t_L A Y" \
	INCLUDE_DIR="$$(abspath $(PARAMS_DIR))" \
	RTL_FILES="$$(abspath $$(RTL_FILES))" \
	BLACKBOXES="$$(BLACKBOXES_$(1))" \
	KEEP_MODULES="$$(if $$(COUNT_UNITS),$$(UNITS_$(1)))" \
	SDC_FILE=$$(abspath $(CONSTRAINTS)/$(1).sdc) \
	$$(GATESYN) $$(abspath tools/synth.tcl) $(1) . > synth.log 2>&1 || (tail -30 synth.log; exit 1)
	@grep -E "FLOW-04[0-2]" $$(@D)/synth.log

.PHONY: synth-$(1)
synth-$(1): $$($(1)_SYNTH)/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call SYNTH_RULE,$(level))))

# LAYOUT
# The flow runs on the router's own executable, one stage at a time: its
# makefile is not safe in parallel, and make signoff lays out both partitions
# side by side. The flow's own tools take THREADS. Its synthesis step only takes
# the netlist above: make is told that the netlist copy is old, and a new
# netlist or new settings clear the results downstream.
define LAYOUT_RULE
$(1)_RESULTS := $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
$(1)_FLOW = $$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$$(abspath flow/$(1)/config.mk) \
    WORK_HOME=$(FLOW_BUILD)/$(1) \
    OPENROAD_EXE=$$(LAYPNR) \
    NUM_CORES=$$(THREADS) \
    DONT_USE_CELLS="$$(DONT_USE_CELLS)" \
    FLOW_SCAN_FREE=1 $$(FLOW_ARGS) \
    SYNTH_NETLIST_FILES=$$($(1)_RESULTS)/1_2_yosys.v \
    -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

$(FLOW_BUILD)/$(1)/layout.stamp: $$($(1)_SYNTH)/$(1).v $$(MACRO_LEFS_$(1)) $$(MACRO_LIBS_$(1)) FORCE
	@$$(call stamp,$$@,$$($(1)_SYNTH)/$(1).v $(CONSTRAINTS)/$(1).sdc --flow-config flow/$(1)/config.mk \
	    $$(MACRO_LEFS_$(1)) $$(MACRO_LIBS_$(1)) --text "$$(THREADS) $$(DONT_USE_CELLS) $$(FLOW_ARGS) $(if $(filter pitaya_top,$(1)),$$(PARTITION_VIEWS_DIR))")

$$($(1)_RESULTS)/1_2_yosys.v: $(FLOW_BUILD)/$(1)/layout.stamp
	@mkdir -p $$(@D)
	rm -f $$(@D)/1_synth.* $$(@D)/2_* $$(@D)/3_*
	cp $$($(1)_SYNTH)/$(1).v $$@
	cp $(CONSTRAINTS)/$(1).sdc $$(@D)/1_2_yosys.sdc

# Other tools read the placed design as DEF and Verilog.
$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/1_2_yosys.v
	$$($(1)_FLOW) $$@
	@cd $$(@D) && $$(LAYPNR) -exit -no_splash $$(abspath flow/scripts/write_placed.tcl) > write_placed.log 2>&1 || (tail -20 write_placed.log; exit 1)

.PHONY: floorplan-$(1) place-$(1) picture-$(1)
floorplan-$(1): $$($(1)_RESULTS)/1_2_yosys.v
	$$($(1)_FLOW) $$($(1)_RESULTS)/2_floorplan.odb

place-$(1): $$($(1)_RESULTS)/3_3_place_gp.odb

picture-$(1): $$($(1)_RESULTS)/3_3_place_gp.odb
	@mkdir -p runs
	@cd $$($(1)_RESULTS) && QT_QPA_PLATFORM=offscreen \
	LEF_FILES="$$(CELL_LEFS) $$(MACRO_LEFS_$(1))" \
	DEF_FILE=3_3_place_gp.def PICTURE=$$(abspath runs/$(1)_placed.png) \
	$$(OPENROAD) -exit -no_splash $$(abspath flow/scripts/picture.tcl) > picture.log 2>&1 || (tail -20 picture.log; exit 1)
	@$$(PYTHON) scripts/png_palette.py runs/$(1)_placed.png
endef
$(foreach level,$(LEVELS),$(eval $(call LAYOUT_RULE,$(level))))

# PARTITION VIEWS
# Abstract and timing views of each placed partition, for the top: one
# session a corner, since with several corners loaded the fast view would get
# the slow clock-to-output. The SRAMs have one view for every corner.
# $(call view,LEVEL,ROLE,CORNER)
view = cd $(FLOW_BUILD)/$(1)/views && \
    LIB_FILES="$(call cell_libs,$(3)) $(MACRO_LIBS_$(1))" \
    VIEW_ROLE=$(2) RESULTS_DIR=$($(1)_RESULTS) VIEWS_DIR=. DESIGN_NAME=$(1) PLATFORM_DIR=$(ASAP7) \
    SDC_FILE=$(abspath $(CONSTRAINTS)/$(1).sdc) PARTITION_VIEWS=1 \
    $(LAYPNR) -exit -no_splash $(abspath flow/scripts/write_views.tcl) > views_$(2).log 2>&1 \
    || (tail -20 views_$(2).log; exit 1)

define VIEWS_RULE
$(FLOW_BUILD)/$(1)/views/$(1).lef $(FLOW_BUILD)/$(1)/views/$(1)_slow.lib &: $$($(1)_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(FLOW_BUILD)/$(1)/views
	@$$(call view,$(1),slow,SS)
	@$$(call view,$(1),typical,TT)
	@$$(call view,$(1),fast,FF)

.PHONY: views-$(1)
views-$(1): $(FLOW_BUILD)/$(1)/views/$(1).lef
endef
$(foreach level,$(PARTITIONS),$(eval $(call VIEWS_RULE,$(level))))

# LANE TRIAL
# The engine synthesised at each accepted lane count, from a copy of the RTL
# whose pitaya_params.vh is edited; the committed one is left alone.
LANE_COUNTS := 6 8 10 12

define LANE_RULE
$(FLOW_BUILD)/lanes/$(1)/pitaya_engine/synth/pitaya_engine.v: $$(wildcard rtl/*.v) rtl/pitaya_params.vh constraints/pitaya_engine.sdc tools/synth.tcl
	@rm -rf $(FLOW_BUILD)/lanes/$(1)/rtl
	@mkdir -p $(FLOW_BUILD)/lanes/$(1)
	@cp -r rtl $(FLOW_BUILD)/lanes/$(1)/rtl
	@sed -i 's/CCLM_LANES *= *[0-9]*/CCLM_LANES = $(1)/' $(FLOW_BUILD)/lanes/$(1)/rtl/pitaya_params.vh
	@grep -q "CCLM_LANES = $(1);" $(FLOW_BUILD)/lanes/$(1)/rtl/pitaya_params.vh
	$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) synth-pitaya_engine \
	    FLOW_BUILD=$(FLOW_BUILD)/lanes/$(1) PARAMS_DIR=$(FLOW_BUILD)/lanes/$(1)/rtl \
	    RTL_FILES="$(FLOW_BUILD)/lanes/$(1)/rtl/*.v"
endef
$(foreach lanes,$(LANE_COUNTS),$(eval $(call LANE_RULE,$(lanes))))

.PHONY: lane-trial
lane-trial: $(foreach lanes,$(LANE_COUNTS),$(FLOW_BUILD)/lanes/$(lanes)/pitaya_engine/synth/pitaya_engine.v)

# UNIT COUNTS
# A second synthesis of each level with its units kept apart, for counting
# cells by unit. Its netlist is not used.
UNITS_pitaya_engine := engine_ctrl nbr_store ref_builder luma_downsample cclm_model cclm_predict
UNITS_pitaya_linebuf := pitaya_sram_256x128
UNITS_pitaya_top := pitaya_dispatch pitaya_tracker pitaya_channel pitaya_strip pitaya_merge pitaya_regs pitaya_divider pitaya_sync pitaya_clock_gate

.PHONY: unit-counts
unit-counts:
	@for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth-$$level FLOW_BUILD=$(FLOW_BUILD)/units \
	        MACRO_LIBS_pitaya_top= COUNT_UNITS=1 || exit 1; \
	done

# CONSTRAINT MESSAGES
# The timer only warns about a constraint that matches nothing, so the logs of
# every stage are searched for those warnings.
define SDC_RULE
.PHONY: check-sdc-$(1)
check-sdc-$(1): $$($(1)_RESULTS)/3_3_place_gp.odb
	@if grep -hE "\[WARNING STA-03[0-9][0-9]\] .* not found|\[WARNING STA-0471\]" $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base/*.log; then \
	    echo "check-sdc-$(1): constraints of $(1) match nothing"; exit 1; \
	fi
	@echo "check-sdc-$(1): every constraint of $(1) matches"
endef
$(foreach level,$(LEVELS),$(eval $(call SDC_RULE,$(level))))

# FLOORPLAN CHECK
# At global placement (CI) and on the routed database, where utilisation is
# judged (check-floorplan-LEVEL-routed, one of the own checks).
# The routed top is read with the routed partitions' abstracts.
# $(call floorplan_check,LEVEL,STAGE,DEF,LOG,MACRO LEFS)
floorplan_check = LEVEL=$(1) STAGE=$(2) DEF_FILE=$(3) CONFIG_FILE=$(abspath flow/$(1)/config.mk) \
	LEF_FILES="$(CELL_LEFS) $(5)" \
	$(OPENROAD) -exit -no_splash $(abspath scripts/check_floorplan.tcl) > $(4) 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|INFO|chain)|checks failed" $(4); exit $$status

define FLOORPLAN_CHECK_RULE
.PHONY: check-floorplan-$(1) check-floorplan-$(1)-routed
check-floorplan-$(1): $$($(1)_RESULTS)/3_3_place_gp.odb
	@$$(call floorplan_check,$(1),placed,$$($(1)_RESULTS)/3_3_place_gp.def,$(FLOW_BUILD)/$(1)/check_floorplan.log,$$(MACRO_LEFS_$(1)))

check-floorplan-$(1)-routed:
	@test -f $$($(1)_RESULTS)/6_final.def || (echo "check-floorplan-$(1)-routed: no routed database"; exit 1)
	@$$(call floorplan_check,$(1),routed,$$($(1)_RESULTS)/6_final.def,$(FLOW_BUILD)/$(1)/check_floorplan_routed.log,\
	    $$(if $$(filter pitaya_top,$(1)),$$(foreach level,$$(PARTITIONS),$(FLOW_BUILD)/$$(level)/views_routed/$$(level).lef),$$(MACRO_LEFS_$(1))))
endef
$(foreach level,$(LEVELS),$(eval $(call FLOORPLAN_CHECK_RULE,$(level))))

.PHONY: floorplan-routed
floorplan-routed: $(foreach level,$(LEVELS),check-floorplan-$(level)-routed)

# EQUIVALENCE
# The placed netlist, chains stitched, against the RTL: scan_en is held at 0
# and the scan outputs are taken off both sides. The checker refuses inputs
# in its own folder and paths through links, so it runs in the real folder
# with its inputs one folder below.
define EQCHECK_RULE
$(1)_EQ := $(FLOW_BUILD)/$(1)/eqcheck

.PHONY: eqcheck-$(1)
eqcheck-$(1): $$($(1)_RESULTS)/3_3_place_gp.odb
	@rm -rf $$($(1)_EQ)
	@mkdir -p $$($(1)_EQ)/in
	@cp $$($(1)_RESULTS)/3_3_place_gp_noscan.v $$($(1)_EQ)/in/net.v
	@cp -r $$($(1)_SYNTH)/stages $$($(1)_EQ)/in/stages
	@cd $$($(1)_EQ) && $$(GATESYN) ref --top $(1) -I $$(abspath $(PARAMS_DIR)) --ignore-assertions \
	    $$(foreach lib,$$(SLOW_CELL_LIBS) $$(MACRO_LIBS_$(1)),--lib $$(lib)) \
	    $$(foreach box,$$(BLACKBOXES_$(1)),--blackbox $$(box)) \
	    --remove-port scan_out --findings in/ref.findings -o in/ref.v $$(abspath $$(RTL_FILES)) > ref.log 2>&1 \
	    || (tail -20 $$($(1)_EQ)/ref.log; exit 1)
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$$(subst $$(space),$$(comma) ,$$(strip $$(SLOW_CELL_LIBS) $$(MACRO_LIBS_$(1))))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $$(THREADS)" \
	    "budget_wall_s: 1800" \
	    "report_json: report.json" > $$($(1)_EQ)/job.yaml
	@cd $$$$(realpath $$($(1)_EQ)) && $$(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	status=$$$$?; tail -5 eqcheck.log; echo "eqcheck-$(1): exit $$$$status"; exit $$$$status
endef
comma := ,
space := $(subst ,, )
$(foreach level,$(LEVELS),$(eval $(call EQCHECK_RULE,$(level))))

# CONTINUOUS INTEGRATION
# The engine through global placement, held to its floorplan and scan
# targets, and proved equal to the RTL.
.PHONY: ci-flow
ci-flow:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) place-pitaya_engine
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-sdc-pitaya_engine
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-floorplan-pitaya_engine
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eqcheck-pitaya_engine
include tools/layout.mk
include tools/eco.mk
include tools/checks.mk
include tools/handoff.mk
