# mctf after detailed routing

# Count the router markers
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set markers 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  foreach line [split [read $stream] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $stream
}
puts "route: $markers router markers left"
set stream [open $::env(REPORTS_DIR)/5_route_drc_count.txt w]
puts $stream $markers
close $stream
