# TIMING ECO TO 870 PS
# Each level's ECO works on its signed-off database (the flow's variant base)
# and writes the flow's variant eco beside it: eco/timing_round.tcl repairs
# setup at the raised clock and writes 6_1_fill.odb, from which the flow's own
# final report and GDS stages make 6_final.*. The partitions go first; their
# views of the ECO database then carry the top's round. The top's GDS merges
# the partitions' ECO GDS.
ECO_PERIOD ?= 870
ECO_SETUP_MARGIN ?= 15
# The engine keeps 25 ps, meant for its ready inputs, which flat timing read
# short at 870 ps after a round at 15 ps. With every ECO database, flat timing
# still reads chr2_ready into engine 2 2.3 ps short.
ECO_SETUP_MARGIN_pitaya_engine ?= 25
# Hold at the fast corner, repaired by buffers after the setup repair.
ECO_HOLD_MARGIN ?= 5
# The top's port buffers, which the repair leaves alone, are sized where the
# port keeps less than its 15 ps margin and the 14.4 ps by which flat timing
# reads the inputs into the engines shorter than the top does on the views
# (eco/port_buffers.tcl).
ECO_PORT_MARGIN_pitaya_top ?= 30

# $(call eco_start,LEVEL)
eco_start = mkdir -p $($(1)_RESULTS:/base=/eco) && \
    cp $($(1)_RESULTS)/6_final.odb $($(1)_RESULTS:/base=/eco)/eco_start.odb && \
    cp $($(1)_RESULTS)/6_1_fill.sdc $($(1)_RESULTS:/base=/eco)/eco_start.sdc

# The round's wires come from openroad's extractor, which sign-off runs too:
# laypnr's own extraction read the top's clock trunk faster (eco/extract.tcl).
ECO_EXTRACTOR ?= $(OPENROAD)

# The round times func as sign-off does, with scan_en held at 0. Left free,
# as in the layout flow, it added scan_en and the shift paths to func, which
# sign-off times in shift mode alone.
# $(call eco_flow,LEVEL,MORE SETTINGS)
eco_flow = CLK_PERIOD=$(ECO_PERIOD) ECO_SDC=$(abspath $(CONSTRAINTS)/$(1)_eco.sdc) ECO_SETUP_MARGIN=$(or $(ECO_SETUP_MARGIN_$(1)),$(ECO_SETUP_MARGIN)) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
    ECO_PORT_MARGIN=$(ECO_PORT_MARGIN_$(1)) ECO_EXTRACTOR=$(ECO_EXTRACTOR) $($(1)_FLOW) FLOW_VARIANT=eco FLOW_SCAN_FREE=0 $(2)

define ECO_RULE
.PHONY: eco-$(1)
eco-$(1): $(3)
	@test -f $$($(1)_RESULTS)/6_final.odb || (echo "eco-$(1): no signed-off database in $$($(1)_RESULTS)"; exit 1)
	@$$(call eco_start,$(1))
	$$(call eco_flow,$(1),$(2) RUN_SCRIPT=$$(abspath eco/timing_round.tcl) RUN_LOG_NAME_STEM=eco_round run)
	@grep "^eco_round: " $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/eco/eco_round.log
	$$(call eco_flow,$(1),$(2) do-6_report do-gds)
	@grep -h "^final_timing" $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/eco/6_report.log
endef

# The partitions' views of their ECO databases, one session a corner.
# $(call eco_view,LEVEL,ROLE,CORNER)
eco_view = cd $(FLOW_BUILD)/$(1)/views_eco && \
    LIB_FILES="$(call cell_libs,$(3)) $(MACRO_LIBS_$(1))" CLK_PERIOD=$(ECO_PERIOD) \
    VIEW_ROLE=$(2) RESULTS_DIR=$($(1)_RESULTS:/base=/eco) VIEWS_DIR=. DESIGN_NAME=$(1) \
    SDC_FILE=$(abspath $(CONSTRAINTS)/$(1)_eco.sdc) PARTITION_VIEWS=1 \
    $(LAYPNR) -exit -no_splash $(abspath flow/scripts/write_routed_views.tcl) > views_$(2).log 2>&1 \
    || (tail -20 views_$(2).log; exit 1)

define ECO_VIEWS_RULE
.PHONY: views-$(1)-eco
views-$(1)-eco: eco-$(1)
	@mkdir -p $(FLOW_BUILD)/$(1)/views_eco
	@$$(call eco_view,$(1),slow,SS)
	@$$(call eco_view,$(1),typical,TT)
	@$$(call eco_view,$(1),fast,FF)
	@ls $(FLOW_BUILD)/$(1)/views_eco
endef

# The line buffer meets 870 ps as signed off, so only the engine has an ECO
# database; the top reads the line buffer's signed-off views and GDS.
ECO_PARTITIONS := pitaya_engine
eco_views = $(FLOW_BUILD)/$(1)/$(if $(filter $(1),$(ECO_PARTITIONS)),views_eco,views_routed)/$(1)
eco_results = $(if $(filter $(1),$(ECO_PARTITIONS) pitaya_top),$($(1)_RESULTS:/base=/eco),$($(1)_RESULTS))
# The top's configuration picks each partition's views and GDS by folder and
# variant. Given as lists on the command line, ADDITIONAL_LEFS lost the
# platform's LEFs of the other thresholds, and the GDS merge of the first ECO
# top placed those cells without them (45,728 cells away from their places).
eco_prefix = $(if $(filter pitaya_engine,$(1)),ENGINE,LINEBUF)
ECO_TOP_SETTINGS = $(foreach level,$(ECO_PARTITIONS),$(call eco_prefix,$(level))_VIEWS_DIR=views_eco $(call eco_prefix,$(level))_VARIANT=eco) \
    LAYER_PARASITICS_FILE=$(abspath tools/top_parasitics.tcl)

$(foreach level,$(ECO_PARTITIONS),$(eval $(call ECO_RULE,$(level),,)))
$(foreach level,$(ECO_PARTITIONS),$(eval $(call ECO_VIEWS_RULE,$(level))))
$(eval $(call ECO_RULE,pitaya_top,$(ECO_TOP_SETTINGS),$(foreach level,$(ECO_PARTITIONS),views-$(level)-eco)))

.PHONY: eco-layout
eco-layout: eco-pitaya_top
