# mctf utilization

# The requirements' 52% sized the frozen outline from release 1.0's netlist.
# Release 2.0 keeps that outline and holds the start to 60% at most.
set requirement 52.0
set limit 60.0

# Return the area of a database's instances in um2, by kind
# Fillers and decaps are left out, as the utilization figure leaves them out.
proc areas {odb} {
  read_db $odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {cells 0.0 taps 0.0 macros 0.0 count 0 core 0.0}
  if {[$block getCoreArea] ne "NULL" && [[$block getCoreArea] dx] > 0} {
    set core [$block getCoreArea]
    dict set found core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set kind [expr {[$master isBlock] ? "macros" : [string match TAPCELL* $name] ? "taps" : "cells"}]
    dict set found $kind [expr {[dict get $found $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr found count
  }
  ord::clear
  return $found
}

# Check the starting utilization
# The core is sized from the synthesized netlist, so its cells are taken
# before scan and repair, with the taps and macros of the floorplan.
set failures 0
set synth [areas $::env(MCTF_SYNTH_ODB)]
set floorplan [areas $::env(MCTF_FLOORPLAN_ODB)]
set core [dict get $floorplan core]
set start [expr {100.0 * ([dict get $synth cells] + [dict get $floorplan taps] + [dict get $floorplan macros]) / $core}]
puts [format "util: synthesized cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" \
  [dict get $synth cells] [dict get $floorplan taps] [dict get $floorplan macros] $core]
puts [format "util: starting utilization %.2f%%, at most %.1f%% (the requirements' %.1f%% sized the frozen outline)" \
  $start $limit $requirement]
if {$start > $limit} {
  puts "util: FAIL, starting utilization above the limit"
  incr failures
}

# Report the floorplan and the final layout
set used [expr {[dict get $floorplan cells] + [dict get $floorplan taps] + [dict get $floorplan macros]}]
puts [format "util: floorplan after the scan swap %.2f%%" [expr {100.0 * $used / $core}]]
if {[info exists ::env(MCTF_ODB)]} {
  set final [areas $::env(MCTF_ODB)]
  set used [expr {[dict get $final cells] + [dict get $final taps] + [dict get $final macros]}]
  puts [format "util: final layout %d instances, %.2f%%" [dict get $final count] [expr {100.0 * $used / $core}]]
}

# Give the verdict
if {$failures > 0} {
  puts "util: FAIL"
  exit 1
}
puts "util: PASS"
