# ----------------------------------------------------------------------------
# backend.mk
# Clock trees, routing and finishing targets
# ----------------------------------------------------------------------------

MODES          := func shift
REPORT_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ROUTED_CORNERS := ss_100C_1v60 ff_n40C_1v95
TRUNK_STAGE    ?= eco
FINAL_FROM     ?= eco

.PHONY: cts global-route route eco final routed-timing trunk-report check-trunk-bad-case picture-final

# ----------------------------------------------------------------------------
# Clock trunk and trees
# ----------------------------------------------------------------------------

$(eval $(call stamp,$(BUILD)/clock_trunk/inputs.sha256,flow/clock_trunk.tcl flow/port_spines.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(BUILD)/detail_place/detail_place.odb,))
$(BUILD)/clock_trunk/clock_trunk.odb: $(BUILD)/clock_trunk/inputs.sha256
	$(call stage,clock_trunk,flow/clock_trunk.tcl)

$(eval $(call stamp,$(BUILD)/cts/inputs.sha256,flow/cts.tcl flow/scan_restitch.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(BUILD)/clock_trunk/clock_trunk.odb,))
$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha256
	$(call stage,cts,flow/cts.tcl)

cts: $(BUILD)/cts/cts.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(eval $(call stamp,$(BUILD)/global_route/inputs.sha256,flow/global_route.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(BUILD)/cts/cts.odb,))
$(BUILD)/global_route/global_route.odb: $(BUILD)/global_route/inputs.sha256
	$(call stage,global_route,flow/global_route.tcl)
	@grep -h "^Timing\|^worst\|^tns\|^Antenna" $(BUILD)/global_route/global_route.log

$(eval $(call stamp,$(BUILD)/route/inputs.sha256,flow/route.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(BUILD)/global_route/global_route.odb,))
$(BUILD)/route/route.odb: $(BUILD)/route/inputs.sha256
	$(call stage,route,flow/route.tcl)
	@grep -h "^Antenna" $(BUILD)/route/route.log

global-route: $(BUILD)/global_route/global_route.odb
route: $(BUILD)/route/route.odb

# Repair on extracted wires, which the final layout is taken from
$(eval $(call stamp,$(BUILD)/eco/inputs.sha256,flow/eco.tcl flow/tap_trim.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(BUILD)/route/route.odb,))
$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.sha256
	$(call stage,eco,flow/eco.tcl)

eco: $(BUILD)/eco/eco.odb

# Extracted timing per mode and corner, of the route or the eco stage
TIMING_STAGE ?= $(FINAL_FROM)
ROUTED_SUMMARIES := $(foreach mode,$(MODES),$(foreach corner,$(ROUTED_CORNERS),$(BUILD)/$(TIMING_STAGE)/timing/$(mode).$(corner).summary))
$(BUILD)/$(TIMING_STAGE)/timing/%.summary: $(BUILD)/$(TIMING_STAGE)/$(TIMING_STAGE).odb flow/routed_timing.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	@$(STAGE_ENV) STAGE=$(TIMING_STAGE) MODE=$(word 1,$(subst ., ,$*)) CORNER=$(word 2,$(subst ., ,$*)) \
	    $(ROUTER) flow/routed_timing.tcl > $(BUILD)/$(TIMING_STAGE)/timing_$*.log 2>&1 || { tail -n 30 $(BUILD)/$(TIMING_STAGE)/timing_$*.log; exit 1; }
	@cat $@

routed-timing: $(ROUTED_SUMMARIES)

# ----------------------------------------------------------------------------
# Fill, DEF, netlist and GDS
# ----------------------------------------------------------------------------

$(eval $(call stamp,$(BUILD)/final/inputs.sha256,flow/finish.tcl scripts/copy_pins.py $(FLOW_COMMON) $(BUILD)/$(FINAL_FROM)/$(FINAL_FROM).odb,$(FINAL_FROM)))
$(BUILD)/final/final.def: $(BUILD)/final/inputs.sha256
	@mkdir -p $(@D)
	@echo "Stage final"
	@$(STAGE_ENV) FROM_STAGE=$(FINAL_FROM) $(ROUTER) flow/finish.tcl > $(BUILD)/final/final.log 2>&1 || { tail -n 30 $(BUILD)/final/final.log; exit 1; }

final: $(BUILD)/final/final.def

# ----------------------------------------------------------------------------
# Trunk report
# ----------------------------------------------------------------------------

# Every mode and corner runs, and the target fails if any of them failed
trunk-report: $(BUILD)/$(TRUNK_STAGE)/$(TRUNK_STAGE).odb
	@failed=0; \
	for mode in $(MODES); do \
	    for corner in $(REPORT_CORNERS); do \
	        $(STAGE_ENV) STAGE=$(TRUNK_STAGE) MODE=$$mode CORNER=$$corner $(ROUTER) scripts/trunk_report.tcl \
	            > $(BUILD)/$(TRUNK_STAGE)/trunk_$$mode.$$corner.log 2>&1 || failed=1; \
	        grep -h "^Trunk $$mode\|^FAIL" $(BUILD)/$(TRUNK_STAGE)/trunk_$$mode.$$corner.log; \
	    done; \
	done; \
	exit $$failed

# Limits below the tree's figures must make the report fail
TRUNK_BAD_CASE := tests/cases/trunk_bad
check-trunk-bad-case: $(BUILD)/$(TRUNK_STAGE)/$(TRUNK_STAGE).odb
	@mkdir -p $(BUILD)/trunk_bad_case
	@if BUILD_DIR=$(BUILD) FLOW_SETTINGS="$(TRUNK_BAD_CASE)/settings.tcl" STAGE=$(TRUNK_STAGE) MODE=func CORNER=ss_100C_1v60 \
	    TRUNK_REPORT_DIR=$(BUILD)/trunk_bad_case \
	    $(ROUTER) scripts/trunk_report.tcl > $(BUILD)/trunk_bad_case/check.log 2>&1; then \
	    echo "The trunk report passed limits that the tree breaks"; exit 1; \
	fi
	@for rule in $$(cat $(TRUNK_BAD_CASE)/expected_failures); do \
	    grep -q "^FAIL .*$$rule" $(BUILD)/trunk_bad_case/check.log || { echo "Missed: $$rule"; exit 1; }; \
	done
	@grep -c "^FAIL" $(BUILD)/trunk_bad_case/check.log | sed 's/^/Trunk bad case failures: /'
	@rm -rf $(BUILD)/trunk_bad_case/inverted && mkdir -p $(BUILD)/trunk_bad_case/inverted/clock_trunk
	@cp $(BUILD)/clock_trunk/trunk_course.txt $(BUILD)/trunk_bad_case/inverted/clock_trunk/
	@$(STAGE_ENV) STAGE=$(TRUNK_STAGE) BAD_DIR=$(BUILD)/trunk_bad_case/inverted $(ROUTER) $(TRUNK_BAD_CASE)/skip_tap_inverter.tcl \
	    > $(BUILD)/trunk_bad_case/inverted.log 2>&1 || { tail -n 20 $(BUILD)/trunk_bad_case/inverted.log; exit 1; }
	@if BUILD_DIR=$(BUILD)/trunk_bad_case/inverted STAGE=$(TRUNK_STAGE) MODE=func CORNER=ss_100C_1v60 \
	    TRUNK_REPORT_DIR=$(BUILD)/trunk_bad_case/inverted \
	    $(ROUTER) scripts/trunk_report.tcl > $(BUILD)/trunk_bad_case/inverted/check.log 2>&1; then \
	    echo "The trunk report passed a gate on an inverted clock"; exit 1; \
	fi
	@grep -q "^FAIL clock of clk_core reaches .* odd number of inverters" $(BUILD)/trunk_bad_case/inverted/check.log || \
	    { echo "Missed: inverted clock"; exit 1; }
	@echo "Trunk bad case: gate on an inverted clock found"

# ----------------------------------------------------------------------------
# Pictures of the routed layout and of global-route demand
# ----------------------------------------------------------------------------

DIE_SIZE = $$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $(BUILD)/final/final.def)
ADJUSTMENTS = $$(echo 'source flow/settings.tcl; puts $$route_layer_adjustments' | tclsh | xargs)

picture-final: $(BUILD)/final/final.def $(BUILD)/global_route/global_route.odb
	@mkdir -p $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/final/final.def IMAGE=$(BUILD)/picture/final.png \
	    $(VIEWER) flow/picture.tcl > $(BUILD)/picture/final.log 2>&1
	python3 scripts/congestion_map.py $(BUILD)/global_route/route.guide $(BUILD)/picture/congestion.png \
	    --die $(DIE_SIZE) --adjustments $(ADJUSTMENTS)
	@echo "Pictures: $(BUILD)/picture/final.png, $(BUILD)/picture/congestion.png"

# ----------------------------------------------------------------------------
# Where the hold buffers end (a report; HOLD_STAGE = route or eco)
# ----------------------------------------------------------------------------

HOLD_STAGE ?= eco

.PHONY: hold-buffer-ends
hold-buffer-ends: $(BUILD)/$(HOLD_STAGE)/$(HOLD_STAGE).odb
	@HOLD_STAGE=$(HOLD_STAGE) $(STAGE_ENV) $(ROUTER) scripts/hold_buffer_ends.tcl \
	    > $(BUILD)/$(HOLD_STAGE)/hold_buffer_ends.log 2>&1 || { tail -n 20 $(BUILD)/$(HOLD_STAGE)/hold_buffer_ends.log; exit 1; }
	@grep "^Hold buffers" $(BUILD)/$(HOLD_STAGE)/hold_buffer_ends.log

# ----------------------------------------------------------------------------
# Clock cells, leaf nets and loads of each clock
# ----------------------------------------------------------------------------

CLOCK_STAGE ?= $(FINAL_FROM)
.PHONY: clock-network
clock-network: $(BUILD)/$(CLOCK_STAGE)/$(CLOCK_STAGE).odb
	@$(STAGE_ENV) STAGE=$(CLOCK_STAGE) $(ROUTER) scripts/clock_network.tcl > $(BUILD)/$(CLOCK_STAGE)/clock_network.log 2>&1 || \
	    { tail -n 30 $(BUILD)/$(CLOCK_STAGE)/clock_network.log; exit 1; }
	@grep -h "^Clock\|^  \|^All" $(BUILD)/$(CLOCK_STAGE)/clock_network.log
