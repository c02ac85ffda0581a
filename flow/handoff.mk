# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views for the SoC
# ----------------------------------------------------------------------------

HANDOFF        := $(BUILD)/handoff
VIEW_CORNERS   := $(REPORT_CORNERS)
SRAM_GDS_DIR   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
HANDOFF_ENV    := $(STAGE_ENV) HANDOFF_DIR=$(HANDOFF)
FINAL_SPEF     := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(FINAL_FROM)/$(corner).spef)
TIMING_MODELS  := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/liberty/$(TOP)_func_$(corner).lib)

.PHONY: views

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
$(HANDOFF)/liberty/$(TOP)_func_%.lib: $(HANDOFF)/func.sdc flow/timing_model.tcl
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
