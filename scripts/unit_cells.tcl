#!/usr/bin/env tclsh
# Cell count and area by unit
# Usage: tclsh scripts/unit_cells.tcl NETLIST REPORT [LEF...]
# A cell belongs to the unit named by the first level of its instance name.
# The area column needs the cell LEFs and counts standard cells only.

lassign $argv netlist report_file
set lef_files [lrange $argv 2 end]

# Read master sizes from the LEFs
foreach lef $lef_files {
  set handle [open $lef]
  set macro ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set macro $name
    } elseif {$macro ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      set size($macro) [expr {$width * $height}]
      set macro ""
    }
  }
  close $handle
}

set handle [open $netlist]
set text [read $handle]
close $handle

# Count the instances of the top module
set total 0
set total_area 0.0
foreach {match master name} [regexp -all -inline -line {^\s*(\w+)\s+\\?(\S+)\s*\($} $text] {
  if {$master in {module input output wire assign}} continue
  set unit top
  if {[regexp {^([^.]+)\.} $name -> first]} {
    regsub {\[\d+\]$} $first {} unit
  }
  dict incr count $unit
  incr total
  if {[info exists size($master)] && ![string match fakeram* $master]} {
    set unit_area($unit) [expr {[info exists unit_area($unit)] ? $unit_area($unit) + $size($master) : $size($master)}]
    set total_area [expr {$total_area + $size($master)}]
  }
}

# Write the table, largest unit first
set handle [open $report_file w]
puts $handle [format "%-24s %8s %10s" unit cells um2]
foreach {unit cells} [lsort -stride 2 -index 1 -integer -decreasing $count] {
  puts $handle [format "%-24s %8d %10.1f" $unit $cells [expr {[info exists unit_area($unit)] ? $unit_area($unit) : 0.0}]]
}
puts $handle [format "%-24s %8d %10.1f" total $total $total_area]
close $handle
puts "unit_cells: $total cells in [dict size $count] units, written to $report_file"
