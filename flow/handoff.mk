# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views for the SoC and their read-back
# ----------------------------------------------------------------------------

HANDOFF        := $(BUILD)/handoff
VIEW_CORNERS   := $(REPORT_CORNERS)
SRAM_GDS_DIR   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
HANDOFF_ENV    := $(STAGE_ENV) HANDOFF_DIR=$(HANDOFF)
FINAL_SPEF     := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(FINAL_FROM)/$(corner).spef)
TIMING_MODELS  := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/liberty/$(TOP)_func_$(corner).lib)
VIEWS_CHECKS   := $(HANDOFF)/checks
VIEWS_BAD_CASE := tests/cases/views_bad

.PHONY: views views-check views-bad-case check-abstract check-gds check-timing-model check-sdc

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Netlists with and without supply pins, and the abstract
$(HANDOFF)/abstract.done: $(BUILD)/final/final.def flow/handoff.tcl scripts/edit_abstract.py
	@mkdir -p $(HANDOFF)
	@echo "Hand-off netlists and abstract"
	@$(HANDOFF_ENV) $(ROUTER) flow/handoff.tcl > $(HANDOFF)/handoff.log 2>&1 || { tail -n 30 $(HANDOFF)/handoff.log; exit 1; }
	@python3 scripts/edit_abstract.py $(HANDOFF)/abstract.raw.lef $(HANDOFF)/$(TOP).lef
	@touch $@

# Constraints of each mode after the tree
$(HANDOFF)/%.sdc: $(BUILD)/final/final.def flow/handoff_sdc.tcl $(CONSTRAINTS)
	@mkdir -p $(HANDOFF)
	@echo "Hand-off constraints, mode $*"
	@$(HANDOFF_ENV) MODE=$* $(ROUTER) flow/handoff_sdc.tcl > $(HANDOFF)/sdc_$*.log 2>&1 || { tail -n 30 $(HANDOFF)/sdc_$*.log; exit 1; }

# Timing model of mode func, one corner a session
$(HANDOFF)/liberty/$(TOP)_func_%.lib: $(HANDOFF)/func.sdc flow/timing_model.tcl scripts/output_arcs.py
	@mkdir -p $(@D)
	@echo "Timing model, corner $*"
	@$(HANDOFF_ENV) CORNER=$* $(ROUTER) flow/timing_model.tcl > $(@D)/model_$*.log 2>&1 || { tail -n 30 $(@D)/model_$*.log; exit 1; }
	@grep -h "^Insertion" $(@D)/model_$*.log

# Parasitics of the routed wires, which the fill of the final stage leaves alone
$(HANDOFF)/spef.done: $(FINAL_SPEF) $(BUILD)/final/final.def
	@mkdir -p $(HANDOFF)/spef
	@for corner in $(VIEW_CORNERS); do \
	    cp $(BUILD)/$(FINAL_FROM)/$$corner.spef $(HANDOFF)/spef/$(TOP).$$corner.spef || exit 1; \
	done
	@touch $@

# Layout with the SRAM layouts merged in by the final stage
$(HANDOFF)/$(TOP).gds: $(BUILD)/final/final.def
	@mkdir -p $(HANDOFF)
	@cp $(BUILD)/final/final.gds $@

# Trunk report of the final routing at every corner and mode
# The report's own limits may fail, which a hand-off does not wait for.
$(HANDOFF)/trunk.done: $(BUILD)/$(FINAL_FROM)/$(FINAL_FROM).odb scripts/trunk_report.tcl
	@mkdir -p $(HANDOFF)/trunk
	@$(MAKE) --no-print-directory trunk-report TRUNK_STAGE=$(FINAL_FROM) || true
	@for mode in $(MODES); do \
	    for corner in $(VIEW_CORNERS); do \
	        cp $(BUILD)/$(FINAL_FROM)/trunk/$$mode.$$corner.rpt $(HANDOFF)/trunk/ || exit 1; \
	    done; \
	done
	@touch $@

views: $(HANDOFF)/abstract.done $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc $(TIMING_MODELS) \
       $(HANDOFF)/spef.done $(HANDOFF)/$(TOP).gds $(HANDOFF)/trunk.done
	@echo "Views: $(HANDOFF)"

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

$(HANDOFF)/$(TOP)_shell.v: $(HANDOFF)/abstract.done scripts/shell_top.py
	@python3 scripts/shell_top.py $(HANDOFF)/$(TOP).v $@ > /dev/null

# $(call abstract_check,LEF,LOG): the abstract placed as a macro in the shell
define abstract_check
	ABSTRACT_LEF=$(1) SHELL_NETLIST=$(HANDOFF)/$(TOP)_shell.v PINS=$(HANDOFF)/pins.txt \
	    SIGNOFF_CONFIG=signoff/$(TOP).toml $(ROUTER) scripts/check_abstract.tcl > $(2) 2>&1
endef

check-abstract: $(HANDOFF)/$(TOP)_shell.v
	@mkdir -p $(VIEWS_CHECKS)
	@$(call abstract_check,$(HANDOFF)/$(TOP).lef,$(VIEWS_CHECKS)/abstract.log); status=$$?; \
	    grep -h "^Abstract" $(VIEWS_CHECKS)/abstract.log; \
	    grep -q "^Abstract PASS" $(VIEWS_CHECKS)/abstract.log && exit $$status || exit 1

check-gds: $(HANDOFF)/$(TOP).gds $(HANDOFF)/abstract.done
	@mkdir -p $(VIEWS_CHECKS)
	@python3 scripts/check_gds.py $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v \
	    --macro-gds $(SRAM_GDS_DIR) 2>&1 | tee $(VIEWS_CHECKS)/gds.log | grep "^GDS"

# Port timing of the flat block against its model at each corner
MODEL_TOLERANCE := 0.010

$(VIEWS_CHECKS)/flat_%.csv: $(HANDOFF)/func.sdc $(HANDOFF)/$(TOP)_shell.v scripts/port_timing.tcl
	@mkdir -p $(@D)
	@$(STAGE_ENV) SIDE=flat CORNER=$* SDC=$(HANDOFF)/func.sdc NETLIST=$(HANDOFF)/$(TOP).v \
	    SPEF=$(HANDOFF)/spef/$(TOP).$*.spef OUT=$@ \
	    $(ROUTER) scripts/port_timing.tcl > $(@D)/flat_$*.log 2>&1 || { tail -n 30 $(@D)/flat_$*.log; exit 1; }

# $(call model_timing,CORNER,LIBERTY,CSV): the model in the shell at one corner
define model_timing
	$(STAGE_ENV) SIDE=model CORNER=$(1) SDC=$(HANDOFF)/func.sdc NETLIST=$(HANDOFF)/$(TOP)_shell.v \
	    MODEL=$(2) OUT=$(3) $(ROUTER) scripts/port_timing.tcl > $(3:.csv=.log) 2>&1
endef

check-timing-model: $(TIMING_MODELS) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECKS)/flat_$(corner).csv)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	    $(call model_timing,$$corner,$(HANDOFF)/liberty/$(TOP)_func_$$corner.lib,$(VIEWS_CHECKS)/model_$$corner.csv) || \
	        { tail -n 30 $(VIEWS_CHECKS)/model_$$corner.log; status=1; continue; }; \
	    python3 scripts/compare_port_timing.py $(VIEWS_CHECKS)/flat_$$corner.csv $(VIEWS_CHECKS)/model_$$corner.csv \
	        --corner $$corner --tolerance $(MODEL_TOLERANCE) || status=1; \
	done; \
	exit $$status

# $(call sdc_check,SDC,MODE,LOG): the constraints read into the final netlist
define sdc_check
	$(STAGE_ENV) SDC=$(1) MODE=$(2) NETLIST=$(HANDOFF)/$(TOP).v $(ROUTER) scripts/check_sdc.tcl > $(3) 2>&1
endef

check-sdc: $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc $(HANDOFF)/abstract.done
	@mkdir -p $(VIEWS_CHECKS)
	@status=0; \
	for mode in $(MODES); do \
	    $(call sdc_check,$(HANDOFF)/$$mode.sdc,$$mode,$(VIEWS_CHECKS)/sdc_$$mode.log) || status=1; \
	    grep -h "^SDC" $(VIEWS_CHECKS)/sdc_$$mode.log || status=1; \
	done; \
	exit $$status

# Every check runs, and the target fails if any did
views-check: views
	@status=0; \
	for check in check-abstract check-gds check-timing-model check-sdc; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# An abstract without a pin, a GDS without met4, a model with one arc
# moved and an SDC naming a missing port must each fail its check, and
# the output-arc script must stop on a point that was not timed
views-bad-case: $(HANDOFF)/$(TOP)_shell.v $(VIEWS_CHECKS)/flat_ss_100C_1v60.csv $(HANDOFF)/$(TOP).gds \
    $(HANDOFF)/liberty/$(TOP)_func_ss_100C_1v60.lib
	@mkdir -p $(VIEWS_CHECKS)/bad
	@python3 $(VIEWS_BAD_CASE)/break_views.py lef $(HANDOFF)/$(TOP).lef $(VIEWS_CHECKS)/bad/$(TOP).lef
	@if $(call abstract_check,$(VIEWS_CHECKS)/bad/$(TOP).lef,$(VIEWS_CHECKS)/bad/abstract.log); then \
	    echo "The abstract check passed an abstract without a pin"; exit 1; \
	fi
	@grep "^Abstract FAIL" $(VIEWS_CHECKS)/bad/abstract.log | head -n 3
	@grep -q "^Abstract FAIL pin $$(cat $(VIEWS_BAD_CASE)/removed_pin)" $(VIEWS_CHECKS)/bad/abstract.log || \
	    { echo "Missed: pin $$(cat $(VIEWS_BAD_CASE)/removed_pin)"; exit 1; }
	@python3 $(VIEWS_BAD_CASE)/break_views.py gds $(HANDOFF)/$(TOP).gds $(VIEWS_CHECKS)/bad/$(TOP).gds
	@if python3 scripts/check_gds.py $(VIEWS_CHECKS)/bad/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v \
	    --macro-gds $(SRAM_GDS_DIR) > $(VIEWS_CHECKS)/bad/gds.log 2>&1; then \
	    echo "The GDS check passed a layout without met4"; exit 1; \
	fi
	@grep "^GDS FAIL" $(VIEWS_CHECKS)/bad/gds.log | head -n 3
	@grep -q "^GDS FAIL layer met4" $(VIEWS_CHECKS)/bad/gds.log || { echo "Missed: layer met4"; exit 1; }
	@python3 $(VIEWS_BAD_CASE)/break_views.py liberty $(HANDOFF)/liberty/$(TOP)_func_ss_100C_1v60.lib \
	    $(VIEWS_CHECKS)/bad/$(TOP)_func_ss_100C_1v60.lib
	@$(call model_timing,ss_100C_1v60,$(VIEWS_CHECKS)/bad/$(TOP)_func_ss_100C_1v60.lib,$(VIEWS_CHECKS)/bad/model.csv) || \
	    { tail -n 30 $(VIEWS_CHECKS)/bad/model.log; exit 1; }
	@if python3 scripts/compare_port_timing.py $(VIEWS_CHECKS)/flat_ss_100C_1v60.csv $(VIEWS_CHECKS)/bad/model.csv \
	    --corner ss_100C_1v60 --tolerance $(MODEL_TOLERANCE) > $(VIEWS_CHECKS)/bad/model_compare.log 2>&1; then \
	    echo "The timing model check passed a model with a moved arc"; exit 1; \
	fi
	@grep "^Timing model FAIL" $(VIEWS_CHECKS)/bad/model_compare.log | head -n 3
	@grep -q "^Timing model FAIL .*$$(cat $(VIEWS_BAD_CASE)/moved_arc)" $(VIEWS_CHECKS)/bad/model_compare.log || \
	    { echo "Missed: arc $$(cat $(VIEWS_BAD_CASE)/moved_arc)"; exit 1; }
	@python3 $(VIEWS_BAD_CASE)/break_views.py sdc $(HANDOFF)/func.sdc $(VIEWS_CHECKS)/bad/func.sdc
	@if $(call sdc_check,$(VIEWS_CHECKS)/bad/func.sdc,func,$(VIEWS_CHECKS)/bad/sdc.log); then \
	    echo "The SDC check passed constraints naming a missing port"; exit 1; \
	fi
	@grep "^SDC FAIL" $(VIEWS_CHECKS)/bad/sdc.log | head -n 3
	@grep -q "^SDC FAIL .*$$(cat $(VIEWS_BAD_CASE)/missing_port)" $(VIEWS_CHECKS)/bad/sdc.log || \
	    { echo "Missed: port $$(cat $(VIEWS_BAD_CASE)/missing_port)"; exit 1; }
	@head -n -1 $(HANDOFF)/liberty/output_arcs_ss_100C_1v60.measured > $(VIEWS_CHECKS)/bad/output_arcs.measured
	@if python3 scripts/output_arcs.py apply $(VIEWS_CHECKS)/model_writer_ss_100C_1v60.lib \
	    $(VIEWS_CHECKS)/bad/output_arcs.measured $(VIEWS_CHECKS)/bad/output_arcs.lib > $(VIEWS_CHECKS)/bad/output_arcs.log 2>&1; then \
	    echo "The output-arc script wrote a model with a point not timed"; exit 1; \
	fi
	@grep "^Output arcs FAIL" $(VIEWS_CHECKS)/bad/output_arcs.log
	@grep -q "^Output arcs FAIL: .*no arrival at" $(VIEWS_CHECKS)/bad/output_arcs.log || \
	    { echo "Missed: the point left out"; exit 1; }
	@echo "Views bad cases: all four checks and the output-arc script fail"
