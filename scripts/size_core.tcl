#!/usr/bin/env tclsh
# Core size from the synthesized netlist
# Usage: tclsh scripts/size_core.tcl NETLIST OUT.mk LEF...

lassign $argv netlist out_file
set lef_files [lrange $argv 2 end]

set target_util 0.52
set max_util 0.60
set aspect 3.5
set core_margin 2.16
set site_width 0.054
set row_height 0.27
set tap_distance 25.0

# Read master sizes from the LEFs
puts "size_core: reading [llength $lef_files] LEF files"
foreach lef $lef_files {
  set handle [open $lef]
  set macro ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set macro $name
    } elseif {$macro ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      set size($macro) [list $width $height]
      set macro ""
    }
  }
  close $handle
}

# Add up the instances of the netlist
set handle [open $netlist]
set text [read $handle]
close $handle
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach {match master} [regexp -all -inline -line {^\s*(\w+)\s+\\?\S+\s*\($} $text] {
  if {![info exists size($master)]} continue
  lassign $size($master) width height
  if {[string match fakeram* $master]} {
    set macro_area [expr {$macro_area + $width * $height}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
    incr cells
  }
}
puts [format "size_core: %d cells, %.1f um2; %d macros, %.1f um2" $cells $cell_area $macros $macro_area]
if {$cells == 0 || $macros != 22} {
  puts "size_core: FAIL, expected cells and 22 macros in $netlist"
  exit 1
}

# Size the core, taps included, for the target utilization
set tap_width [lindex $size(TAPCELL_ASAP7_75t_R) 0]
set core_height [expr {sqrt(($cell_area + $macro_area) / $target_util / $aspect)}]
for {set pass 0} {$pass < 3} {incr pass} {
  set core_width [expr {$aspect * $core_height}]
  set rows [expr {floor($core_height / $row_height)}]
  set tap_area [expr {$rows * ($core_width / $tap_distance + 2) * $tap_width * $row_height}]
  set core_height [expr {sqrt(($cell_area + $macro_area + $tap_area) / $target_util / $aspect)}]
}

# Snap to rows and sites
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($aspect * $rows * $row_height / $site_width)}]

# Keep the outline frozen at RTL freeze
# A frozen outline no longer follows the netlist, so a later change of area
# shows as a change of utilization.
if {[info exists ::env(MCTF_FROZEN_CORE)] && [llength $::env(MCTF_FROZEN_CORE)] == 2} {
  lassign $::env(MCTF_FROZEN_CORE) rows sites
  puts "size_core: outline frozen at $rows rows of $sites sites"
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set util [expr {($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]
puts [format "size_core: core %.3f x %.3f um (%d rows, %d sites), taps %.1f um2, utilization %.1f%%" \
  $core_width $core_height $rows $sites $tap_area [expr {100 * $util}]]

# The vector banks stack north and south at the east end with a channel between.
set min_height [expr {2 * 42.0 + 2 * 1.08 + 5.4}]
if {$core_height < $min_height} {
  puts [format "size_core: FAIL, core height %.2f um leaves no channel between the vector banks (%.2f um needed)" \
    $core_height $min_height]
  exit 1
}

# Write the flow settings
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set handle [open $out_file w]
puts $handle "# Written by scripts/size_core.tcl from $netlist"
puts $handle [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $handle [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts $handle [format "export MCTF_CELL_AREA = %.3f" $cell_area]
puts $handle [format "export MCTF_MACRO_AREA = %.3f" $macro_area]
puts $handle [format "export MCTF_TAP_ESTIMATE = %.3f" $tap_area]
puts $handle [format "export MCTF_TARGET_UTIL = %.2f" $target_util]
puts $handle [format "export MCTF_MAX_UTIL = %.2f" $max_util]
close $handle
puts "size_core: wrote $out_file"
