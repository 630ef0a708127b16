# mctf after detailed routing

source $::env(MCTF_ROOT)/flow/reroute.tcl

# Repair and count the router markers
set markers [mctf_reroute_markers $::env(REPORTS_DIR)/5_route_drc.rpt]
puts "route: $markers router markers left"
set stream [open $::env(REPORTS_DIR)/5_route_drc_count.txt w]
puts $stream $markers
close $stream
