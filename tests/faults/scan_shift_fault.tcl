# Broken netlist for the scan shift simulation

# Reproduce with: make scan-shift-fault
# The first flop of chain 5 gets its scan enable tied low, so in shift it
# takes its functional input and the chain loses the pattern.
source [file join [file dirname [info script]] .. .. scripts scan_shift_netlist.tcl]
lassign $argv good bad
read_netlist $good

# Follow scan_in[5] through its buffers to the first flop
set net [net_of "scan_in\[5\]"]
set flop ""
for {set depth 0} {$depth < 32 && $flop eq ""} {incr depth} {
  set next ""
  foreach load $loads($net) {
    lassign $load instance pin
    if {$pin eq "SI"} {
      set flop $instance
    } elseif {$pin eq "A" && [info exists pins($instance,Y)]} {
      set next $pins($instance,Y)
    }
  }
  set net $next
}
if {$flop eq ""} {
  puts "scan shift fault: no flop found on scan_in\[5\]"
  exit 1
}

# Tie its scan enable low
set stream [open $good]
set text [read $stream]
close $stream
set head [string first " $flop " $text]
set end [string first ";" $text $head]
regsub {\.SE\([^)]*\)} [string range $text $head $end] {.SE(1'b0)} broken
set text [string replace $text $head $end $broken]
set stream [open $bad w]
puts -nonewline $stream $text
close $stream
puts "scan shift fault: scan enable tied low on $flop"
