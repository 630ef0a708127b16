# mctf router marker repair

# Read the markers of a router report and the signal nets at them
proc mctf_marker_nets {report} {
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
      foreach source [regexp -all -inline {net:\S+} $line] {
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets $net 1
        }
      }
    }
  }
  close $stream
  return [list $markers [dict keys $nets]]
}

# Route the nets at the markers again
# The last markers sit in a few crowded gcells, where the router's own passes
# stop improving. Their nets are taken up and laid again from their guides
# around the wiring that is now fixed, for at most three rounds.
proc mctf_reroute_markers {report} {
  lassign [mctf_marker_nets $report] markers nets
  puts "reroute: $markers router markers"
  for {set round 1} {$round <= 3 && $markers > 0} {incr round} {
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "reroute: round $round, [llength $nets] nets at $markers markers routed again"
    detailed_route -output_drc $report -verbose 1
    lassign [mctf_marker_nets $report] markers nets
    puts "reroute: round $round left $markers router markers"
  }
  return $markers
}
