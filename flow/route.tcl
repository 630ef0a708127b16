# mctf routing settings

source $::env(MCTF_ROOT)/flow/padding.tcl
source $::env(MCTF_ROOT)/flow/cts_query.tcl
source $::env(MCTF_PNR_TCL)
set block [ord::get_db_block]

# Check the reserved M7 tracks
# The grid step leaves an obstruction on every fourth M7 track. Rebuild them
# only if a database arrives without any.
set m7 [[ord::get_db_tech] findLayer M7]
set reserved 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    incr reserved
  }
}
if {$reserved == 0} {
  mctf_reserve_m7
} else {
  puts "route: $reserved reserved M7 tracks in place"
}

# Keep trunks on M6 and M7, leaves on M2 to M5
# Repairs since the tree may have added clock buffers, so the nets are found again.
set clock_nets [mctf_clock_nets]
set trunks [mctf_clock_nets_of $clock_nets trunk]
set leaves [mctf_clock_nets_of $clock_nets leaf]
mctf_route_layers $trunks M6-M7
mctf_route_layers $leaves M2-M5
puts "route: [llength $trunks] trunk nets on M6-M7, [llength $leaves] leaf nets on M2-M5"

# Give global routing more of M6
# M6 carries no power straps, only via landings, so less of it is held back
# for detailed routing than on the other layers. The band's bank buses and the
# clock spine both cross it.
set_global_routing_layer_adjustment M6 0.10

# Hold back more of M6 over the SRAMs
# Over a macro M6 is the only horizontal layer, and every M5 strap meets the
# M8 straps there in a via stack whose landing blocks about 25 M6 tracks. The
# tightest gcells of the global route lie over the banks, and detailed routing
# left shorts on M6 beside those stacks, so global routing sends more of the
# horizontal wiring through the band instead.
set dbu [$block getDbUnitsPerMicron]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu) - 1.08}] \
    [expr {[$box yMin] / double($dbu) - 1.08}] [expr {[$box xMax] / double($dbu) + 1.08}] \
    [expr {[$box yMax] / double($dbu) + 1.08}]] -layer M6 -adjustment 0.35
  incr macros
}
puts "route: M6 held back by 35% over $macros macros"
