# Layout picture shapes

# Load the final layout
foreach lef $::env(MCTF_LEFS) {
  read_lef $lef
}
read_def $::env(MCTF_DEF)
source $::env(MCTF_ROOT)/flow/cts_query.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out [open $::env(MCTF_SHAPES) w]
puts "picture: $::env(MCTF_DEF) read"

# Write the outline and the M7 track grid
# The final DEF carries no routing obstructions, so the reserved tracks are
# taken from the grid, every fourth track from the first, as the rules set them.
set die [$block getDieArea]
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
puts $out "reserved $origin [expr {4 * $step}] [expr {($count + 3) / 4}] [$m7 getWidth]"

# Write macros and standard cells
# Filler, tap and decap cells are left out, so the gaps show the cell density.
set macros 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master isBlock]} {
    puts $out "macro [$inst getName] [$master getName] $corners"
    incr macros
  } elseif {[$master getType] eq "CORE" && ![$master isFiller]} {
    puts $out "cell $corners"
    incr cells
  }
}
puts "picture: $macros macros, $cells standard cells"

# Return the boxes of a wire on M6 and M7, vias left out
proc wire_boxes {wire} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {[$layer getName] ni {M6 M7}} continue
      lappend boxes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# Write the clock trunks and the other wires on M7
set trunks [mctf_clock_nets_of [mctf_clock_nets] trunk]
set trunk_boxes 0
set is_trunk {}
foreach net $trunks {
  dict set is_trunk $net 1
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach box [wire_boxes $wire] {
    puts $out "trunk $box"
    incr trunk_boxes
  }
}
set m7_boxes 0
foreach net [$block getNets] {
  if {[dict exists $is_trunk $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach box [wire_boxes $wire] {
      if {[lindex $box 0] ne "M7"} continue
      puts $out "wire $box"
      incr m7_boxes
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      puts $out "wire M7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr m7_boxes
    }
  }
}
close $out
puts "picture: [llength $trunks] trunk nets in $trunk_boxes boxes, $m7_boxes other M7 boxes"
