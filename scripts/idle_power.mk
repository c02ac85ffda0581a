# ----------------------------------------------------------------------------
# idle_power.mk
# Idle against full-load power check
# ----------------------------------------------------------------------------

POWER_BUILD      := build/idle_power
POWER_STAGE      ?= detail_place
POWER_ODB        ?= $(BUILD)/$(POWER_STAGE)/$(POWER_STAGE).odb
POWER_SPEF       ?=
WORKLOAD_FROM_NS ?= 44000
WORKLOAD_TO_NS   ?= 88000
BENCH_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CELL_MODELS      ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS      ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog

IDLE_POWER_BAD_CASE := tests/cases/idle_power_bad

.PHONY: idle-power idle-power-bad-case

# $(call bench_dump,FOLDER,TEST): runs one test of the bench on FOLDER/netlist.v
# and dumps it. The flops get a clock-to-output of 1 ns, because at zero
# delay a flop behind a clock gate can take the new value of a flop on the
# gate's own clock.
define bench_dump
	@for macro in $(MACROS); do \
	    sed 's/parameter VERBOSE = 1 /parameter VERBOSE = 0 /' $(SRAM_MODELS)/$$macro.v > $(1)/$$macro.v; \
	done
	@printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY=#1 $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	    $(foreach macro,$(MACROS),$(1)/$(macro).v) $(1)/netlist.v $(BENCH_FILES) "--top-module tb_sugarberry_tsn" > $(1)/files.f
	@$(BENCH_SIMULATION) -f $(1)/files.f +test=$(2) $(SIMULATION_DUMP) $(1)/$(2).vcd > $(1)/$(2).log 2>&1 || \
	    { echo "Idle power FAIL: the simulator stopped on the $(2) run, log $(1)/$(2).log"; exit 1; }
	@grep -q "^BENCH PASS" $(1)/$(2).log && ! grep -q "^BENCH FAIL" $(1)/$(2).log || \
	    { echo "Idle power FAIL: the $(2) run fails on the netlist, log $(1)/$(2).log"; exit 1; }
endef

# $(call idle_power,FOLDER,ODB): measures both runs on the layout in ODB and
# leaves the verdict's exit status in FOLDER/exit_status
define idle_power
	@mkdir -p $(1)
	@rm -f $(1)/exit_status $(1)/*.vcd
	@POWER_ODB=$(2) POWER_NETLIST=$(1)/netlist.v $(ROUTER) scripts/idle_power_netlist.tcl > $(1)/netlist.log 2>&1 || \
	    { tail -n 20 $(1)/netlist.log; exit 1; }
	$(call bench_dump,$(1),workload)
	$(call bench_dump,$(1),idle)
	@python3 scripts/idle_power_window.py --from $(WORKLOAD_FROM_NS) --to $(WORKLOAD_TO_NS) \
	    $(1)/workload.vcd $(1)/workload.window.vcd
	@python3 scripts/idle_power_window.py --from idle_start_ns --to idle_end_ns --log $(1)/idle.log \
	    $(1)/idle.vcd $(1)/idle.window.vcd
	@POWER_ODB=$(2) POWER_SPEF="$(POWER_SPEF)" WORKLOAD_VCD=$(1)/workload.window.vcd IDLE_VCD=$(1)/idle.window.vcd \
	    REPORT_DIR=$(1)/reports FLOW_SETTINGS="$(FLOW_SETTINGS)" $(ROUTER) scripts/idle_power.tcl \
	    > $(1)/idle_power.log 2>&1; echo $$? > $(1)/exit_status
	@grep "^Idle power" $(1)/idle_power.log
endef

idle-power: $(POWER_ODB)
	$(call idle_power,$(POWER_BUILD)/$(POWER_STAGE),$(POWER_ODB))
	@test "$$(cat $(POWER_BUILD)/$(POWER_STAGE)/exit_status)" = 0

# The same layout with every regional clock gate held open must fail
idle-power-bad-case: $(POWER_ODB)
	@mkdir -p $(POWER_BUILD)/bad_case
	@POWER_ODB=$(POWER_ODB) BAD_ODB=$(POWER_BUILD)/bad_case/open_gates.odb FLOW_SETTINGS="$(FLOW_SETTINGS)" \
	    $(ROUTER) $(IDLE_POWER_BAD_CASE)/open_gates.tcl > $(POWER_BUILD)/bad_case/open_gates.log 2>&1 || \
	    { tail -n 20 $(POWER_BUILD)/bad_case/open_gates.log; exit 1; }
	@grep "^Held open" $(POWER_BUILD)/bad_case/open_gates.log
	$(call idle_power,$(POWER_BUILD)/bad_case,$(POWER_BUILD)/bad_case/open_gates.odb)
	@if test "$$(cat $(POWER_BUILD)/bad_case/exit_status)" = 0; then \
	    echo "The idle power check passed with the regional gates held open"; exit 1; \
	fi
	@grep -q "^Idle power FAIL: idle .* of workload" $(POWER_BUILD)/bad_case/idle_power.log || \
	    { echo "Missed: the idle share over its limit"; exit 1; }
