# ----------------------------------------------------------------------------
# tools.mk
# Tool commands of the Sugarberry-TSN flow
# ----------------------------------------------------------------------------

THREADS     := 4

# Synthesis
SYNTHESIS   := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Placement, routing and layout checks
ROUTER      := laypnr -threads $(THREADS) -no_splash -exit

# Equivalence, run in the job's own folder
EQUIVALENCE := eqcheck --config job.yaml
EQUIV_JOB   := tclsh tools/eqcheck_job.tcl

# Equivalence of a later stage's netlist against an earlier one
EQUIV_PAIR_JOB := $(EQUIV_JOB) -pair

# Simulation
SIMULATOR   := poppy sim
SIMULATION  := $(SIMULATOR) --threads $(THREADS)

# Gate-level simulation, with the cells' timing checks off
GATE_SIMULATION := $(SIMULATION) -nospecify

# Gate-level runs of the bench, whose files set no timescale, and the
# option that dumps every signal of a run
BENCH_SIMULATION := $(GATE_SIMULATION) --timescale 1ns/1ps
SIMULATION_DUMP  := -vcd

# Messages of a constraint that names nothing, in synthesis and layout logs
UNMATCHED   := not found\|SDC-002

# Pictures and sign-off run on the open tools
VIEWER      := openroad -threads $(THREADS) -no_splash -exit
