# mctf placed unit regions

read_db $::env(MCTF_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set depth [expr {[info exists ::env(MCTF_UNIT_DEPTH)] ? $::env(MCTF_UNIT_DEPTH) : 2}]
puts "unit regions: $::env(MCTF_ODB), units to depth $depth"

# Name the unit of an instance from its hierarchical name
proc unit_of {name depth} {
  set parts [split [lindex [split $name /] 0] .]
  if {[llength $parts] < 2} {
    return top
  }
  return [join [lrange $parts 0 [expr {min($depth, [llength $parts] - 1) - 1}]] .]
}

# Collect the centre and area of every placed standard cell by unit
set xs [dict create]
set ys [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  if {[string match TAP* $name] || [string match PHY_* $name]} {
    continue
  }
  set unit [unit_of $name $depth]
  set box [$inst getBBox]
  dict lappend xs $unit [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  dict lappend ys $unit [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict incr areas $unit [expr {[$master getWidth] * [$master getHeight]}]
}

# Take a percentile of a sorted list
proc percentile {values fraction} {
  set index [expr {int(round($fraction * ([llength $values] - 1)))}]
  return [lindex $values $index]
}

# Report the middle 80% of each unit's cells in x and y
puts [format "%-28s %8s %10s %17s %17s %8s" unit cells "area um2" "x 10-90% (um)" "y 10-90% (um)" "x mean"]
foreach unit [lsort [dict keys $areas]] {
  set x [lsort -real [dict get $xs $unit]]
  set y [lsort -real [dict get $ys $unit]]
  set mean [expr {[tcl::mathop::+ {*}$x] / [llength $x]}]
  puts [format "%-28s %8d %10.1f %8.1f-%-8.1f %8.1f-%-8.1f %8.1f" $unit [llength $x] \
    [expr {[dict get $areas $unit] / $dbu / $dbu}] \
    [percentile $x 0.1] [percentile $x 0.9] [percentile $y 0.1] [percentile $y 0.9] $mean]
}
