# mctf clock tree, before the build

source $::env(MCTF_ROOT)/flow/padding.tcl
source $::env(MCTF_ROOT)/flow/cts_query.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock
# The tree builder would give the 22 banks a macro tree of their own, clocked
# well ahead of the flops. They are hung on the register tree after the build.
set ::mctf_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 950 "SRAM [$inst getName] has no clock"
  }
  lappend ::mctf_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts: [llength $::mctf_sram_clocks] SRAM clock pins taken off"

# Find the port registers of clk
# The west group sits at the west end and the north and south group over the
# blender, so the trunk tap goes midway between their mean positions.
proc mean_register_x {pattern} {
  upvar dbu dbu
  set registers [mctf_port_registers $pattern]
  if {[llength $registers] == 0} {
    utl::error FLW 951 "no port registers found for $pattern"
  }
  set sum 0.0
  foreach inst $registers {
    set box [$inst getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  return [list [expr {$sum / [llength $registers]}] [llength $registers]]
}
lassign [mean_register_x {w_*}] west_x west_count
lassign [mean_register_x {n_*}] north_x north_count
lassign [mean_register_x {s_*}] south_x south_count
set edge_count [expr {$north_count + $south_count}]
set edge_x [expr {($north_x * $north_count + $south_x * $south_count) / $edge_count}]
set tap_x [expr {($west_x + $edge_x) / 2.0}]
puts [format "cts: %d west port registers at x = %.1f, %d north and south at x = %.1f" \
  $west_count $west_x $edge_count $edge_x]

# Place the trunk tap on the middle band
# The clk pin sits on the north edge. One buffer at the midpoint of the band
# drives the whole tree, so both groups of port registers see equal trunk length.
set core [$block getCoreArea]
set band_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set clock_net [[$block findBTerm clk] getNet]
set tap [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -net [$clock_net getName] \
  -location [list [format %.3f $tap_x] [format %.3f $band_y]] -buffer_name clk_tap -net_name clk_trunk]
set tap_name [get_full_name $tap]
set trunk_net [[[$block findInst $tap_name] findITerm Y] getNet]
puts [format "cts: trunk tap %s at %.1f %.1f drives %s" $tap_name $tap_x $band_y [$trunk_net getName]]
detailed_placement
set_dont_touch $tap_name

# Bound the tree builder
source $::env(MCTF_PNR_TCL)
set ::env(CTS_ARGS) [mctf_tree_args]
puts "cts: tree builder arguments $::env(CTS_ARGS)"
