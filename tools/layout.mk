# CLOCK TREE
# laypnr's tree builder spends skew on setup unless -max_skew bounds it, and
# sign-off holds the registers on port paths to 45 ps (5% of the period) of
# their mean arrival. The same arguments build the SRAM tree (post_cts.tcl).
CTS_MAX_SKEW ?= 30
CTS_ARGS ?= -repair_clock_nets -max_skew $(CTS_MAX_SKEW)

# ROUTING
# Each partition from its global placement to the final database, DEF and
# GDS, with the flow's own stages in between. FROM=STEP (4_1_cts, 5_1_grt,
# 5_2_route, 6_report and so on) restarts from that step on the databases
# that are saved, without placing again.
define ROUTE_RULE
$(1)_LOGS := $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base
$(1)_ROUTE_FLOW = $$($(1)_FLOW) CTS_ARGS="$$(CTS_ARGS)"

.PHONY: route-$(1) gds-$(1) views-$(1)-routed picture-$(1)-routed
route-$(1): $$(if $$(FROM),,$$($(1)_RESULTS)/3_3_place_gp.odb)
	$$(if $$(FROM),$$($(1)_ROUTE_FLOW) do-$$(FROM))
	$$($(1)_ROUTE_FLOW) $$($(1)_LOGS)/6_report.log
	@grep -h "^final_timing" $$($(1)_LOGS)/6_report.log

gds-$(1): route-$(1)
	$$($(1)_ROUTE_FLOW) $$($(1)_RESULTS)/6_final.gds

# Views of the routed partition, as those of the placed one but from the
# extracted wires and the built tree. They go to a folder of their own, so
# that the top moves to them when it is ready.
views-$(1)-routed: route-$(1)
	@mkdir -p $(FLOW_BUILD)/$(1)/views_routed
	@$$(call routed_view,$(1),slow,SS)
	@$$(call routed_view,$(1),typical,TT)
	@$$(call routed_view,$(1),fast,FF)
	@ls $(FLOW_BUILD)/$(1)/views_routed

picture-$(1)-routed: route-$(1)
	@mkdir -p runs
	@cd $$($(1)_RESULTS) && QT_QPA_PLATFORM=offscreen \
	LEF_FILES="$$(CELL_LEFS) $$(MACRO_LEFS_$(1))" \
	DEF_FILE=6_final.def PICTURE=$$(abspath runs/$(1)_routed.png) \
	$$(OPENROAD) -exit -no_splash $$(abspath flow/scripts/picture_routed.tcl) > picture_routed.log 2>&1 \
	|| (tail -20 picture_routed.log; exit 1)
	@$$(PYTHON) scripts/png_palette.py runs/$(1)_routed.png
	@ls -l runs/$(1)_routed.png
endef

# $(call routed_view,LEVEL,ROLE,CORNER)
routed_view = cd $(FLOW_BUILD)/$(1)/views_routed && \
    LIB_FILES="$(call cell_libs,$(3)) $(MACRO_LIBS_$(1))" \
    VIEW_ROLE=$(2) RESULTS_DIR=$($(1)_RESULTS) VIEWS_DIR=. DESIGN_NAME=$(1) \
    SDC_FILE=$(abspath $(CONSTRAINTS)/$(1).sdc) PARTITION_VIEWS=1 \
    $(LAYPNR) -exit -no_splash $(abspath flow/scripts/write_routed_views.tcl) > views_$(2).log 2>&1 \
    || (tail -20 views_$(2).log; exit 1)

$(foreach level,$(PARTITIONS),$(eval $(call ROUTE_RULE,$(level))))

# TOP LEVEL
# The top from synthesis to GDS on the abstracts and timing views of the
# routed partitions (views-LEVEL-routed, which must be made first). Its calls
# give make those views in place of the placed ones, so that nothing of the
# partitions' own flows runs again from here.
TOP_VIEWS = $(foreach level,$(PARTITIONS),$(FLOW_BUILD)/$(level)/views_routed/$(level))
# Every stage of the top reads its layer parasitics through a hook that adds
# two of the router's own settings to the flow's (top_parasitics.tcl).
TOP_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
    MACRO_LIBS_pitaya_top="$(addsuffix _slow.lib,$(TOP_VIEWS))" \
    MACRO_LEFS_pitaya_top="$(addsuffix .lef,$(TOP_VIEWS))" \
    FLOW_ARGS="LAYER_PARASITICS_FILE=$(abspath tools/top_parasitics.tcl) $(FLOW_ARGS)"
TOP_LOGS := $(FLOW_BUILD)/pitaya_top/logs/asap7/pitaya_top/base
TOP_FLOW = $(pitaya_top_FLOW)

.PHONY: synth-pitaya_top-routed place-pitaya_top-routed route-pitaya_top gds-pitaya_top picture-pitaya_top-routed
.PHONY: top-route top-gds top-picture
synth-pitaya_top-routed:
	$(TOP_MAKE) synth-pitaya_top

place-pitaya_top-routed:
	$(TOP_MAKE) place-pitaya_top

route-pitaya_top:
	$(TOP_MAKE) top-route

gds-pitaya_top: route-pitaya_top
	$(TOP_MAKE) top-gds

picture-pitaya_top-routed: route-pitaya_top
	$(TOP_MAKE) top-picture

# Each partition's insertion delay at each corner, for the top's clock tree:
# one session a corner, from the routed database and its extracted wires.
TOP_INSERTION := $(FLOW_BUILD)/pitaya_top/partition_insertion.tcl
# $(call insertion,LEVEL,ROLE,CORNER)
insertion = cd $(FLOW_BUILD)/pitaya_top && \
    LIB_FILES="$(call cell_libs,$(3)) $(MACRO_LIBS_$(1))" \
    RESULTS_DIR=$($(1)_RESULTS) DESIGN_NAME=$(1) CORNER_NAME=$(2) INSERTION_FILE=$@.new \
    SDC_FILE=$(abspath $(CONSTRAINTS)/$(1).sdc) PARTITION_VIEWS=1 \
    $(LAYPNR) -exit -no_splash $(abspath flow/scripts/top_partition_insertion.tcl) > insertion_$(1)_$(2).log 2>&1 \
    || (tail -20 insertion_$(1)_$(2).log; exit 1)

$(TOP_INSERTION): $(foreach level,$(PARTITIONS),$($(level)_RESULTS)/6_final.odb) flow/scripts/top_partition_insertion.tcl
	@mkdir -p $(@D)
	@rm -f $@.new
	@$(foreach level,$(PARTITIONS),$(call insertion,$(level),slow,SS) && $(call insertion,$(level),fast,FF) &&) true
	@mv $@.new $@
	@cat $@

# FROM=STEP restarts from that step on the saved databases, as for the
# partitions.
top-route: $(TOP_INSERTION) $(if $(FROM),,$(pitaya_top_RESULTS)/3_3_place_gp.odb)
	$(if $(FROM),$(TOP_FLOW) do-$(FROM))
	$(TOP_FLOW) $(TOP_LOGS)/6_report.log
	@grep -hE "^(route_summary|final_timing|top_clock)" $(TOP_LOGS)/6_report.log || true

top-gds:
	$(TOP_FLOW) $(pitaya_top_RESULTS)/6_final.gds

top-picture:
	@mkdir -p runs
	@cd $(pitaya_top_RESULTS) && QT_QPA_PLATFORM=offscreen \
	LEF_FILES="$(CELL_LEFS) $(MACRO_LEFS_pitaya_top)" \
	DEF_FILE=6_final.def PICTURE=$(abspath runs/pitaya_top_routed.png) \
	$(OPENROAD) -exit -no_splash $(abspath flow/scripts/picture_routed.tcl) > picture_routed.log 2>&1 \
	|| (tail -20 picture_routed.log; exit 1)
	@$(PYTHON) scripts/png_palette.py runs/pitaya_top_routed.png
	@ls -l runs/pitaya_top_routed.png
