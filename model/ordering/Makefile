RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=c11 -O2 -mcx16
RUMURFLAGS ?= --deadlock-detection stuck --threads 2 --value-type int32_t
BUILD ?= ../../build/ordering

set = -e 's/^\(  $(1) :\) [^;]*;/\1 $(2);/'

# PICTURE SEQUENCES

# A one-row picture between pictures of 3 and 2 rows, on four engines.
short := $(call set,ENGINES,4) $(call set,PICTURES,3) $(call set,PICTURE_0_ROWS,3) \
         $(call set,PICTURE_1_ROWS,1) $(call set,PICTURE_2_ROWS,2)
# Heights 2, 1 and 4, so that the engine of the one-row picture takes row 6
# while the rows before it still run.
short-reuse := $(call set,ENGINES,4) $(call set,PICTURES,3) $(call set,PICTURE_0_ROWS,2) \
               $(call set,PICTURE_1_ROWS,1) $(call set,PICTURE_2_ROWS,4)
# Two one-row pictures in a row, heights 2, 1, 1 and 2.
short-pair := $(call set,ENGINES,4) $(call set,PICTURES,4) $(call set,PICTURE_0_ROWS,2) \
              $(call set,PICTURE_1_ROWS,1) $(call set,PICTURE_2_ROWS,1) $(call set,PICTURE_3_ROWS,2)

# PASSING CONFIGURATIONS

PASS := tracker tracker-e3 tracker-wide tracker-short tracker-short-reuse tracker-short-pair \
        pipeline pipeline-hold pipeline-e3 pipeline-no-merge pipeline-wide pipeline-short \
        pipeline-short-reuse pipeline-short-pair

tracker_SED :=
tracker-e3_SED := $(call set,ENGINES,3)
tracker-wide_SED := $(call set,ENGINES,4) $(call set,PICTURE_0_ROWS,3) $(call set,PICTURE_1_ROWS,3) \
                    $(call set,COLUMNS,4)
tracker-short_SED := $(short)
tracker-short-reuse_SED := $(short-reuse)
tracker-short-pair_SED := $(short-pair)
pipeline_SED :=
pipeline-hold_SED := $(call set,HOLD_REQUESTS,true)
pipeline-e3_SED := $(call set,ENGINES,3)
pipeline-no-merge_SED := $(call set,ABOVE_RIGHT_MERGE,false) $(call set,HOLD_REQUESTS,true)
pipeline-wide_SED := $(call set,ENGINES,4) $(call set,PICTURE_0_ROWS,3) $(call set,PICTURE_1_ROWS,3) \
                     $(call set,COLUMNS,4) $(call set,HOLD_REQUESTS,true)
pipeline-short_SED := $(short) $(call set,HOLD_REQUESTS,true)
pipeline-short-reuse_SED := $(short-reuse) $(call set,HOLD_REQUESTS,true)
pipeline-short-pair_SED := $(short-pair) $(call set,HOLD_REQUESTS,true)

# EXPECTED FAILURES

FAIL := tracker-weak tracker-weak-e3 tracker-no-gather-wait tracker-no-writeback-wait \
        tracker-no-done-clause tracker-no-done-clause-liveness tracker-stale-data \
        tracker-early-finish tracker-first-row-done tracker-later-row-done tracker-short-walk \
        pipeline-weak pipeline-weak-e3 pipeline-no-gather-wait pipeline-no-writeback-wait \
        pipeline-no-done-clause pipeline-stale-data pipeline-early-row pipeline-early-count \
        pipeline-late-slot pipeline-no-slot pipeline-range-offset pipeline-no-tail-merge \
        pipeline-first-row-done pipeline-later-row-done pipeline-short-walk pipeline-later-row-zero

tracker-weak_SED := $(call set,FAULT,1)
tracker-weak_EXPECT := ownership: a write-back destroys samples
tracker-weak-e3_SED := $(call set,FAULT,1) $(call set,ENGINES,3)
tracker-weak-e3_FLAGS := --max-errors 1000000
tracker-weak-e3_EXPECT := ownership: a write-back puts an older row over a newer row
tracker-no-gather-wait_SED := $(call set,FAULT,2)
tracker-no-gather-wait_EXPECT := order: gather before the write-back
tracker-no-writeback-wait_SED := $(call set,FAULT,3)
tracker-no-writeback-wait_EXPECT := order: write-back before the predecessor gathered
tracker-no-done-clause_SED := $(call set,FAULT,4)
tracker-no-done-clause_EXPECT := deadlock
tracker-no-done-clause-liveness_SED := $(call set,FAULT,4)
tracker-no-done-clause-liveness_FLAGS := --deadlock-detection off
tracker-no-done-clause-liveness_EXPECT := liveness property "every row finishes" violated
tracker-stale-data_SED := $(call set,FAULT,5)
tracker-stale-data_EXPECT := data: a gathered range does not hold the row above
tracker-early-finish_SED := $(call set,FAULT,6)
tracker-early-finish_EXPECT := unexpected row finish
tracker-first-row-done_SED := $(call set,FAULT,7) $(short)
tracker-first-row-done_EXPECT := order: write-back before the predecessor gathered
tracker-later-row-done_SED := $(call set,FAULT,8) $(short-reuse)
tracker-later-row-done_EXPECT := order: write-back before the predecessor gathered
tracker-short-walk_SED := $(call set,FAULT,9) $(short-pair)
tracker-short-walk_EXPECT := order: write-back before the predecessor gathered

pipeline-weak_SED := $(call set,FAULT,1)
pipeline-weak_EXPECT := ownership: a write destroys samples
pipeline-weak-e3_SED := $(call set,FAULT,1) $(call set,ENGINES,3)
pipeline-weak-e3_FLAGS := --max-errors 1000000
pipeline-weak-e3_EXPECT := ownership: a write puts an older row over a newer row
pipeline-no-gather-wait_SED := $(call set,FAULT,2)
pipeline-no-gather-wait_EXPECT := order: gather before the write-back
pipeline-no-writeback-wait_SED := $(call set,FAULT,3)
pipeline-no-writeback-wait_EXPECT := order: write-back before the predecessor gathered
pipeline-no-done-clause_SED := $(call set,FAULT,4)
pipeline-no-done-clause_EXPECT := liveness property "every row finishes" violated
pipeline-stale-data_SED := $(call set,FAULT,5)
pipeline-stale-data_EXPECT := data: a gathered window does not hold the row above
pipeline-early-row_SED := $(call set,FAULT,6)
pipeline-early-row_EXPECT := order: gather before the write-back
pipeline-early-count_SED := $(call set,FAULT,7)
pipeline-early-count_EXPECT := order: gather before the write-back
pipeline-late-slot_SED := $(call set,FAULT,8)
pipeline-late-slot_EXPECT := request outside the slot of its engine
pipeline-no-slot_SED := $(call set,FAULT,9)
pipeline-no-slot_EXPECT := two requests in one cycle
pipeline-range-offset_SED := $(call set,FAULT,10)
pipeline-range-offset_EXPECT := data: a gathered window does not hold the row above
pipeline-no-tail-merge_SED := $(call set,FAULT,11)
pipeline-no-tail-merge_EXPECT := ownership: a write destroys samples
pipeline-first-row-done_SED := $(call set,FAULT,12) $(short) $(call set,HOLD_REQUESTS,true)
pipeline-first-row-done_EXPECT := order: write-back before the predecessor gathered
pipeline-later-row-done_SED := $(call set,FAULT,13) $(short-reuse)
pipeline-later-row-done_EXPECT := order: write-back before the predecessor gathered
pipeline-short-walk_SED := $(call set,FAULT,14) $(short-pair) $(call set,HOLD_REQUESTS,true)
pipeline-short-walk_EXPECT := order: write-back before the predecessor gathered
pipeline-later-row-zero_SED := $(call set,FAULT,15)
pipeline-later-row-zero_EXPECT := tracker view: the gathered count falls within a row

# Failures are searched with one thread, so that the first error found, and
# its trace, are the same on every run.
$(FAIL:%=$(BUILD)/%.c): RUMURFLAGS += --threads 1

# TARGETS

.PHONY: all pass fail clean
.SECONDARY:
.SECONDEXPANSION:

all: pass fail

pass: $(PASS:%=$(BUILD)/%.pass)

fail: $(FAIL:%=$(BUILD)/%.fail)

model = $(firstword $(subst -, ,$(1)))

$(BUILD)/%.m: $$(call model,$$*).m Makefile
	@mkdir -p $(BUILD)
	sed -e '' $($*_SED) $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) $($*_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	@$< > $(BUILD)/$*.log 2>&1 || { tail -n 30 $(BUILD)/$*.log; echo "FAIL $*: error found"; exit 1; }
	@grep -q "No error found" $(BUILD)/$*.log || { echo "FAIL $*: no result"; exit 1; }
	@echo "pass $*: $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(BUILD)/$*.log)"
	@touch $@

$(BUILD)/%.fail: $(BUILD)/%.bin
	@$< > $(BUILD)/$*.log 2>&1; true
	@grep -q "error(s) found" $(BUILD)/$*.log || { echo "FAIL $*: expected an error, none found"; exit 1; }
	@grep -q -F '$($*_EXPECT)' $(BUILD)/$*.log || { echo "FAIL $*: expected '$($*_EXPECT)'"; exit 1; }
	@echo 'expected failure $*: $($*_EXPECT)'
	@touch $@

clean:
	rm -rf $(BUILD)
