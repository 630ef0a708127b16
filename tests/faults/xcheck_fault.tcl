# Broken netlist for the four-state check

# Reproduce with: make xcheck-fault
# The register behind s_out_valid loses its data input, as a missing reset
# term would leave it, so the output stays unknown after reset.
source [file join [file dirname [info script]] .. .. scripts scan_shift_netlist.tcl]
lassign $argv good bad
read_netlist $good
set net [net_of s_out_valid]
for {set depth 0} {$depth < 8} {incr depth} {
  lassign $drivers($net) instance pin
  if {[info exists pins($instance,D)]} break
  set net $pins($instance,A)
}
set stream [open $good]
set text [read $stream]
close $stream
set head [string first " $instance " $text]
set end [string first ";" $text $head]
set cell [string range $text $head $end]
regsub {\.D\([^)]*\)} $cell {.D(xcheck_fault_open)} broken
set text [string replace $text $head $end $broken]
set stream [open $bad w]
puts -nonewline $stream $text
close $stream
puts "xcheck fault: data input of $instance left open"
