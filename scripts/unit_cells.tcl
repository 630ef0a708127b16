#!/usr/bin/env tclsh
# Cell count and area by unit
# Usage: tclsh scripts/unit_cells.tcl NETLIST REPORT [LEF...]
# A cell belongs to the unit named by the first level of its instance name,
# and to the part named by its first two levels.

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
# Macros count as cells, as in the earlier tables, but not in the cell area.
set total 0
set total_area 0.0
set count [dict create]
set part_count [dict create]
set area [dict create]
set part_area [dict create]
foreach {match master name} [regexp -all -inline -line {^\s*(\w+)\s+\\?(\S+)\s*\($} $text] {
  if {$master in {module input output wire assign}} continue
  set unit top
  set part top
  set levels [split $name .]
  if {[llength $levels] > 1} {
    regsub {\[\d+\]$} [lindex $levels 0] {} unit
    set part $unit
    if {[llength $levels] > 2} {
      regsub {\[\d+\]$} [lindex $levels 1] {} second
      set part $unit.$second
    }
  }
  set cell_area 0.0
  if {[info exists size($master)] && ![string match fakeram* $master]} {
    set cell_area $size($master)
  }
  dict incr count $unit
  dict incr part_count $part
  if {![dict exists $area $unit]} {
    dict set area $unit 0.0
  }
  if {![dict exists $part_area $part]} {
    dict set part_area $part 0.0
  }
  dict set area $unit [expr {[dict get $area $unit] + $cell_area}]
  dict set part_area $part [expr {[dict get $part_area $part] + $cell_area}]
  incr total
  set total_area [expr {$total_area + $cell_area}]
}

# Write the tables, largest unit first
set handle [open $report_file w]
puts $handle [format "%-32s %8s %10s" unit cells um2]
foreach {unit cells} [lsort -stride 2 -index 1 -integer -decreasing $count] {
  puts $handle [format "%-32s %8d %10.1f" $unit $cells [dict get $area $unit]]
}
puts $handle [format "%-32s %8d %10.1f" total $total $total_area]
puts $handle ""
puts $handle [format "%-32s %8s %10s" part cells um2]
foreach {part cells} [lsort -stride 2 -index 1 -integer -decreasing $part_count] {
  if {$cells < 100} continue
  puts $handle [format "%-32s %8d %10.1f" $part $cells [dict get $part_area $part]]
}
close $handle
puts "unit_cells: $total cells in [dict size $count] units, [format %.1f $total_area] um2, written to $report_file"
