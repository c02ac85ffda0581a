# ----------------------------------------------------------------------------
# eqcheck_job.tcl
# Equivalence job of a layout netlist against the RTL
# ----------------------------------------------------------------------------

# Usage: tclsh tools/eqcheck_job.tcl WORK_DIR NETLIST STAGES_DIR QUEUE_DEPTH RTL_FILES...
#
# eqcheck refuses a path through a symbolic link and inputs that lie in
# its working folder, so the job runs in the real folder with its inputs
# one level below.

source flow/settings.tcl
lassign $argv work_dir netlist stages_dir queue_depth
set rtl_files [lrange $argv 4 end]

set work_dir [file normalize $work_dir]
file mkdir $work_dir
set work_dir [exec realpath $work_dir]
set inputs $work_dir/inputs
file delete -force $inputs
file mkdir $inputs

set libraries [list [exec realpath $slow_liberty]]
foreach liberty [sram_liberty_files] {
    lappend libraries [exec realpath $liberty]
}

# Reference from the RTL, without the scan outputs that only layout drives
set reference_words [list gatesyn ref --top $design_top -G QUEUE_DEPTH=$queue_depth \
    --remove-port scan_out -o $inputs/ref.v --findings $inputs/findings.txt]
foreach liberty $libraries {
    lappend reference_words --lib $liberty
}
exec {*}$reference_words {*}$rtl_files 2>@stderr

# Netlist copy with scan_out turned into an inner wire
set channel [open $netlist r]
set text [read $channel]
close $channel
regsub {\moutput\s+(\[7:0\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text
regsub {(module\s+\S+\s*\([^;]*?),\s*scan_out\M([^;]*;)} $text {\1\2} text
regsub {(module\s+\S+\s*\(\s*)scan_out\s*,([^;]*;)} $text {\1\2} text
set channel [open $inputs/net.v w]
puts -nonewline $channel $text
close $channel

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
