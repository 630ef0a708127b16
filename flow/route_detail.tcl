# mctf after detailed routing

# Read the markers of a router report and the signal nets at them
proc marker_nets {report} {
  set block [ord::get_db_block]
  set markers 0
  set nets {}
  if {![file exists $report]} {
    return [list 0 {}]
  }
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr markers
    }
    if {[string match "srcs:*" $line]} {
      foreach source [lrange $line 1 end] {
        if {![string match "net:*" $source]} continue
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets $net 1
        }
      }
    }
  }
  close $stream
  return [list $markers [dict keys $nets]]
}

# Count the router markers
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
lassign [marker_nets $drc_report] markers nets
puts "route: $markers router markers after detailed routing"

# Route the nets at the markers again
# The last markers sit in a few crowded gcells, where the router's own passes
# stop improving. Their nets are taken up and laid again from their guides
# around the wiring that is now fixed, for at most three rounds.
for {set round 1} {$round <= 3 && $markers > 0} {incr round} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route: round $round, [llength $nets] nets at $markers markers routed again"
  detailed_route -output_drc $drc_report -verbose 1
  lassign [marker_nets $drc_report] markers nets
  puts "route: round $round left $markers router markers"
}
puts "route: $markers router markers left"
set stream [open $::env(REPORTS_DIR)/5_route_drc_count.txt w]
puts $stream $markers
close $stream
