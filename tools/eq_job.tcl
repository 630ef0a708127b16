#!/usr/bin/env tclsh
# Equivalence job for the placed netlist
# Usage: tclsh tools/eq_job.tcl DIR TOP STAGES LIB...
# DIR must be a real folder, not reached through a link, with the inputs in DIR/in.

lassign $argv work top stages
set libs [lrange $argv 3 end]

# Take the scan outputs off a copy of the netlist
# The RTL ties them to 0 and the reference drops them, so they cannot be compared.
puts "eq_job: removing scan_out from the netlist"
set handle [open $work/in/net.v]
set text [read $handle]
close $handle
regsub -line {^\s*output\s+\[31:0\]\s+scan_out\s*;} $text "  wire \[31:0\] scan_out;" text
regsub {,\s*scan_out\s*([,)])} $text {\1} text
regsub {\(\s*scan_out\s*,} $text "(" text
set handle [open $work/in/net_noscan.v w]
puts -nonewline $handle $text
close $handle

# Copy the synthesis stages next to the inputs
file delete -force $work/in/stages
file copy $stages $work/in/stages

# Write the job
puts "eq_job: writing $work/job.yaml"
set handle [open $work/job.yaml w]
puts $handle "input_paths:"
puts $handle "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $handle "  - \['in/net_noscan.v', 'in/ref.v.boxes'\]"
puts $handle "verilog_design1_top: $top"
puts $handle "verilog_design2_top: $top"
puts $handle "liberty_files: \[[join [lmap lib $libs {string cat ' $lib '}] {, }]\]"
puts $handle "mode: replace"
puts $handle "coarse_cells: true"
puts $handle "clock: \[clk, ring_clk\]"
puts $handle "control_rule: off"
puts $handle "constants: {scan_en: 0}"

# Let an x of the RTL take any value
# The RTL leaves values open where a unique case matches no item and where
# out_store and prime_list are read past their end, and synthesis fills them.
# Under golden_x: free no rung of the stage ladder holds, so the proof never
# decides. The reference's findings name these x, which calls for dont_care.
puts $handle "golden_x: dont_care"

# Hold both resets long enough to pass the synchronizers and the reset stage
puts $handle "reset: {rst_n: 0, ring_rst_n: 0}"
puts $handle "reset_cycles: 8"
puts $handle "hints: \['in/stages'\]"
puts $handle "threads: [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]"
puts $handle "budget_wall_s: [expr {[info exists ::env(EQ_BUDGET_S)] ? $::env(EQ_BUDGET_S) : 600}]"
puts $handle "report_json: report.json"
puts $handle "log_file: eqcheck.log"
close $handle
