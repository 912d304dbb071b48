# SETTINGS
CHECKS := $(abspath build)/checks
POPPY ?= poppy
STA ?= sta
KIT_MODELS := $(ASAP7)/verilog/stdcell

# The specification's limits
SLVT_LIMIT := 35
SLVT_PLAN := 25
IDLE_LIMIT := 15
IR_LIMIT := 2
ANNOTATED_LIMIT := 95

# STAGE
# placed: the netlists after global placement, with wires estimated from the
# placement. final: the routed netlists with their extracted parasitics.
# eco: the ECO databases at the raised clock, which the constraints take
# from CLK_PERIOD.
STAGE ?= placed
POWER_PERIOD_NS ?= 0.909
TOP_SDC := pitaya_top.sdc
ifeq ($(STAGE),final)
stage_netlist = $($(1)_RESULTS)/6_final.v
stage_parasitics = $($(1)_RESULTS)/6_final.spef
WIRES := extracted
else ifeq ($(STAGE),eco)
stage_netlist = $(call eco_results,$(1))/6_final.v
stage_parasitics = $(call eco_results,$(1))/6_final.spef
WIRES := extracted
export CLK_PERIOD := $(ECO_PERIOD)
POWER_PERIOD_NS := $(shell $(PYTHON) -c 'print($(ECO_PERIOD) / 1000)')
REPORT_SUFFIX := _eco
TOP_SDC := pitaya_top_eco.sdc
else
stage_netlist = $($(1)_RESULTS)/3_3_place_gp.v
stage_parasitics = $(CHECKS)/parasitics/$(1).spef
WIRES := estimated
endif

NETLISTS = $(foreach level,pitaya_top $(PARTITIONS),$(call stage_netlist,$(level)))
ENGINES := u_engine0 u_engine1 u_engine2 u_engine3
PARASITICS = top $(call stage_parasitics,pitaya_top) \
    $(foreach engine,$(ENGINES),$(engine) $(call stage_parasitics,pitaya_engine)) \
    u_linebuf $(call stage_parasitics,pitaya_linebuf)
SRAM_LIBS := $(MACRO_LIBS_pitaya_engine) $(MACRO_LIBS_pitaya_linebuf)

# Prints what a run found, or the end of its log when it gave no verdict,
# and fails unless the simulator ended well with the pass line.
# $(call verdict,LOG,PATTERN,PASS LINE)
verdict = status=$$?; grep -E "$(2)" $(1) || tail -20 $(1); test $$status -eq 0 && grep -qx "$(3)" $(1)

# ESTIMATED PARASITICS
# Wires of each placed level estimated from its placement, in the format
# that routed levels get from extraction.
define PARASITICS_RULE
.PHONY: parasitics-$(1)
parasitics-$(1):
	@mkdir -p $(CHECKS)/parasitics
	@LEF_FILES="$$(CELL_LEFS) $$(MACRO_LEFS_$(1))" LIB_FILES="$$(SLOW_CELL_LIBS) $$(MACRO_LIBS_$(1))" \
	DEF_FILE=$$($(1)_RESULTS)/3_3_place_gp.def RC_FILE=$(ASAP7)/setRC.tcl SPEF_FILE=$(CHECKS)/parasitics/$(1).spef \
	$$(OPENROAD) -exit -no_splash -threads $$(THREADS) $$(abspath scripts/placed_parasitics.tcl) \
	> $(CHECKS)/parasitics/$(1).log 2>&1 || (tail -20 $(CHECKS)/parasitics/$(1).log; exit 1)
	@tail -1 $(CHECKS)/parasitics/$(1).log
endef
$(foreach level,$(LEVELS),$(eval $(call PARASITICS_RULE,$(level))))

.PHONY: parasitics
parasitics: $(if $(filter final eco,$(STAGE)),,$(addprefix parasitics-,$(LEVELS)))

# RESET
# Four-state run of the top from power-up through a joint reset and each
# reset alone, on the RTL and on the netlists of STAGE.
.PHONY: reset-x reset-x-netlist
reset-x:
	@mkdir -p $(CHECKS)/reset_x
	@$(PYTHON) scripts/sim_files.py --design designs/pitaya_top.json --kit-models $(KIT_MODELS) \
	    --output $(CHECKS)/reset_x/rtl.f
	@$(POPPY) sim -f $(CHECKS)/reset_x/rtl.f tests/reset_x_tb.sv --top reset_x_tb -nospecify \
	    > $(CHECKS)/reset_x/rtl.log 2>&1; \
	$(call verdict,$(CHECKS)/reset_x/rtl.log,^(ERROR|checked|RESET-X),RESET-X PASS)

reset-x-netlist:
	@mkdir -p $(CHECKS)/reset_x
	@$(PYTHON) scripts/sim_files.py $(foreach netlist,$(NETLISTS),--netlist $(netlist)) --include rtl \
	    --kit-models $(KIT_MODELS) --output $(CHECKS)/reset_x/$(STAGE).f
	@$(POPPY) sim -f $(CHECKS)/reset_x/$(STAGE).f tests/reset_x_tb.sv --top reset_x_tb -nospecify \
	    > $(CHECKS)/reset_x/$(STAGE).log 2>&1; \
	$(call verdict,$(CHECKS)/reset_x/$(STAGE).log,^(ERROR|checked|RESET-X),RESET-X PASS)

# GLOBAL-ROW WRAP
# The bench runs that cross the 16-bit global-row wrap, on the RTL. Each takes
# about 30 million cycles, so they run here rather than in sign-off or CI.
WRAP_RUNS := wrap wrap_boundary
BENCH_WRAP := $(CHECKS)/bench_wrap

.PHONY: bench-wrap bench-wrap-files
bench-wrap-files:
	@mkdir -p $(BENCH_WRAP)
	@$(PYTHON) scripts/sim_files.py --design designs/pitaya_top.json --kit-models $(KIT_MODELS) \
	    --output $(BENCH_WRAP)/rtl.f

# $(call WRAP_RUN_RULE,RUN)
define WRAP_RUN_RULE
.PHONY: bench-wrap-$(1)
bench-wrap-$(1): bench-wrap-files
	@rm -f $(BENCH_WRAP)/$(1).log
	@$$(POPPY) sim -f $(BENCH_WRAP)/rtl.f tb/pitaya_tb.sv --top pitaya_tb -nospecify --threads $$(THREADS) \
	    +test=$(1) +period_ns=0.909 > $(BENCH_WRAP)/$(1).log 2>&1; \
	$$(call verdict,$(BENCH_WRAP)/$(1).log,^(ERROR|BENCH|case |FIGURE cycles),BENCH PASS)
endef
$(foreach run,$(WRAP_RUNS),$(eval $(call WRAP_RUN_RULE,$(run))))

bench-wrap: $(addprefix bench-wrap-,$(WRAP_RUNS))

# DIRECTED CASES
# Cases that the twelve sign-off runs leave out. Each is driven through the
# scenario of one sign-off run, from a case root of its own whose folder of
# that run's name is the case.
EXTRA_RUNS := ctu_top:small422
BENCH_EXTRA := $(CHECKS)/bench_extra

.PHONY: bench-extra bench-extra-files
bench-extra-files:
	@mkdir -p $(BENCH_EXTRA)
	@$(PYTHON) scripts/sim_files.py --design designs/pitaya_top.json --kit-models $(KIT_MODELS) \
	    --output $(BENCH_EXTRA)/rtl.f

# $(call EXTRA_RUN_RULE,CASE,RUN)
define EXTRA_RUN_RULE
.PHONY: bench-extra-$(1)
bench-extra-$(1): bench-extra-files
	@mkdir -p $(BENCH_EXTRA)/$(1)
	@ln -sfn $(CURDIR)/tests/extra_cases/$(1) $(BENCH_EXTRA)/$(1)/$(2)
	@rm -f $(BENCH_EXTRA)/$(1).log
	@$$(POPPY) sim -f $(BENCH_EXTRA)/rtl.f tb/pitaya_tb.sv --top pitaya_tb -nospecify --threads $$(THREADS) \
	    +test=$(2) +cases=$(BENCH_EXTRA)/$(1) +period_ns=0.909 > $(BENCH_EXTRA)/$(1).log 2>&1; \
	$$(call verdict,$(BENCH_EXTRA)/$(1).log,^(ERROR|BENCH|case |CTU changes|FIGURE cycles),BENCH PASS)
endef
$(foreach run,$(EXTRA_RUNS),$(eval $(call EXTRA_RUN_RULE,$(firstword $(subst :, ,$(run))),$(lastword $(subst :, ,$(run))))))

bench-extra: $(foreach run,$(EXTRA_RUNS),bench-extra-$(firstword $(subst :, ,$(run))))

# SCAN CHAINS
# Each chain shifted with scan_en high, each partition alone and the top with
# the partitions' netlists linked in. The shift count is the largest number
# of scan flops in one netlist, plus the compared bits.
# $(call SCAN_RULE,LEVEL,DEFINES,LEVELS LINKED)
define SCAN_RULE
.PHONY: scan-shift-$(1)
scan-shift-$(1):
	@mkdir -p $(CHECKS)/scan_shift/$(1)
	@rm -f $(CHECKS)/scan_shift/$(1)/$$(STAGE).log
	@$$(PYTHON) scripts/sim_files.py $$(foreach level,$(3),--netlist $$(call stage_netlist,$$(level))) \
	    --kit-models $$(KIT_MODELS) --output $(CHECKS)/scan_shift/$(1)/$$(STAGE).f
	@shifts=$$$$($$(PYTHON) scripts/scan_shift.py --level $(1) \
	    $$(foreach level,$(3),--netlist $$(level)=$$(call stage_netlist,$$(level)))) && \
	$$(POPPY) sim -f $(CHECKS)/scan_shift/$(1)/$$(STAGE).f tests/scan_shift_tb.sv --top scan_shift_tb $(2) \
	    -nospecify --threads $$(THREADS) +cycles=$$$$shifts > $(CHECKS)/scan_shift/$(1)/$$(STAGE).log 2>&1; \
	$$(PYTHON) scripts/scan_shift.py --level $(1) $$(foreach level,$(3),--netlist $$(level)=$$(call stage_netlist,$$(level))) \
	    --log $(CHECKS)/scan_shift/$(1)/$$(STAGE).log
endef
$(eval $(call SCAN_RULE,pitaya_engine,-DSCAN_LEVEL=pitaya_engine,pitaya_engine))
$(eval $(call SCAN_RULE,pitaya_linebuf,-DSCAN_LEVEL=pitaya_linebuf,pitaya_linebuf))
$(eval $(call SCAN_RULE,pitaya_top,-DSCAN_TOP,pitaya_top $(PARTITIONS)))

.PHONY: scan-shift
scan-shift: $(addprefix scan-shift-,$(LEVELS))

# SLVT SHARE
.PHONY: slvt-share
slvt-share:
	@$(PYTHON) scripts/slvt_share.py --top pitaya_top=$(call stage_netlist,pitaya_top) \
	    $(foreach level,$(PARTITIONS),--partition $(level)=$(call stage_netlist,$(level))) \
	    --limit $(SLVT_LIMIT) --plan $(SLVT_PLAN)

# IR DROP OVER THE LEVELS
# From the sign-off reports of every level, which need full runs with ir.
SIGNOFF_REPORTS ?= build/signoff

.PHONY: ir-sum
# THE TOP'S OWN DROP
# Sign-off's drop analysis of the top draws each partition's whole current at
# the partition's centre. This one draws the workload power of the top's own
# cells (from idle-power), feeds each net over its M7 pins, and leaves each
# partition's drop to its own level. Each partition's current through the via
# arrays onto its pins, at the power of its sign-off run, adds to the figure.
TOP_IR := $(CHECKS)/top_ir
stage_def = $(if $(filter eco,$(STAGE)),$(call eco_results,$(1)),$($(1)_RESULTS))/6_final.def

.PHONY: top-ir
top-ir:
	@mkdir -p $(TOP_IR)
	@rm -f $(TOP_IR)/top_ir.txt
	@partitions="$$($(PYTHON) scripts/partition_power.py \
	    $(foreach level,$(PARTITIONS),$(level)=$(SIGNOFF_REPORTS)/$(level)$(REPORT_SUFFIX)/report.json))" || exit 1; \
	LEF_FILES="$(CELL_LEFS) $(foreach level,$(PARTITIONS),$(FLOW_BUILD)/$(level)/views_routed/$(level).lef)" \
	RC_FILE=$(ASAP7)/setRC.tcl DEF_FILE=$(call stage_def,pitaya_top) INSTANCE_POWER_FILE=$(POWER)/top_cells.tsv \
	SUPPLY_VOLTS=0.7 LIMIT_PCT=1 OUT_DIR=$(TOP_IR) POINT_LOADS="$(TOP_IR_POINT_LOADS)" PARTITION_POWER="$$partitions" \
	$(OPENROAD) -no_splash -exit $(abspath scripts/top_ir.tcl) > $(TOP_IR)/top_ir.log 2>&1; \
	status=$$?; grep -a "^top_ir: " $(TOP_IR)/top_ir.log || tail -20 $(TOP_IR)/top_ir.log; exit $$status

ir-sum: top-ir
	@$(PYTHON) scripts/ir_sum.py --top pitaya_top=$(SIGNOFF_REPORTS)/pitaya_top$(REPORT_SUFFIX)/report.json \
	    --top-own $(TOP_IR)/top_ir.txt \
	    $(foreach level,$(PARTITIONS),--partition $(level)=$(SIGNOFF_REPORTS)/$(level)$(REPORT_SUFFIX)/report.json) \
	    --limit $(IR_LIMIT)

# FLAT TIMING
# One timer session for each mode and corner: setup and hold at the slow
# corner, hold at the fast one.
FLAT_MODES := func shift capture
FLAT_CORNERS := slow fast
CORNER_LIBS_slow := $(SLOW_CELL_LIBS)
CORNER_LIBS_fast := $(call cell_libs,FF)

# $(call flat_run,MODE,CORNER)
flat_run = MODE=$(1) CORNER=$(2) LIB_FILES="$(CORNER_LIBS_$(2)) $(SRAM_LIBS)" NETLISTS="$(NETLISTS)" \
    PARASITICS="$(PARASITICS)" WIRES=$(WIRES) SDC_FILE=$(abspath $(CONSTRAINTS)/$(TOP_SDC)) \
    $(STA) -no_splash -threads $(THREADS) -exit $(abspath scripts/flat_timing.tcl) \
    > $(CHECKS)/flat_timing/$(1)_$(2).log 2>&1 || touch $(CHECKS)/flat_timing/failed

.PHONY: flat-timing
flat-timing: parasitics
	@mkdir -p $(CHECKS)/flat_timing
	@rm -f $(CHECKS)/flat_timing/failed
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run,$(mode),$(corner));))
	@grep -h "^flat_timing: " $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat_timing/$(mode)_$(corner).log))
	@test ! -e $(CHECKS)/flat_timing/failed

# IDLE POWER
# Each bench run twice on the netlists: once for its result and its window,
# then again dumping the window alone. Registers start from random values, as
# in sign-off's gate-level runs, because the window lies well after reset.
POWER := $(CHECKS)/idle_power
POWER_RUNS := workload idle
CLOCK_SLEW_PS := 60

# $(call power_sim,RUN,MORE ARGUMENTS)
power_sim = $(POPPY) sim -f $(POWER)/$(STAGE).f tb/pitaya_tb.sv tests/power_window.sv \
    --top pitaya_tb --top power_window -nospecify -initreg random:1 --threads $(THREADS) \
    +test=$(1) +period_ns=$(POWER_PERIOD_NS) $(2)

# $(call power_run,RUN)
define power_run
$(call power_sim,$(1)) > $(POWER)/$(1)_run.log 2>&1; \
window=$$($(PYTHON) scripts/idle_power.py window --run $(1) --log $(POWER)/$(1)_run.log) || exit 1; \
echo "$(1): dump $$window"; \
$(call power_sim,$(1),+vcd=$(POWER)/$(1).vcd $$window) > $(POWER)/$(1)_dump.log 2>&1; \
RUN=$(1) VCD_FILE=$(POWER)/$(1).vcd POWER_FILE=$(POWER)/$(1)_power.json \
INSTANCE_POWER_FILE=$(if $(filter workload,$(1)),$(POWER)/top_cells.tsv) \
LIB_FILES="$(call cell_libs,TT) $(SRAM_LIBS)" NETLISTS="$(NETLISTS)" PARASITICS="$(PARASITICS)" \
WIRES=$(WIRES) CLOCK_SLEW=$(CLOCK_SLEW_PS) SDC_FILE=$(abspath $(CONSTRAINTS)/$(TOP_SDC)) \
$(STA) -no_splash -threads $(THREADS) -exit $(abspath scripts/idle_power.tcl) > $(POWER)/$(1)_power.log 2>&1; \
grep "^idle_power: " $(POWER)/$(1)_power.log; \
rm -f $(POWER)/$(1).vcd
endef

.PHONY: idle-power
idle-power: parasitics
	@mkdir -p $(POWER)
	@rm -f $(POWER)/*_power.json $(POWER)/*_power.log $(POWER)/*_dump.log
	@$(PYTHON) scripts/sim_files.py $(foreach netlist,$(NETLISTS),--netlist $(netlist)) --include rtl \
	    --kit-models $(KIT_MODELS) --output $(POWER)/$(STAGE).f
	@$(foreach run,$(POWER_RUNS),$(call power_run,$(run));)
	@$(PYTHON) scripts/idle_power.py judge --folder $(POWER) --limit $(IDLE_LIMIT) --annotated $(ANNOTATED_LIMIT)

# ECO SHARE
# Instances that the ECO added, removed, resized or moved, against each
# level's signed-off layout, fill aside.
ECO_SHARE_LIMIT := 3

.PHONY: eco-share
eco-share:
	@$(PYTHON) scripts/eco_share.py --limit $(ECO_SHARE_LIMIT) \
	    $(foreach level,$(ECO_PARTITIONS) pitaya_top,--level $(level)=$($(level)_RESULTS)/6_final.def:$(call eco_results,$(level))/6_final.def)

# BENCH RUNS ON THE LINKED NETLISTS
# The full-width and 4:2:2 4x4 runs with every level's netlist of STAGE linked
# together, at the stage's clock. Sign-off's gate-level runs take one level's
# netlist at a time, with the other levels in RTL. Registers start from random
# values, and each run checks the reset from power-up.
NETLIST_RUNS := wide small422
BENCH_NETLIST := $(CHECKS)/bench_netlist

.PHONY: bench-netlist bench-netlist-files
bench-netlist-files:
	@mkdir -p $(BENCH_NETLIST)
	@$(PYTHON) scripts/sim_files.py $(foreach netlist,$(NETLISTS),--netlist $(netlist)) --include rtl \
	    --kit-models $(KIT_MODELS) --output $(BENCH_NETLIST)/$(STAGE).f

# $(call NETLIST_RUN_RULE,RUN)
define NETLIST_RUN_RULE
.PHONY: bench-netlist-$(1)
bench-netlist-$(1): bench-netlist-files
	@rm -f $(BENCH_NETLIST)/$$(STAGE)_$(1).log
	@$$(POPPY) sim -f $(BENCH_NETLIST)/$$(STAGE).f tb/pitaya_tb.sv --top pitaya_tb -nospecify -initreg random:1 \
	    --threads $$(THREADS) +test=$(1) +period_ns=$$(POWER_PERIOD_NS) > $(BENCH_NETLIST)/$$(STAGE)_$(1).log 2>&1; \
	$$(call verdict,$(BENCH_NETLIST)/$$(STAGE)_$(1).log,^(ERROR|BENCH|case |FIGURE cycles),BENCH PASS)
endef
$(foreach run,$(NETLIST_RUNS),$(eval $(call NETLIST_RUN_RULE,$(run))))

bench-netlist: $(addprefix bench-netlist-,$(NETLIST_RUNS))

# ALL OWN CHECKS
.PHONY: own-checks
own-checks: floorplan-routed reset-x reset-x-netlist scan-shift slvt-share flat-timing idle-power ir-sum bench-netlist
