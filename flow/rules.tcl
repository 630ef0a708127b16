# mctf manufacturability rules

# Pad scan flops, clock gates and every master with five or more signal pins
# Padding lives only in the placer, so every step that legalizes calls this again.
proc mctf_padding {} {
  set padded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCoreAutoPlaceable]} continue
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      set name [$master getName]
      set scan_flop [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
      set clock_gate [expr {[$master findMTerm GCLK] ne "NULL"}]
      if {$signal_pins >= 5 || $scan_flop || $clock_gate} {
        lappend padded $name
      }
    }
  }
  set_placement_padding -masters $padded -left 1 -right 1
  puts "rules: one site of padding on [llength $padded] masters"
  return $padded
}

# Cover every fourth M7 track with a routing obstruction
# These tracks are left for the chip's own nets, so nothing of the block may
# use them. The M5 straps were lined up between them by the grid script.
proc mctf_reserve_m7 {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] origin count step
  set half [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]
  set reserved 0
  for {set track 0} {$track < $count} {incr track 4} {
    set x [expr {$origin + $track * $step}]
    if {$x - $half < [$die xMin] || $x + $half > [$die xMax]} continue
    odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
    incr reserved
  }
  puts "rules: $reserved M7 tracks reserved, one in four"

  # Check the grid's M7 via landings against the reserved tracks
  set clashes 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        foreach shape [mctf_layer_boxes $box $layer] {
          lassign $shape x_low x_high
          set first [expr {int(ceil(($x_low - $half - $origin) / double(4 * $step)))}]
          set x [expr {$origin + 4 * $step * $first}]
          if {$x - $half < $x_high + [$layer getSpacing] && $x + $half > $x_low - [$layer getSpacing]} {
            incr clashes
          }
        }
      }
    }
  }
  if {$clashes > 0} {
    utl::error FLW 930 "$clashes supply shapes on M7 touch a reserved track"
  }
  puts "rules: no supply shape on a reserved M7 track"
}

# Return the x extents of a special wire box, or of a via's shapes, on one layer
proc mctf_layer_boxes {box layer} {
  set found {}
  if {[$box isVia]} {
    lassign [$box getViaXY] via_x via_y
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    foreach via_box [$via getBoxes] {
      if {[$via_box getTechLayer] ne $layer} continue
      lappend found [list [expr {$via_x + [$via_box xMin]}] [expr {$via_x + [$via_box xMax]}]]
    }
  } elseif {[$box getTechLayer] eq $layer} {
    lappend found [list [$box xMin] [$box xMax]]
  }
  return $found
}

# Clock trunks route on M6 and M7
# Before the tree the rule is only recorded on the block. Once the tree is
# built, the nets that drive clock buffers or gates take the layer range.
proc mctf_clock_trunks {} {
  set block [ord::get_db_block]
  set rule "M6-M7"
  set property [odb::dbStringProperty_find $block mctf_clock_trunk_layers]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block mctf_clock_trunk_layers $rule
  }
  set trunks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set master [[$term getInst] getMaster]
      set name [$master getName]
      if {[$master findMTerm GCLK] ne "NULL" || [string match {BUF*} $name] || [string match {INV*} $name]} {
        lappend trunks $net
        break
      }
    }
  }
  if {[llength $trunks] == 0} {
    puts "rules: no clock tree yet, trunk layers $rule recorded"
    return
  }
  set_routing_layers -clock $rule
  foreach net $trunks {
    puts "rules: clock trunk [$net getName] on $rule"
  }
}
