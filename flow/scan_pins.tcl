# Scan port placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Collect the x ranges of the south banks, with room for a route around them
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] / double($dbu) <= $core_bottom + 1.0} {
    lappend blocked [list [expr {[$box xMin] / double($dbu) - 2.0}] [expr {[$box xMax] / double($dbu) + 2.0}]]
  }
}

# Move x out of any blocked range, to the nearer side
proc clear_of_banks {x} {
  upvar blocked blocked
  foreach range $blocked {
    lassign $range low high
    if {$x > $low && $x < $high} {
      return [expr {($x - $low < $high - $x) ? $low : $high}]
    }
  }
  return $x
}

# Put each pin on an M5 track
# The router reaches an off-track pin only the wrong way and flags it.
set scan_layer M5
set scan_grid [$block findTrackGrid [[$block getTech] findLayer $scan_layer]]
set scan_tracks [lsort -integer [$scan_grid getGridX]]
set track_origin [lindex $scan_tracks 0]
set track_step [expr {[lindex $scan_tracks 1] - $track_origin}]
proc on_track {x} {
  upvar dbu dbu track_origin track_origin track_step track_step
  set steps [expr {round(($x * $dbu - $track_origin) / double($track_step))}]
  return [format %.4f [expr {($track_origin + $steps * $track_step) / double($dbu)}]]
}

# Spread the chains along the south edge
# A pin's location is its centre, so each pin stands 0.1 um up from the die
# edge to keep its whole shape inside the die.
# Chain i enters and leaves in its own 1/32 of the strip, or beside the bank
# that covers that place, so that stitching by location keeps it local.
set scan_pitch [expr {$die_width / 32.0}]
set used {}
for {set i 0} {$i < 32} {incr i} {
  foreach {port fraction} [list "scan_in\[$i\]" 0.3 "scan_out\[$i\]" 0.7] {
    set x [on_track [clear_of_banks [expr {($i + $fraction) * $scan_pitch}]]]
    while {[lsearch -exact $used $x] >= 0} {
      set x [on_track [expr {$x + 0.2}]]
    }
    lappend used $x
    place_pin -pin_name $port -layer $scan_layer -location [list $x 0.1] -pin_size {0.024 0.2}
  }
}
puts "scan_pins: 64 scan ports placed on M5, clear of [llength $blocked] south banks"
