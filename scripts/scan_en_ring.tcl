# mctf scan_en to the ring_clk registers

# Load the corner and the layout
foreach lib $::env(MCTF_LIBS) {
  read_liberty $lib
}
read_db $::env(MCTF_ODB)
read_spef $::env(MCTF_SPEF)
set ::clock_tree_built 1
source $::env(MCTF_SDC)
set corner $::env(MCTF_CORNER)
set min_slack [expr {[info exists ::env(MCTF_MIN_SLACK_PS)] ? $::env(MCTF_MIN_SLACK_PS) : 0.0}]
puts "scan en ring: $::env(MCTF_ODB) at $corner, scan_en on ring_clk"

# Check that the constraints found the branch
# The shift constraints collect the scan enables of the ring_clk registers and
# clock gates into ring_scan_enables.
set count [llength $ring_scan_enables]
if {$count == 0} {
  puts "scan en ring: FAIL, no ring_clk scan enable found"
  exit 1
}

# Take the worst setup and hold of every pin
set status 0
foreach {delay check} {max setup min hold} {
  set worst {}
  set worst_pin {}
  set timed 0
  foreach pin $ring_scan_enables {
    set path [find_timing_paths -through [get_ports scan_en] -to $pin -path_delay $delay]
    if {$path eq ""} {
      continue
    }
    incr timed
    set slack [expr {[get_property $path slack]}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  if {$timed != $count} {
    puts "scan en ring: FAIL, $check timed at $timed of $count scan enables"
    set status 1
    continue
  }
  set verdict [expr {$worst >= $min_slack ? "met" : "FAIL"}]
  puts [format "scan en ring: %s %s slack %.1f ps over %d scan enables, worst at %s, %s" \
    $corner $check $worst $count $worst_pin $verdict]
  if {$verdict eq "FAIL"} {
    set status 1
  }
}

# Report the worst setup path
report_checks -through [get_ports scan_en] -to $ring_scan_enables -path_delay max -format full

if {$status} {
  puts "scan en ring: FAIL"
  exit 1
}
puts "scan en ring: PASS"
