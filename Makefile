# ----------------------------------------------------------------------------
# Makefile
# Build and check targets of Sugarberry-TSN
# ----------------------------------------------------------------------------

include tools/tools.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

TOP          := sugarberry_tsn
BUILD        := build/$(TOP)
QUEUE_DEPTH  ?= 48
FLOW_SETTINGS ?=
RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS       := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
FLOW_COMMON  := flow/common.tcl flow/settings.tcl $(FLOW_SETTINGS)
CONSTRAINTS  := $(wildcard constraints/*.sdc constraints/*.tcl)
STAGE_ENV    := BUILD_DIR=$(BUILD) FLOW_SETTINGS="$(FLOW_SETTINGS)"
PLACED_DEF   ?= $(BUILD)/scan_stitch/scan_stitch.def

.DELETE_ON_ERROR:

.PHONY: all synth floorplan place ci-flow equivalence equivalence-tree equivalence-tree-bad-case early \
        check-floorplan check-floorplan-bad-case picture queue-depth unit-size unit-nets signoff-function bench model docs feed-points signoff ci FORCE

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call stamp,FILE,INPUTS,WORDS): FILE changes only when the inputs'
# content or the words change, so that a stage redoes only then.
define stamp
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# $(call stage,NAME,SCRIPT): runs one layout stage and keeps its log
define stage
	@mkdir -p $(BUILD)/$(1)
	@echo "Stage $(1)"
	@$(STAGE_ENV) $(ROUTER) $(2) > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/$(1).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Views and synthesis
# ----------------------------------------------------------------------------

$(eval $(call stamp,$(BUILD)/views/inputs.sha256,flow/views.tcl,$(MACROS)))
$(BUILD)/views/views.done: $(BUILD)/views/inputs.sha256
	tclsh flow/views.tcl $(BUILD)/views $(MACROS)
	@touch $@

$(eval $(call stamp,$(BUILD)/synth/inputs.sha256,$(SYNTH_SCRIPT) $(RTL_FILES) design.json flow/settings.tcl $(FLOW_SETTINGS) $(CONSTRAINTS) $(BUILD)/views/inputs.sha256,$(QUEUE_DEPTH)))
$(BUILD)/synth/synth.v: $(BUILD)/synth/inputs.sha256 $(BUILD)/views/views.done
	@echo "Synthesis, QUEUE_DEPTH $(QUEUE_DEPTH)"
	@$(SYNTHESIS) $(SYNTH_SCRIPT) $(BUILD)/synth $(QUEUE_DEPTH) $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 || { tail -n 30 $(BUILD)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/synth/synth.log

synth: $(BUILD)/synth/synth.v

# Cell counts for each queue depth
queue-depth: $(BUILD)/views/views.done
	@for depth in 48 64 80; do \
	    mkdir -p $(BUILD)/depth$$depth; \
	    $(SYNTHESIS) $(SYNTH_SCRIPT) $(BUILD)/depth$$depth $$depth $(RTL_FILES) > $(BUILD)/depth$$depth/synth.log 2>&1 || exit 1; \
	    echo "QUEUE_DEPTH $$depth: $$(awk '/^cells/ {print $$2}' $(BUILD)/depth$$depth/results.txt) cells"; \
	done

# Cells and flops by unit, written into the specification
unit-size: $(BUILD)/synth/synth.v
	python3 scripts/unit_size.py --queue-depth $(QUEUE_DEPTH) $(BUILD)/synth/synth.v \
	    $(BUILD)/synth/results.txt $(BUILD)/synth/cells.txt doc/unit_size.rst

# Nets between units, SRAM ports and pins, for the floorplan's regions
unit-nets: $(BUILD)/synth/synth.v
	python3 scripts/unit_nets.py $(BUILD)/synth/synth.v --top 60

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

$(eval $(call stamp,$(BUILD)/floorplan/inputs.sha256,flow/floorplan.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(BUILD)/synth/synth.v,))
$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha256
	$(call stage,floorplan,flow/floorplan.tcl)

$(eval $(call stamp,$(BUILD)/power_grid/inputs.sha256,flow/power_grid.tcl $(FLOW_COMMON) $(BUILD)/floorplan/floorplan.odb,))
$(BUILD)/power_grid/power_grid.odb: $(BUILD)/power_grid/inputs.sha256
	$(call stage,power_grid,flow/power_grid.tcl)

$(eval $(call stamp,$(BUILD)/scan_insert/inputs.sha256,flow/scan_insert.tcl $(FLOW_COMMON) $(BUILD)/power_grid/power_grid.odb,))
$(BUILD)/scan_insert/scan_insert.odb: $(BUILD)/scan_insert/inputs.sha256
	$(call stage,scan_insert,flow/scan_insert.tcl)

$(eval $(call stamp,$(BUILD)/place/inputs.sha256,flow/place.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(BUILD)/scan_insert/scan_insert.odb,))
$(BUILD)/place/place.odb: $(BUILD)/place/inputs.sha256
	$(call stage,place,flow/place.tcl)

$(eval $(call stamp,$(BUILD)/scan_stitch/inputs.sha256,flow/scan_stitch.tcl $(FLOW_COMMON) $(BUILD)/place/place.odb,))
$(BUILD)/scan_stitch/scan_stitch.odb: $(BUILD)/scan_stitch/inputs.sha256
	$(call stage,scan_stitch,flow/scan_stitch.tcl)

$(eval $(call stamp,$(BUILD)/detail_place/inputs.sha256,flow/detail_place.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(BUILD)/scan_stitch/scan_stitch.odb,))
$(BUILD)/detail_place/detail_place.odb: $(BUILD)/detail_place/inputs.sha256
	$(call stage,detail_place,flow/detail_place.tcl)

# Placed timing per mode
$(BUILD)/detail_place/timing/%.summary: $(BUILD)/detail_place/detail_place.odb flow/timing.tcl $(CONSTRAINTS)
	@$(STAGE_ENV) STAGE=detail_place MODE=$* $(ROUTER) flow/timing.tcl \
	    > $(BUILD)/detail_place/timing_$*.log 2>&1 || { tail -n 30 $(BUILD)/detail_place/timing_$*.log; exit 1; }
	@cat $@

floorplan: $(BUILD)/power_grid/power_grid.odb
place: $(BUILD)/detail_place/timing/func.summary $(BUILD)/detail_place/timing/shift.summary

# ----------------------------------------------------------------------------
# CI flow: synthesis through global placement and stitching
# ----------------------------------------------------------------------------

ci-flow: $(BUILD)/scan_stitch/scan_stitch.odb
	@for mode in func shift; do \
	    $(STAGE_ENV) STAGE=scan_stitch MODE=$$mode $(ROUTER) flow/checks.tcl \
	        > $(BUILD)/scan_stitch/checks_$$mode.log 2>&1 || { tail -n 30 $(BUILD)/scan_stitch/checks_$$mode.log; exit 1; }; \
	    grep -h "^Check" $(BUILD)/scan_stitch/checks_$$mode.log; \
	done
	@! grep -H "$(UNMATCHED)" $(BUILD)/{synth,floorplan,place,scan_stitch}/*.log

# ----------------------------------------------------------------------------
# Equivalence, early sign-off and the floorplan check
# ----------------------------------------------------------------------------

EQ_NETLIST ?= $(BUILD)/scan_stitch/scan_stitch.v
equivalence: $(BUILD)/scan_stitch/scan_stitch.odb
	@$(EQUIV_JOB) $(BUILD)/equivalence $(EQ_NETLIST) $(BUILD)/synth/stages $(QUEUE_DEPTH) $(RTL_FILES)
	@cd $$(realpath $(BUILD)/equivalence) && $(EQUIVALENCE)

# The tree stage's netlist against the stitched one, register by register,
# once the stitched one is proved against the RTL. Proved against the RTL
# directly, the gate copies of the tree stage find no partner and the check
# ends without an answer.
TREE_NETLIST     ?= $(BUILD)/cts/cts.v
EQ_TREE_BAD_CASE := tests/cases/equivalence_bad

equivalence-tree: equivalence $(BUILD)/cts/cts.odb
	@$(EQUIV_PAIR_JOB) $(BUILD)/equivalence_tree $(BUILD)/scan_stitch/scan_stitch.v $(TREE_NETLIST)
	@cd $$(realpath $(BUILD)/equivalence_tree) && $(EQUIVALENCE)

# The same check on a copy with one NAND turned into a NOR must not pass,
# and must name that gate
equivalence-tree-bad-case: $(BUILD)/scan_stitch/scan_stitch.odb $(BUILD)/cts/cts.odb
	@mkdir -p $(BUILD)/equivalence_bad
	@python3 $(EQ_TREE_BAD_CASE)/swap_gate.py $(TREE_NETLIST) $(BUILD)/equivalence_bad/swapped.v \
	    | tee $(BUILD)/equivalence_bad/swapped.txt
	@$(EQUIV_PAIR_JOB) $(BUILD)/equivalence_bad/run $(BUILD)/scan_stitch/scan_stitch.v $(BUILD)/equivalence_bad/swapped.v
	@if (cd $$(realpath $(BUILD)/equivalence_bad/run) && $(EQUIVALENCE)) > $(BUILD)/equivalence_bad/check.log 2>&1; then \
	    echo "The equivalence check passed a netlist with a swapped gate"; exit 1; \
	fi
	@gate=$$(sed -n 's/^Bad netlist: \([^ ]*\) .*/\1/p' $(BUILD)/equivalence_bad/swapped.txt); \
	if [ -z "$$gate" ]; then echo "No gate was swapped"; exit 1; fi; \
	grep -F "$$gate (" $(BUILD)/equivalence_bad/check.log || { echo "Missed: $$gate"; exit 1; }

early: $(BUILD)/scan_stitch/scan_stitch.odb
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF) --out build/signoff_early

check-floorplan: $(BUILD)/scan_stitch/scan_stitch.odb
	@FLOORPLAN_DEF=$(BUILD)/floorplan/floorplan.def PLACED_DEF=$(PLACED_DEF) FLOW_SETTINGS="$(FLOW_SETTINGS)" \
	    $(ROUTER) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log | grep "^Floorplan"

# The same check on a placed DEF with a flipped macro, a cell in a channel
# and a pin on the wrong edge must fail
BAD_CASE := tests/cases/floorplan_bad
check-floorplan-bad-case: $(BUILD)/scan_stitch/scan_stitch.odb
	@mkdir -p $(BUILD)/bad_case
	@tclsh $(BAD_CASE)/make_bad_def.tcl $(PLACED_DEF) $(BUILD)/bad_case/placed.def
	@if FLOORPLAN_DEF=$(BUILD)/floorplan/floorplan.def PLACED_DEF=$(BUILD)/bad_case/placed.def \
	    FLOW_SETTINGS="$(BAD_CASE)/settings.tcl" \
	    $(ROUTER) scripts/check_floorplan.tcl > $(BUILD)/bad_case/check.log 2>&1; then \
	    echo "The floorplan check passed a bad floorplan"; exit 1; \
	fi
	@grep "^Floorplan FAIL" $(BUILD)/bad_case/check.log
	@for rule in $$(cat $(BAD_CASE)/expected_failures); do \
	    grep -q "^Floorplan FAIL $$rule" $(BUILD)/bad_case/check.log || { echo "Missed: $$rule"; exit 1; }; \
	done

# Clock trees, routing and finishing
include flow/backend.mk

# Hand-off views for the SoC and their read-back
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Picture and sign-off
# ----------------------------------------------------------------------------

picture: $(BUILD)/detail_place/detail_place.odb
	@mkdir -p $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/detail_place/detail_place.def IMAGE=$(BUILD)/picture/layout.png \
	    $(VIEWER) flow/picture.tcl > $(BUILD)/picture/picture.log 2>&1
	@echo "Picture: $(BUILD)/picture/layout.png"

# Sign-off groups that need only the sources
signoff-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff_function

bench:
	signoff run signoff/$(TOP).toml --only design,bench --out build/signoff_bench

# Protocol models, outside CI
model:
	$(MAKE) -C model all

# Documents build without a warning
docs:
	@mkdir -p build/docs
	@for document in doc/*.rst; do \
	    python3 -m docutils --halt=2 --report=2 $$document build/docs/$$(basename $$document .rst).html || exit 1; \
	done
	@echo "Documents build"

# Feed points of the power check, from the final DEF's met5 straps
feed-points: final
	python3 scripts/feed_points.py $(BUILD)/final/final.def signoff/$(TOP).toml

# Whole sign-off: every level rebuilt to GDS, then the command and the
# project's own scripts on the final layout, and the hand-off views with
# their read-back. Idle power reads the typical extraction of the routed
# wires.
# Each step runs even when an earlier one failed, and the target fails
# if any did. SIGNOFF_FLAGS=--release applies the release bars. The shift
# simulation takes the chain lengths from the tree stage, which stitches
# the chains again.
SIGNOFF_FLAGS ?=

# Chains of the final netlist, with the lengths that the tree stage logged
# when it stitched them again
FINAL_SCAN    := SCAN_NETLIST=$(BUILD)/final/final.v SCAN_REPORT=$(BUILD)/cts/cts.log

signoff: final feed-points
	@status=0; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out build/signoff || status=1; \
	$(MAKE) trunk-report || status=1; \
	$(MAKE) equivalence-tree || status=1; \
	$(MAKE) equivalence-tree-bad-case || status=1; \
	$(MAKE) scan-shift $(FINAL_SCAN) || status=1; \
	$(MAKE) scan-shift-gates-closed $(FINAL_SCAN) || status=1; \
	$(MAKE) scan-shift-gates-closed-bad-case $(FINAL_SCAN) || status=1; \
	$(MAKE) scan-shift-gates-closed-port-bad-case $(FINAL_SCAN) || status=1; \
	$(MAKE) scan-shift-gates-closed-split-bad-case $(FINAL_SCAN) || status=1; \
	$(MAKE) gate-copies $(FINAL_SCAN) MIN_GATE_COPIES=1 || status=1; \
	$(MAKE) gate-copies-bad-case $(FINAL_SCAN) || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) crossing-sim || status=1; \
	$(MAKE) gated-share GATED_DEF=$(BUILD)/final/final.def || status=1; \
	$(MAKE) idle-power POWER_STAGE=final POWER_SPEF=$(BUILD)/$(FINAL_FROM)/tt_025C_1v80.spef || status=1; \
	$(MAKE) utilisation || status=1; \
	$(MAKE) views-check || status=1; \
	exit $$status

ci:
	scripts/ci.sh

FORCE:

# Own sign-off scripts
include scripts/own_checks.mk
include scripts/idle_power.mk
