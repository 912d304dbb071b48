# HAND-OFF VIEWS
# Each level of each revision in $(HANDOFF)/REVISION/LEVEL: the routed
# database (the router's own format, and as DEF), GDS, netlist and SPEF as
# the flow wrote them, the abstract, a
# timing view at each corner and the constraints of each mode as the timer
# reads them at the revision's period. The revision eco is the ECO at
# ECO_PERIOD, for which the line buffer's database is its base one.
HANDOFF := $(abspath build)/handoff
HANDOFF_REVISIONS := base eco
HANDOFF_ROLES := slow typical fast
HANDOFF_MODES := func shift capture
HANDOFF_PERIOD_base := 909
HANDOFF_PERIOD_eco = $(ECO_PERIOD)
handoff_corner_slow := SS
handoff_corner_typical := TT
handoff_corner_fast := FF

# HANDOFF_RESULTS_REVISION_LEVEL points a level at another results folder.
$(foreach level,$(LEVELS),$(eval HANDOFF_RESULTS_base_$(level) ?= $($(level)_RESULTS)))
$(foreach level,$(LEVELS),$(eval HANDOFF_RESULTS_eco_$(level) ?= $(call eco_results,$(level))))

# $(call handoff_sdc,REVISION,LEVEL)
handoff_sdc = $(abspath $(CONSTRAINTS)/$(2)$(if $(filter eco,$(1)),_eco).sdc)
# The top's timing reads the partitions' views of its own revision and corner.
# $(call handoff_macro_libs,REVISION,LEVEL,ROLE)
handoff_macro_libs = $(if $(filter pitaya_top,$(2)),\
    $(foreach level,$(PARTITIONS),$(HANDOFF)/$(1)/$(level)/$(level)_$(3).lib),$(MACRO_LIBS_$(2)))
handoff_files = $(2).odb $(2).def $(2).gds $(2).v $(2).spef $(2).lef \
    $(foreach role,$(HANDOFF_ROLES),$(2)_$(role).lib) $(foreach mode,$(HANDOFF_MODES),$(2)_$(mode).sdc)

# MISSING DATABASES
# A missing input stops the build with its name, where make would only say
# that it has no rule for it. The inputs come from the layout runs, not from
# this makefile, so they are looked for once, when it is read.
# $(call handoff_input,REVISION,LEVEL,FILE)
handoff_input = $(if $(wildcard $(HANDOFF_RESULTS_$(1)_$(2))/$(3)),$(HANDOFF_RESULTS_$(1)_$(2))/$(3),handoff-missing/$(1)/$(2)/$(3))

handoff_missing_word = $(word $(1),$(subst /, ,$@))
handoff-missing/%:
	@echo "handoff-$(call handoff_missing_word,2): no routed database of $(call handoff_missing_word,3)," \
	    "$(HANDOFF_RESULTS_$(call handoff_missing_word,2)_$(call handoff_missing_word,3))/$(notdir $@) is missing"
	@exit 1

# SESSIONS
# Both scripts read the constraints in the mode that SIGNOFF_MODE names.
# FLOW_SCAN_FREE is cleared, so that scan_en is held by case analysis in
# func, as at sign-off. A failed session leaves no output behind, because
# make would take a partial file for a finished one.
# $(call handoff_env,REVISION,LEVEL,ROLE,MODE)
handoff_env = LIB_FILES="$(call cell_libs,$(handoff_corner_$(3))) $(call handoff_macro_libs,$(1),$(2),$(3))" \
    RESULTS_DIR=$(HANDOFF_RESULTS_$(1)_$(2)) SDC_FILE=$(call handoff_sdc,$(1),$(2)) \
    SIGNOFF_MODE=$(4) CLK_PERIOD=$(HANDOFF_PERIOD_$(1)) FLOW_SCAN_FREE=0 \
    DESIGN_NAME=$(2) HANDOFF_DIR=$(HANDOFF)/$(1)/$(2)

# $(call handoff_run,REVISION,LOG NAME,SCRIPT,OUTPUTS)
handoff_run = $(LAYPNR) -exit -no_splash -threads $(THREADS) $(abspath flow/scripts/$(3)) \
    > $(HANDOFF)/logs/$(1)/$(2).log 2>&1 || (rm -f $(4); tail -20 $(HANDOFF)/logs/$(1)/$(2).log; exit 1)

# The partitions leave the port drivers out of their views for
# PARTITION_VIEWS; the script does so for the top.
# $(call handoff_view,REVISION,LEVEL,ROLE,OUTPUTS)
handoff_view = $(call handoff_env,$(1),$(2),$(3),func) PARTITION_VIEWS=1 VIEW_ROLE=$(3) \
    $(call handoff_run,$(1),$(2)_$(3),write_handoff_views.tcl,$(4))

# Written at the slow corner, whose libraries the driving cells name.
# $(call handoff_mode,REVISION,LEVEL,MODE,OUTPUTS)
handoff_mode = $(call handoff_env,$(1),$(2),slow,$(3)) \
    $(call handoff_run,$(1),$(2)_$(3),write_handoff_sdc.tcl,$(4))

# RULES
# Each revision's sessions are redone when their constraints, scripts or
# period change (settings.stamp), and when a database is newer than a view.
define HANDOFF_REVISION_RULE
$(HANDOFF)/logs/$(1)/settings.stamp: FORCE
	@$$(call stamp,$$@,$$(foreach level,$$(LEVELS),$$(CONSTRAINTS)/$$(level).sdc $$(if $$(filter eco,$(1)),$$(CONSTRAINTS)/$$(level)_eco.sdc)) \
	    flow/scripts/write_handoff_views.tcl flow/scripts/write_handoff_sdc.tcl --text "$$(HANDOFF_PERIOD_$(1))")

$(HANDOFF)/$(1)/MANIFEST.txt: $$(foreach level,$$(LEVELS),$$(addprefix $(HANDOFF)/$(1)/$$(level)/,$$(call handoff_files,$(1),$$(level))))
	@cd $(HANDOFF)/$(1) && for file in $$(patsubst $(HANDOFF)/$(1)/%,%,$$^); do \
	    size=$$$$(stat -c %s $$$$file) && sum=$$$$(sha256sum $$$$file) || exit 1; \
	    printf '%-40s %10s  %s\n' $$$$file $$$$size $$$${sum%% *}; \
	done > $$@.new
	@mv $$@.new $$@
	@echo "handoff-$(1): $$$$(wc -l < $$@) files listed in $$@"

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF)/$(1)/MANIFEST.txt
endef

define HANDOFF_LEVEL_RULE
$(1)_$(2)_HANDOFF := $(HANDOFF)/$(1)/$(2)
$(1)_$(2)_DATABASE := $$(call handoff_input,$(1),$(2),6_final.odb) $$(call handoff_input,$(1),$(2),6_final.spef)

$$($(1)_$(2)_HANDOFF)/$(2).odb: $$(call handoff_input,$(1),$(2),6_final.odb)
$$($(1)_$(2)_HANDOFF)/$(2).def: $$(call handoff_input,$(1),$(2),6_final.def)
$$($(1)_$(2)_HANDOFF)/$(2).gds: $$(call handoff_input,$(1),$(2),6_final.gds)
$$($(1)_$(2)_HANDOFF)/$(2).v: $$(call handoff_input,$(1),$(2),6_final.v)
$$($(1)_$(2)_HANDOFF)/$(2).spef: $$(call handoff_input,$(1),$(2),6_final.spef)
$$(addprefix $$($(1)_$(2)_HANDOFF)/$(2).,odb def gds v spef):
	@mkdir -p $$(@D)
	@echo "handoff-$(1): $$(@F) from $$<"
	@cp $$< $$@.new && mv $$@.new $$@

# The abstract is the same at every corner.
$$($(1)_$(2)_HANDOFF)/$(2)_slow.lib $$($(1)_$(2)_HANDOFF)/$(2).lef &: $$($(1)_$(2)_DATABASE) \
	$(HANDOFF)/logs/$(1)/settings.stamp $$(call handoff_macro_libs,$(1),$(2),slow)
	@mkdir -p $$($(1)_$(2)_HANDOFF) $(HANDOFF)/logs/$(1)
	@echo "handoff-$(1): $(2) slow view and abstract"
	@$$(call handoff_view,$(1),$(2),slow,$$($(1)_$(2)_HANDOFF)/$(2)_slow.lib $$($(1)_$(2)_HANDOFF)/$(2).lef)

$$(foreach role,typical fast,$$($(1)_$(2)_HANDOFF)/$(2)_$$(role).lib): $$($(1)_$(2)_HANDOFF)/$(2)_%.lib: $$($(1)_$(2)_DATABASE) \
	$(HANDOFF)/logs/$(1)/settings.stamp $$(call handoff_macro_libs,$(1),$(2),%)
	@mkdir -p $$(@D) $(HANDOFF)/logs/$(1)
	@echo "handoff-$(1): $(2) $$* view"
	@$$(call handoff_view,$(1),$(2),$$*,$$@)

$$(foreach mode,$$(HANDOFF_MODES),$$($(1)_$(2)_HANDOFF)/$(2)_$$(mode).sdc): $$($(1)_$(2)_HANDOFF)/$(2)_%.sdc: $$($(1)_$(2)_DATABASE) \
	$(HANDOFF)/logs/$(1)/settings.stamp $$(call handoff_macro_libs,$(1),$(2),slow)
	@mkdir -p $$(@D) $(HANDOFF)/logs/$(1)
	@echo "handoff-$(1): $(2) $$* constraints"
	@$$(call handoff_mode,$(1),$(2),$$*,$$@)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call HANDOFF_REVISION_RULE,$(revision))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS),$(eval $(call HANDOFF_LEVEL_RULE,$(revision),$(level)))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))
