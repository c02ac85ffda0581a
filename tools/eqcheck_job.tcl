# ----------------------------------------------------------------------------
# eqcheck_job.tcl
# Equivalence job of a layout netlist
# ----------------------------------------------------------------------------

# Usage: tclsh tools/eqcheck_job.tcl WORK_DIR NETLIST STAGES_DIR QUEUE_DEPTH RTL_FILES...
#        tclsh tools/eqcheck_job.tcl -pair WORK_DIR GOLDEN_NETLIST NETLIST
#
# The first form proves a netlist against the RTL. The second proves a
# later stage's netlist against an earlier one, register by register.
#
# eqcheck refuses a path through a symbolic link and inputs that lie in
# its working folder, so the job runs in the real folder with its inputs
# one level below.

source flow/settings.tcl

set pair [expr {[lindex $argv 0] eq "-pair"}]
if {$pair} {
    set argv [lrange $argv 1 end]
}

set work_dir [file normalize [lindex $argv 0]]
file mkdir $work_dir
set work_dir [exec realpath $work_dir]
set inputs $work_dir/inputs
file delete -force $inputs
file mkdir $inputs

set libraries [list [exec realpath $slow_liberty]]
foreach liberty [sram_liberty_files] {
    lappend libraries [exec realpath $liberty]
}

# Netlist copy with scan_out turned into an inner wire
proc copy_without_scan_out {netlist copy} {
    if {![file isfile $netlist]} {
        error "no netlist $netlist"
    }
    set channel [open $netlist r]
    set text [read $channel]
    close $channel
    regsub {\moutput\s+(\[7:0\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text
    regsub {(module\s+\S+\s*\([^;]*?),\s*scan_out\M([^;]*;)} $text {\1\2} text
    regsub {(module\s+\S+\s*\(\s*)scan_out\s*,([^;]*;)} $text {\1\2} text
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
}

# ----------------------------------------------------------------------------
# Netlist against netlist
# ----------------------------------------------------------------------------

# Registers keep their names from stage to stage, so they are paired one to
# one. The tree stage copies clock gates, and a copy shares the enable of
# its original, so copies are allowed; the check then takes the copies to
# power up alike.
if {$pair} {
    lassign [lrange $argv 1 end] golden netlist
    copy_without_scan_out $golden $inputs/golden.v
    copy_without_scan_out $netlist $inputs/net.v

    set job [open $work_dir/job.yaml w]
    puts $job "input_paths:"
    puts $job "  - \['inputs/golden.v'\]"
    puts $job "  - \['inputs/net.v'\]"
    puts $job "verilog_design1_top: '$design_top'"
    puts $job "verilog_design2_top: '$design_top'"
    puts $job "liberty_files: \[[join [lmap liberty $libraries { format '%s' $liberty }] {, }]\]"
    puts $job "registers: paired"
    puts $job "cloned_gates: allow"
    puts $job "clock: \[clk_core, clk_tx, clk_rx0, clk_rx1\]"
    puts $job "control_rule: off"
    puts $job "constants: {scan_en: 0, test_mode: 0}"
    puts $job "report_json: 'report.json'"
    puts $job "log_file: 'eqcheck.log'"
    puts $job "threads: $threads"
    puts $job "budget_wall_s: 2400"
    close $job
    puts "Equivalence job: $work_dir/job.yaml"
    exit 0
}

# ----------------------------------------------------------------------------
# Netlist against the RTL
# ----------------------------------------------------------------------------

lassign [lrange $argv 1 end] netlist stages_dir queue_depth
set rtl_files [lrange $argv 4 end]

# Reference from the RTL, without the scan outputs that only layout drives
set reference_words [list gatesyn ref --top $design_top -G QUEUE_DEPTH=$queue_depth \
    --remove-port scan_out -o $inputs/ref.v --findings $inputs/findings.txt]
foreach liberty $libraries {
    lappend reference_words --lib $liberty
}
exec {*}$reference_words {*}$rtl_files 2>@stderr

copy_without_scan_out $netlist $inputs/net.v
file copy $stages_dir $inputs/stages

# Findings that allow any value where the RTL has an x
set golden_x free
set channel [open $inputs/findings.txt r]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $channel

set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['inputs/ref.v', 'inputs/ref.v.boxes'\]"
puts $job "  - \['inputs/net.v', 'inputs/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$design_top'"
puts $job "verilog_design2_top: '$design_top'"
puts $job "liberty_files: \[[join [lmap liberty $libraries { format '%s' $liberty }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[clk_core, clk_tx, clk_rx0, clk_rx1\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0, test_mode: 0}"
puts $job "hints: \['inputs/stages'\]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "threads: $threads"
puts $job "budget_wall_s: 2400"
close $job
puts "Equivalence job: $work_dir/job.yaml"
