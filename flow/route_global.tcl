# mctf after global routing

# Report the gcell edges over their adjusted capacity
# The router itself stops with an error on overflow, since the flow never
# allows congestion, so reaching this point means every edge fits its tracks.
# Edges over the capacity left after the layer adjustments still fit, but
# they mark where detailed routing will be tight, so they are counted.
set report $::env(REPORTS_DIR)/congestion_final.rpt
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report
set over 0
set tracks 0
if {[file exists $report]} {
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
      incr over
      incr tracks [expr {$usage - $capacity}]
    }
  }
  close $stream
}
puts "route: global route without overflow, $over gcell edges $tracks tracks over the adjusted capacity"

# Report antennas after repair
set antenna_nets [check_antennas]
puts "route: $antenna_nets nets with antenna violations after global route"

# Report timing on the global routes
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
