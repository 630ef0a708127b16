# mctf clock tree, after the build

source $::env(MCTF_ROOT)/flow/cts_query.tcl
source $::env(MCTF_PNR_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_nets [mctf_clock_nets]

# Hang each SRAM clock pin beside the nearest leaf of its own clock
# Each bank gets its own strong buffer, driven from the parent net of the
# nearest leaf buffer and placed halfway to the bank's clock pin. It then sees
# about the leaves' insertion delay without loading a leaf. Only leaves that
# hang from the same port or gate as before qualify, so a bank never moves
# behind a clock gate.
set sram_clock_cell BUFx12f_ASAP7_75t_R

# Only the SRAMs name their clock pin clk; the kit's cells use CLK.
set sram_clock_pins {}
foreach pin [get_pins */clk] {
  set name [get_full_name [get_cells -of_objects $pin]]
  dict set sram_clock_pins [string map {[ \\[ ] \\]} $name] $pin
}
foreach entry $::mctf_sram_clocks {
  lassign $entry inst_name source_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  dict for {net net_entry} $clock_nets {
    lassign $net_entry kind source
    if {$kind ne "leaf" || [$source getName] ne $source_name} continue
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set box [[$term getInst] getBBox]
      set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [$term getInst]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 952 "no leaf of $source_name for SRAM $inst_name"
  }
  set parent [[$best findITerm A] getNet]
  $pin connect $parent
  set leaf_box [$best getBBox]
  set x [expr {([$leaf_box xMin] + $pin_x) / 2.0 / $dbu}]
  set y [expr {([$leaf_box yMin] + $pin_y) / 2.0 / $dbu}]
  set location [list [format %.3f $x] [format %.3f $y]]
  insert_buffer -buffer_cell $sram_clock_cell -load_pins [dict get $sram_clock_pins $inst_name] \
    -location $location -buffer_name sram_clock -net_name sram_clock
  puts [format "cts: %s beside leaf %s, driven from %s" $inst_name [$best getName] [$parent getName]]
}
detailed_placement

# Keep trunks on M6 and M7, leaves on M2 to M5
set clock_nets [mctf_clock_nets]
set trunks [mctf_clock_nets_of $clock_nets trunk]
set leaves [mctf_clock_nets_of $clock_nets leaf]
mctf_route_layers $trunks M6-M7
mctf_route_layers $leaves M2-M5
puts "cts: [llength $trunks] trunk nets on M6-M7, [llength $leaves] leaf nets on M2-M5"

# Time the port budgets against the built tree
set ::clock_tree_built 1
source $::env(MCTF_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1

# Pad hold at the SRAM inputs with the kit's hold cells
# The generic repair may not use these cells, because their weak drive would
# slow ordinary paths. At the bank inputs they are the cheapest delay.
set hold_cell HB4xp67_ASAP7_75t_R
set hold_margin $::env(HOLD_SLACK_MARGIN)
set banks [get_cells -of_objects [get_pins */clk]]
set hold_cells 0
for {set round 1} {$round <= 3} {incr round} {
  set short {}
  foreach pin [get_pins -of_objects $banks -filter "direction == input"] {
    if {[get_name $pin] eq "clk"} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $hold_margin} {
      lappend short $pin
    }
  }
  puts "cts: round $round, [llength $short] SRAM inputs under $hold_margin ps of hold slack"
  if {[llength $short] == 0} break
  foreach pin $short {
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name sram_hold -net_name sram_hold
    incr hold_cells
  }
  estimate_parasitics -placement
}
puts "cts: $hold_cells hold cells at SRAM inputs"
detailed_placement

# Repair setup and hold on the propagated tree
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the state after repair
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCoreAutoPlaceable]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cts: %d of %d cells are SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
