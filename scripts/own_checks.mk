# ----------------------------------------------------------------------------
# own_checks.mk
# Scan shift, gate copy, four-state and gated share checks
# ----------------------------------------------------------------------------

OWN_BUILD   := build/own_checks
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog

.PHONY: scan-shift scan-shift-bad-case four-state four-state-bad-case gated-share gated-share-bad-case

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_NETLIST  ?= $(BUILD)/scan_stitch/scan_stitch.v
SCAN_REPORT   ?= $(BUILD)/scan_stitch/scan_stitch.log
SCAN_BAD_CASE := tests/cases/scan_bad

scan-shift: $(BUILD)/scan_stitch/scan_stitch.odb
	@python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	    --out $(OWN_BUILD)/scan_shift -- $(GATE_SIMULATION)

# A chain that passes whole must fail once it skips one flop
scan-shift-bad-case: $(BUILD)/scan_stitch/scan_stitch.odb
	@mkdir -p $(OWN_BUILD)/scan_bad
	@python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	    --out $(OWN_BUILD)/scan_bad/whole -- $(GATE_SIMULATION) > $(OWN_BUILD)/scan_bad/whole.log 2>&1 || true
	@chain=$$(sed -n 's/^Scan shift PASS chain \([0-9]*\):.*/\1/p' $(OWN_BUILD)/scan_bad/whole.log | head -n 1); \
	if [ -z "$$chain" ]; then echo "No chain passes whole, so a broken one shows nothing"; exit 1; fi; \
	python3 $(SCAN_BAD_CASE)/break_chain.py $(SCAN_NETLIST) $(OWN_BUILD)/scan_bad/broken.v $$chain || exit 1; \
	if python3 scripts/scan_shift_sim.py --netlist $(OWN_BUILD)/scan_bad/broken.v --report $(SCAN_REPORT) \
	    --out $(OWN_BUILD)/scan_bad/broken -- $(GATE_SIMULATION) > $(OWN_BUILD)/scan_bad/check.log 2>&1; then \
	    echo "The scan shift check passed a broken chain"; exit 1; \
	fi; \
	grep "^Scan shift FAIL chain $$chain:" $(OWN_BUILD)/scan_bad/check.log || { echo "Missed: chain $$chain"; exit 1; }

# ----------------------------------------------------------------------------
# Scan shift with the regional and port gates closed
# ----------------------------------------------------------------------------

# The four regional gates of clk_core and the four port gates (tx0, tx1,
# rx0, rx1), however many cells the layout made of each
REGIONS             := 4
PORT_GATES          := 4
GATE_BAD_CASE       := tests/cases/scan_gate_bad
SCAN_GATES_CLOSED   = python3 scripts/scan_shift_sim.py --gates-closed --regions $(REGIONS) --ports $(PORT_GATES) \
                      --settings flow/settings.tcl $(FLOW_SETTINGS) --report $(SCAN_REPORT)

.PHONY: scan-shift-gates-closed scan-shift-gates-closed-bad-case scan-shift-gates-closed-port-bad-case \
        scan-shift-gates-closed-split-bad-case

# Every gate cell but the always-on twins has its enable tied to 0, so that
# its flops shift only through the test enable
scan-shift-gates-closed: $(BUILD)/scan_stitch/scan_stitch.odb
	@$(SCAN_GATES_CLOSED) --netlist $(SCAN_NETLIST) --out $(OWN_BUILD)/scan_gates_closed -- $(GATE_SIMULATION)

# $(call gate_bad_case,KIND,FOLDER): with one gate cell of that kind also
# low on its test enable, exactly the chains through its flops must fail
define gate_bad_case
	@mkdir -p $(2)
	@python3 $(GATE_BAD_CASE)/tie_test_enable.py --kind $(1) --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	    --settings flow/settings.tcl $(FLOW_SETTINGS) --out $(2)/broken.v | tee $(2)/broken.txt
	@if $(SCAN_GATES_CLOSED) --netlist $(2)/broken.v --out $(2)/run \
	    -- $(GATE_SIMULATION) > $(2)/check.log 2>&1; then \
	    echo "The scan shift check passed a $(1) gate cell with its test enable low"; exit 1; \
	fi
	@grep "^Scan shift: .* gate cells with their enable tied to 0" $(2)/check.log || \
	    { echo "The run stopped before the simulation, log $(2)/check.log"; exit 1; }
	@chains=$$(sed -n 's/^Chain \([0-9]*\) on .*/\1/p' $(SCAN_REPORT)); \
	behind=" $$(sed -n 's/^Chains behind it: //p' $(2)/broken.txt) "; \
	if [ -z "$$chains" ] || [ -z "$${behind// /}" ]; then echo "No chains to judge"; exit 1; fi; \
	for chain in $$chains; do \
	    verdict=PASS; \
	    if [[ "$$behind" == *" $$chain "* ]]; then verdict=FAIL; fi; \
	    grep "^Scan shift $$verdict chain $$chain:" $(2)/check.log || \
	        { echo "Missed: chain $$chain should be $$verdict"; exit 1; }; \
	done
endef

scan-shift-gates-closed-bad-case: $(BUILD)/scan_stitch/scan_stitch.odb
	$(call gate_bad_case,regional,$(OWN_BUILD)/scan_gate_bad)

scan-shift-gates-closed-port-bad-case: $(BUILD)/scan_stitch/scan_stitch.odb
	$(call gate_bad_case,port,$(OWN_BUILD)/scan_port_gate_bad)

# A split copy of an inferred gate, or an inferred gate on a netlist that
# the tree stage has not split
scan-shift-gates-closed-split-bad-case: $(BUILD)/scan_stitch/scan_stitch.odb
	$(call gate_bad_case,split,$(OWN_BUILD)/scan_split_gate_bad)

# ----------------------------------------------------------------------------
# Gate copies
# ----------------------------------------------------------------------------

MIN_GATE_COPIES       ?= 0
GATE_COPIES_BAD_CASE  := tests/cases/gate_copies_bad

.PHONY: gate-copies gate-copies-bad-case

# Every copy of a gate cell, regional, port and split, on its original's
# enable and test enable, and every test enable from test_mode
gate-copies: $(BUILD)/scan_stitch/scan_stitch.odb
	@mkdir -p $(OWN_BUILD)/gate_copies
	@python3 scripts/gate_copies.py --netlist $(SCAN_NETLIST) --min-copies $(MIN_GATE_COPIES) \
	    | tee $(OWN_BUILD)/gate_copies/check.log

# A copy with its test enable moved to scan_en must fail, by name. The
# shift simulation cannot see it, because both pins are high in shift.
gate-copies-bad-case: $(BUILD)/scan_stitch/scan_stitch.odb
	@mkdir -p $(OWN_BUILD)/gate_copies_bad
	@python3 $(GATE_COPIES_BAD_CASE)/reconnect_test_enable.py --netlist $(SCAN_NETLIST) \
	    --out $(OWN_BUILD)/gate_copies_bad/broken.v | tee $(OWN_BUILD)/gate_copies_bad/broken.txt
	@if python3 scripts/gate_copies.py --netlist $(OWN_BUILD)/gate_copies_bad/broken.v \
	    > $(OWN_BUILD)/gate_copies_bad/check.log 2>&1; then \
	    echo "The gate copy check passed a copy with its test enable moved"; exit 1; \
	fi
	@copy=$$(sed -n 's/^Copy: //p' $(OWN_BUILD)/gate_copies_bad/broken.txt); \
	if [ -z "$$copy" ]; then echo "No copy to judge"; exit 1; fi; \
	grep -F "Gate copies FAIL $$copy: test enable from scan_en, its original" $(OWN_BUILD)/gate_copies_bad/check.log || \
	    { echo "Missed: $$copy"; exit 1; }

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

FOUR_STATE_BAD_CASE := tests/cases/four_state_bad
FOUR_STATE_CHECKS   := 18

# $(call four_state,FOLDER,SOURCES,DELAY): runs the testbench on the sources
# and leaves the simulator's exit status in FOLDER/exit_status
define four_state
	@mkdir -p $(1)
	@for macro in $(MACROS); do \
	    sed 's/parameter VERBOSE = 1 /parameter VERBOSE = 0 /' $(SRAM_MODELS)/$$macro.v > $(1)/$$macro.v; \
	done
	@printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY=$(3) $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	    $(foreach macro,$(MACROS),$(1)/$(macro).v) $(2) tests/four_state/tb_four_state.sv \
	    "--top-module tb_four_state" > $(1)/files.f
	@$(if $(3),$(GATE_SIMULATION),$(SIMULATION)) -f $(1)/files.f > $(1)/four_state.log 2>&1; echo $$? > $(1)/exit_status
endef

# $(call four_state_verdict,FOLDER): fails unless every check passed
define four_state_verdict
	@sed -n 's/^Four-state/$(notdir $(1)): &/p' $(1)/four_state.log
	@test "$$(cat $(1)/exit_status)" = 0 && ! grep -q "^Four-state FAIL" $(1)/four_state.log && \
	    test "$$(grep -c '^Four-state PASS' $(1)/four_state.log)" = $(FOUR_STATE_CHECKS) || \
	    { echo "Four-state check failed on $(notdir $(1)), log $(1)/four_state.log"; exit 1; }
endef

# The RTL, then the synthesized netlist with a 1 ns clock-to-output on the flops
four-state: $(BUILD)/synth/synth.v
	$(call four_state,$(OWN_BUILD)/four_state/rtl,$(RTL_FILES),)
	$(call four_state_verdict,$(OWN_BUILD)/four_state/rtl)
	$(call four_state,$(OWN_BUILD)/four_state/netlist,$(BUILD)/synth/synth.v,#1)
	$(call four_state_verdict,$(OWN_BUILD)/four_state/netlist)

# RTL with one control register left without reset must fail
four-state-bad-case:
	@mkdir -p $(OWN_BUILD)/four_state_bad
	$(call four_state,$(OWN_BUILD)/four_state_bad,$$(python3 $(FOUR_STATE_BAD_CASE)/make_bad_rtl.py $(OWN_BUILD)/four_state_bad/rtl $(RTL_FILES)),)
	@if test "$$(cat $(OWN_BUILD)/four_state_bad/exit_status)" = 0; then \
	    echo "The four-state check passed RTL with a register left without reset"; exit 1; \
	fi
	@grep "^Four-state FAIL" $(OWN_BUILD)/four_state_bad/four_state.log
	@for signal in $$(cat $(FOUR_STATE_BAD_CASE)/expected_failures); do \
	    grep -q "^Four-state FAIL $$signal:" $(OWN_BUILD)/four_state_bad/four_state.log || { echo "Missed: $$signal"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Gated share
# ----------------------------------------------------------------------------

GATED_DEF           ?= $(BUILD)/detail_place/detail_place.def
GATED_SHARE_BAD_CASE := tests/cases/gated_share_bad

gated-share: $(BUILD)/detail_place/detail_place.odb
	@mkdir -p $(OWN_BUILD)
	@GATED_DEF=$(GATED_DEF) FLOW_SETTINGS="$(FLOW_SETTINGS)" $(ROUTER) scripts/gated_share.tcl \
	    > $(OWN_BUILD)/gated_share.log 2>&1; status=$$?; \
	    grep "^Gated share\|^Always-on\|^Region" $(OWN_BUILD)/gated_share.log; exit $$status

# Always-on gates named as the regional ones must fail
gated-share-bad-case: $(BUILD)/detail_place/detail_place.odb
	@mkdir -p $(OWN_BUILD)/gated_share_bad
	@if GATED_DEF=$(GATED_DEF) FLOW_SETTINGS="$(GATED_SHARE_BAD_CASE)/settings.tcl" $(ROUTER) scripts/gated_share.tcl \
	    > $(OWN_BUILD)/gated_share_bad/check.log 2>&1; then \
	    echo "The gated share check passed with the gates' roles swapped"; exit 1; \
	fi
	@grep "^Gated share FAIL" $(OWN_BUILD)/gated_share_bad/check.log

# ----------------------------------------------------------------------------
# Outline and utilisation
# ----------------------------------------------------------------------------

UTILISATION_DEF      ?= $(BUILD)/final/final.def
UTILISATION_BAD_CASE := tests/cases/utilisation_bad

.PHONY: utilisation utilisation-bad-case

utilisation: $(UTILISATION_DEF)
	@mkdir -p $(OWN_BUILD)/utilisation
	@UTILISATION_DEF=$(UTILISATION_DEF) $(ROUTER) scripts/utilisation.tcl > $(OWN_BUILD)/utilisation/check.log 2>&1; \
	status=$$?; grep "^Utilisation" $(OWN_BUILD)/utilisation/check.log; exit $$status

# A smaller frozen outline and a lower limit must both fail on the same layout
utilisation-bad-case: $(UTILISATION_DEF)
	@mkdir -p $(OWN_BUILD)/utilisation_bad
	@if UTILISATION_DEF=$(UTILISATION_DEF) FLOW_SETTINGS=$(UTILISATION_BAD_CASE)/settings.tcl \
	    $(ROUTER) scripts/utilisation.tcl > $(OWN_BUILD)/utilisation_bad/check.log 2>&1; then \
	    echo "The utilisation check passed a layout off its outline and over its limit"; exit 1; \
	fi
	@for rule in core_x1 die_y1 "of the core is used"; do \
	    grep -q "^Utilisation FAIL.*$$rule" $(OWN_BUILD)/utilisation_bad/check.log || { echo "Missed: $$rule"; exit 1; }; \
	done
	@grep "^Utilisation FAIL" $(OWN_BUILD)/utilisation_bad/check.log

# ----------------------------------------------------------------------------
# Late sampling at the clock crossings
# ----------------------------------------------------------------------------

CROSSING_BUILD     := $(OWN_BUILD)/crossing
CROSSING_NETLIST   ?= $(BUILD)/synth/synth.v
CROSSING_SEED      ?= 1
# The crossing constraints let a crossing path take up to 12 ns, so one bit
# of a word can reach its flop several ns after its neighbour. The window
# stays under the shortest period less the flops' 1 ns clock-to-output, so
# that no change of a flop's own clock falls in it.
CROSSING_WINDOW_PS ?= 8000
CROSSING_TESTS     := tests/crossing
CROSSING_BENCH     = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# clk_core is set 1.2 ps a cycle off 3/4 of clk_tx, so that the edges of
# the two clocks pass each other slowly and meet at every phase in a run.
CROSSING_PLUSARGS  = +period_ns=12.0012 +late_seed=$(CROSSING_SEED) +late_window_ps=$(CROSSING_WINDOW_PS)

.PHONY: crossing-sim

# $(call crossing_run,FOLDER,SOURCES,TEST): runs one test of the bench,
# prints its verdict and leaves it in FOLDER/verdict
define crossing_run
	@mkdir -p $(1)
	@rm -f $(1)/verdict
	@for macro in $(MACROS); do \
	    sed 's/parameter VERBOSE = 1 /parameter VERBOSE = 0 /' $(SRAM_MODELS)/$$macro.v > $(1)/$$macro.v; \
	done
	@printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY=#1 $(CELL_MODELS)/primitives.v \
	    $(foreach macro,$(MACROS),$(1)/$(macro).v) $(CROSSING_TESTS)/late_sampling.sv $(2) $(CROSSING_BENCH) \
	    "--top-module tb_sugarberry_tsn" > $(1)/files.f
	@start=$$(date +%s); \
	$(BENCH_SIMULATION) -f $(1)/files.f +test=$(3) $(CROSSING_PLUSARGS) +watchdog_ns=8000000 > $(1)/$(3).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if test $$status = 0 && grep -q "^BENCH PASS" $(1)/$(3).log && ! grep -q "^BENCH FAIL" $(1)/$(3).log; then \
	    echo PASS > $(1)/verdict; \
	    echo "Crossing sim PASS $(3) on $(notdir $(1)): $$(grep '^[0-9]* checks' $(1)/$(3).log), $$seconds s"; \
	else \
	    echo FAIL > $(1)/verdict; \
	    echo "Crossing sim FAIL $(3) on $(notdir $(1)): $$(grep -c '^BENCH FAIL' $(1)/$(3).log) failures, $$seconds s, log $(1)/$(3).log"; \
	    grep -m 12 "^BENCH FAIL\|error" $(1)/$(3).log | sed 's/^/    /'; \
	fi
endef

# The freed pointer on the RTL, with a synchroniser whose first stage takes
# a bit that changed within the window before its edge one edge late at
# random, then the peer resets on the synthesized netlist, with flops that
# do the same with any input
crossing-sim: $(CROSSING_NETLIST)
	$(call crossing_run,$(CROSSING_BUILD)/rtl,$(CELL_MODELS)/sky130_fd_sc_hd.v \
	    $(filter-out rtl/tsn_sync.sv,$(RTL_FILES)) $(CROSSING_TESTS)/late_sync.sv,freed_pointer)
	@mkdir -p $(CROSSING_BUILD)/netlist
	@python3 $(CROSSING_TESTS)/strip_flops.py $(CELL_MODELS)/sky130_fd_sc_hd.v $(CROSSING_BUILD)/netlist/cells.v
	$(call crossing_run,$(CROSSING_BUILD)/netlist,$(CROSSING_BUILD)/netlist/cells.v $(CROSSING_TESTS)/late_flops.sv \
	    $(CROSSING_NETLIST),peer_reset)
	@test "$$(cat $(CROSSING_BUILD)/rtl/verdict $(CROSSING_BUILD)/netlist/verdict)" = "$$(printf 'PASS\nPASS')"

# ----------------------------------------------------------------------------
# Bench runs at other queue depths
# ----------------------------------------------------------------------------

DEPTH_BUILD  := $(OWN_BUILD)/depth
BENCH_DEPTHS ?= 48 64 80
DEPTH_TEST   ?= queue
DEPTH_RTL     = $(filter-out rtl/sugarberry_tsn.sv,$(RTL_FILES))

.PHONY: bench-depths

# The bench may not set the parameter, so each depth takes a copy of the
# top level with its default changed. A copy that still reads 48 where
# another depth was asked for fails the target.
bench-depths:
	@status=0; \
	for depth in $(BENCH_DEPTHS); do \
	    folder=$(DEPTH_BUILD)/$$depth; \
	    mkdir -p $$folder; \
	    sed 's/^  parameter int QUEUE_DEPTH = 48$$/  parameter int QUEUE_DEPTH = '$$depth'/' rtl/sugarberry_tsn.sv > $$folder/sugarberry_tsn.sv; \
	    if ! grep -q "^  parameter int QUEUE_DEPTH = $$depth$$" $$folder/sugarberry_tsn.sv; then \
	        echo "Bench depth FAIL $$depth: no QUEUE_DEPTH default to change"; status=1; continue; \
	    fi; \
	    for macro in $(MACROS); do \
	        sed 's/parameter VERBOSE = 1 /parameter VERBOSE = 0 /' $(SRAM_MODELS)/$$macro.v > $$folder/$$macro.v; \
	    done; \
	    printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY=#1 $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	        $(foreach macro,$(MACROS),$$folder/$(macro).v) $(DEPTH_RTL) $$folder/sugarberry_tsn.sv $(CROSSING_BENCH) \
	        "--top-module tb_sugarberry_tsn" > $$folder/files.f; \
	    start=$$(date +%s); \
	    $(BENCH_SIMULATION) -f $$folder/files.f +test=$(DEPTH_TEST) +period_ns=12 > $$folder/$(DEPTH_TEST).log 2>&1; \
	    result=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if test $$result = 0 && grep -q "^BENCH PASS" $$folder/$(DEPTH_TEST).log && ! grep -q "^BENCH FAIL" $$folder/$(DEPTH_TEST).log; then \
	        echo "Bench depth PASS $$depth, run $(DEPTH_TEST): $$(grep '^[0-9]* checks' $$folder/$(DEPTH_TEST).log), $$seconds s"; \
	    else \
	        echo "Bench depth FAIL $$depth, run $(DEPTH_TEST): $$(grep -c '^BENCH FAIL' $$folder/$(DEPTH_TEST).log) failures, $$seconds s, log $$folder/$(DEPTH_TEST).log"; \
	        grep -m 8 "^BENCH FAIL\|rror" $$folder/$(DEPTH_TEST).log | sed 's/^/    /'; \
	        status=1; \
	    fi; \
	done; \
	exit $$status
