# mctf manufacturability rules report

# Load the routed layout
# MCTF_ODB names a database. MCTF_DEF with MCTF_LEFS names a DEF instead, which
# is how the broken layouts under tests/faults are read.
if {[info exists ::env(MCTF_DEF)]} {
  foreach lef $::env(MCTF_LEFS) {
    read_lef $lef
  }
  read_def $::env(MCTF_DEF)
  set source $::env(MCTF_DEF)
} else {
  read_db $::env(MCTF_ODB)
  set source $::env(MCTF_ODB)
}
source $::env(MCTF_ROOT)/flow/rules.tcl
source $::env(MCTF_ROOT)/flow/cts_query.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
puts "rules report: $source"

# Return the boxes of a wire on one layer, vias included
proc wire_boxes {wire layer} {
  set boxes {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} continue
      lassign [$shape getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        lappend boxes [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
          [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
      }
    } elseif {[$shape getTechLayer] eq $layer} {
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# Print up to five examples of a violation
proc show {label items} {
  foreach item [lrange $items 0 4] {
    puts "  $label: $item"
  }
  if {[llength $items] > 5} {
    puts "  ... [expr {[llength $items] - 5}] more"
  }
}

# Check the clock trunks stay on M6 and M7
# A trunk may leave M6 only in its via stacks and pin access, so every lower
# segment must lie within one micron of a pin of its own net.
set reach [expr {round(1.0 * $dbu)}]
set m6_level [[$tech findLayer M6] getRoutingLevel]
set trunks [mctf_clock_nets_of [mctf_clock_nets] trunk]
set low_segments {}
set unrouted {}
set trunk_length {M6 0 M7 0}
foreach net $trunks {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach name {M6 M7} {
    foreach box [wire_boxes $wire [$tech findLayer $name]] {
      lassign $box x_low y_low x_high y_high
      dict incr trunk_length $name [expr {max($x_high - $x_low, $y_high - $y_low)}]
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $m6_level} continue
    foreach box [wire_boxes $wire $layer] {
      lassign $box x_low y_low x_high y_high
      set inside 0
      foreach pin $pins {
        lassign $pin px_low py_low px_high py_high
        if {$x_low >= $px_low && $x_high <= $px_high && $y_low >= $py_low && $y_high <= $py_high} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend low_segments [format "%s on %s from (%.3f %.3f) to (%.3f %.3f)" [$net getName] \
          [$layer getName] [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}] \
          [expr {$x_high / double($dbu)}] [expr {$y_high / double($dbu)}]]
      }
    }
  }
}
puts "rules report: [llength $trunks] clock trunk nets, [llength $low_segments] segments below M6 away from pins, [llength $unrouted] unrouted"
puts [format "rules report: trunk wire %.0f um on M6, %.0f um on M7" \
  [expr {[dict get $trunk_length M6] / double($dbu)}] [expr {[dict get $trunk_length M7] / double($dbu)}]]
show "trunk below M6" $low_segments
show "unrouted trunk" $unrouted
incr failures [expr {[llength $low_segments] + [llength $unrouted]}]

# Check that no two padded cells abut
# Each padded cell keeps one free site on each side, so two padded neighbours
# in a row stand at least two sites apart.
set padded_masters [mctf_padding]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
set padded_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $padded_masters} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  incr padded_count
}
set close_pairs {}
dict for {row cells} $rows {
  set previous {}
  foreach cell [lsort -integer -index 0 $cells] {
    if {[llength $previous] > 0} {
      set gap [expr {([lindex $cell 0] - [lindex $previous 1]) / $site_width}]
      if {$gap < 2} {
        lappend close_pairs [format "%s and %s, %d sites apart" [lindex $previous 2] [lindex $cell 2] $gap]
      }
    }
    set previous $cell
  }
}
puts "rules report: $padded_count padded cells, [llength $close_pairs] pairs closer than their padding"
show "padded cells abut" $close_pairs
incr failures [llength $close_pairs]

# Check that nothing lies on the reserved M7 tracks
# The reserved tracks are taken from the track grid, not from the obstructions,
# which the final DEF no longer carries.
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
lassign [$grid getGridPatternX 0] origin count step
set half [expr {[$m7 getWidth] / 2}]
set reserved_step [expr {4 * $step}]
proc on_reserved {x_low x_high} {
  upvar origin origin half half reserved_step reserved_step
  set first [expr {int(ceil(($x_low - $half - $origin) / double($reserved_step)))}]
  set x [expr {$origin + $first * $reserved_step}]
  return [expr {$x - $half < $x_high && $x + $half > $x_low}]
}
set m7_boxes 0
set on_tracks {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach box [wire_boxes $wire $m7] {
      incr m7_boxes
      lassign $box x_low y_low x_high y_high
      if {[on_reserved $x_low $x_high]} {
        lappend on_tracks [format "net %s at x %.3f" [$net getName] [expr {$x_low / double($dbu)}]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      foreach shape [mctf_layer_boxes $box $m7] {
        incr m7_boxes
        lassign $shape x_low x_high
        if {[on_reserved $x_low $x_high]} {
          lappend on_tracks [format "supply %s at x %.3f" [$net getName] [expr {$x_low / double($dbu)}]]
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne $m7} continue
      incr m7_boxes
      if {[on_reserved [$box xMin] [$box xMax]]} {
        lappend on_tracks [format "pin %s at x %.3f" [$bterm getName] [expr {[$box xMin] / double($dbu)}]]
      }
    }
  }
}
puts "rules report: [expr {($count + 3) / 4}] reserved M7 tracks, $m7_boxes M7 shapes, [llength $on_tracks] on a reserved track"
show "on reserved track" $on_tracks
incr failures [llength $on_tracks]

# Give the verdict
if {$failures > 0} {
  puts "rules report: FAIL, $failures violations"
  exit 1
}
puts "rules report: PASS"
