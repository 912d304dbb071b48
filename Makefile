SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := pitaya_engine pitaya_linebuf pitaya_top
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

include tools/tools.mk

.PHONY: help
help:
	@echo "make ci          checks run on every landing (sources, bench, coverage, mutants, placement, equivalence, early sign-off, reset check)"
	@echo "make cases       regenerate tests/cases and tests/extra_cases from the reference model"
	@echo "make bench-extra the directed cases that the sign-off runs leave out, on the RTL (in CI)"
	@echo "make model       model-check the line-buffer ordering (outside CI)"
	@echo "make bench-wrap  the bench runs across the 16-bit global-row wrap, on the RTL (outside CI)"
	@echo "make place       every level through global placement"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off and the own checks"

# TEST CASES
.PHONY: cases cases-check model-self-test
cases:
	python3 tests/generate_cases.py
	python3 tests/generate_extra_cases.py

model-self-test:
	python3 model/reference/pitaya_model.py --self-test

# ORDERING MODELS
.PHONY: model
model:
	$(MAKE) -C model/ordering

# SIGN-OFF OF THE SOURCES
# These checks need only the sources; each level gets its own folder, and the
# three levels run side by side in CI.
FRONT_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: front $(addprefix front-,$(LEVELS))
front: $(addprefix front-,$(LEVELS))

$(addprefix front-,$(LEVELS)): front-%:
	$(SIGNOFF) run signoff/$*.toml --only $(FRONT_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/$*.front

# PLACEMENT
.PHONY: place
place: $(addprefix place-,$(LEVELS))

# EARLY SIGN-OFF
# Constraints and taps of each level on its placed DEF.
PLACED_DEF = build/flow/$(1)/results/asap7/$(1)/base/3_3_place_gp.def

.PHONY: early $(addprefix early-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%: place-%
	$(SIGNOFF) run signoff/$*.toml --early $(call PLACED_DEF,$*) -j $(SIGNOFF_CORES) --out build/signoff/$*.early

# CONTINUOUS INTEGRATION
# Sources first, then the engine's flow with its own checks, then the other
# levels placed and every level's constraints judged on its placed DEF.
.PHONY: ci ci-sources ci-layout
ci-sources: model-self-test cases-check eco-configs-check reset-x bench-extra
	$(MAKE) --no-print-directory -j 3 front SIGNOFF_CORES=4

cases-check:
	python3 tests/generate_cases.py --check
	python3 tests/generate_extra_cases.py --check

# CI places the top on the partitions' placed views, since it routes no
# partition; the routed top reads their routed views.
ci-layout: ci-flow
	$(MAKE) --no-print-directory place-pitaya_linebuf place-pitaya_top PARTITION_VIEWS_DIR=views
	$(MAKE) --no-print-directory check-floorplan-pitaya_linebuf check-floorplan-pitaya_top PARTITION_VIEWS_DIR=views
	$(MAKE) --no-print-directory early PARTITION_VIEWS_DIR=views

ci: ci-sources ci-layout

# FULL SIGN-OFF
# Both revisions: every level from its sources to GDS, the partitions'
# routed views for the top, a whole sign-off of each level, one at a time,
# and the own checks on the routed netlists; then the ECO rounds to 870 ps on
# those databases, the sign-off of each ECO configuration and the own checks
# at the raised clock; then the hand-off views. Every step after the layout
# runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_LEVELS_FAILED = build/signoff/failed

.PHONY: signoff layout
layout:
	$(MAKE) --no-print-directory -j 2 gds-pitaya_engine gds-pitaya_linebuf
	$(MAKE) --no-print-directory views-pitaya_engine-routed views-pitaya_linebuf-routed
	$(MAKE) --no-print-directory gds-pitaya_top

signoff: layout
	@mkdir -p build/signoff
	@rm -f $(SIGNOFF_LEVELS_FAILED)
	@for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) || echo $$level >> $(SIGNOFF_LEVELS_FAILED); \
	done
	@$(MAKE) --no-print-directory -k own-checks STAGE=final || echo own-checks >> $(SIGNOFF_LEVELS_FAILED)
	@$(MAKE) --no-print-directory eco-layout || echo eco-layout >> $(SIGNOFF_LEVELS_FAILED)
	@for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$${level}_eco.toml -j $(SIGNOFF_CORES) || echo $${level}_eco >> $(SIGNOFF_LEVELS_FAILED); \
	done
	@$(MAKE) --no-print-directory -k $(ECO_CHECKS) STAGE=eco || echo eco-checks >> $(SIGNOFF_LEVELS_FAILED)
	@$(MAKE) --no-print-directory handoff || echo handoff >> $(SIGNOFF_LEVELS_FAILED)
	@if [ -s $(SIGNOFF_LEVELS_FAILED) ]; then echo "make signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_LEVELS_FAILED))"; exit 1; fi
	@python3 scripts/signoff_summary.py $(LEVELS) $(addsuffix _eco,$(LEVELS)) || { echo "make signoff: failed: summary"; exit 1; }
	@echo "make signoff: no step failed; every own check passed, hand-off views built"

# TIMING ECO TO 870 PS
# The ECO rounds on the signed-off databases (make signoff first), a whole
# sign-off of each level's ECO configuration, and the own checks on the ECO
# databases at the raised clock. The ECO configurations are generated from
# the signed-off ones.
ECO_CHECKS := reset-x-netlist scan-shift slvt-share flat-timing idle-power ir-sum eco-share bench-netlist

.PHONY: eco eco-configs eco-configs-check
eco-configs:
	python3 scripts/eco_config.py

eco-configs-check:
	python3 scripts/eco_config.py --check

eco: eco-layout
	@mkdir -p build/signoff
	@rm -f $(SIGNOFF_LEVELS_FAILED)
	@for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$${level}_eco.toml -j $(SIGNOFF_CORES) || echo $${level}_eco >> $(SIGNOFF_LEVELS_FAILED); \
	done
	@$(MAKE) --no-print-directory -k $(ECO_CHECKS) STAGE=eco || echo eco-checks >> $(SIGNOFF_LEVELS_FAILED)
	@if [ -s $(SIGNOFF_LEVELS_FAILED) ]; then echo "make eco: failed: $$(tr '\n' ' ' < $(SIGNOFF_LEVELS_FAILED))"; exit 1; fi
	@echo "make eco: every level signed off at the raised clock and every own check passed"
