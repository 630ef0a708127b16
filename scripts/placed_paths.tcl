# mctf placed timing by unit

# Load the slow corner and the placed layout
foreach lib $::env(MCTF_LIBS) {
  read_liberty $lib
}
read_db $::env(MCTF_ODB)
source $::env(MCTF_SDC)
source $::env(MCTF_SET_RC)
estimate_parasitics -placement
set depth [expr {[info exists ::env(MCTF_UNIT_DEPTH)] ? $::env(MCTF_UNIT_DEPTH) : 2}]
set count [expr {[info exists ::env(MCTF_PATHS)] ? $::env(MCTF_PATHS) : 5000}]
puts "placed paths: $::env(MCTF_ODB), worst $count endpoints, units to depth $depth"

# Report the totals
report_wns
report_tns

# Name the unit of a pin from its hierarchical instance name
proc unit_of {pin depth} {
  if {$pin eq "NULL"} {
    return port
  }
  set name [get_full_name $pin]
  if {![string match *.* $name]} {
    return [expr {[string match */* $name] ? "top" : "port"}]
  }
  set parts [split [lindex [split $name /] 0] .]
  return [join [lrange $parts 0 [expr {min($depth, [llength $parts] - 1) - 1}]] .]
}

# Group the failing endpoints by start and end unit
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  if {$slack >= 0} break
  set start [unit_of [get_property $path startpoint] $depth]
  set end [unit_of [get_property $path endpoint] $depth]
  set key "$start -> $end"
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
}

# Print the groups, worst first
set rows [lsort -real -index 2 [lmap {key value} $groups {list $key [lindex $value 0] [lindex $value 1] [lindex $value 2] [lindex $value 3]}]]
puts [format "%-48s %8s %10s  %s" "start -> end" endpoints "worst (ps)" "worst path"]
foreach row $rows {
  lassign $row key endpoints worst from to
  puts [format "%-48s %8d %10.1f  %s -> %s" $key $endpoints $worst $from $to]
}
