#!/usr/bin/env tclsh
# Cell count by unit
# Usage: tclsh scripts/unit_cells.tcl NETLIST REPORT
# A cell belongs to the unit named by the first level of its instance name.

lassign $argv netlist report_file
set handle [open $netlist]
set text [read $handle]
close $handle

# Count the instances of the top module
set total 0
foreach {match master name} [regexp -all -inline -line {^\s*(\w+)\s+\\?(\S+)\s*\($} $text] {
  if {$master in {module input output wire assign}} continue
  set unit top
  if {[regexp {^([^.]+)\.} $name -> first]} {
    regsub {\[\d+\]$} $first {} unit
  }
  dict incr count $unit
  incr total
}

# Write the table, largest unit first
set handle [open $report_file w]
puts $handle [format "%-24s %8s" unit cells]
foreach {unit cells} [lsort -stride 2 -index 1 -integer -decreasing $count] {
  puts $handle [format "%-24s %8d" $unit $cells]
}
puts $handle [format "%-24s %8d" total $total]
close $handle
puts "unit_cells: $total cells in [dict size $count] units, written to $report_file"
