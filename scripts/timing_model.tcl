# mctf interface slack, flat or from the timing model

# Load one corner
# MCTF_SIDE flat times the routed netlist with the corner's libraries and SPEF.
# MCTF_SIDE model times a top that holds only one instance of the Liberty view.
set side $::env(MCTF_SIDE)
set corner $::env(MCTF_CORNER)
set out $::env(MCTF_OUT)
define_corners $corner
if {$side eq "flat"} {
  foreach lib $::env(MCTF_LIBS) {
    read_liberty -corner $corner $lib
  }
  foreach lef $::env(MCTF_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(MCTF_NETLIST)
  link_design mctf
  read_spef -corner $corner $::env(MCTF_SPEF)
  puts "timing model: flat $corner, $::env(MCTF_NETLIST) with $::env(MCTF_SPEF)"
} elseif {$side eq "model"} {
  read_liberty -corner $corner $::env(MCTF_MODEL)
  read_lef $::env(MCTF_TECH_LEF)
  read_lef $::env(MCTF_BLOCK_LEF)

  # Write a top of the block's own ports around one instance
  # The port list comes from the hand-off netlist's module header.
  set netlist [open $::env(MCTF_NETLIST)]
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif {[llength $declarations] > 0 && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $netlist
  if {[llength $declarations] == 0} {
    puts "timing model: FAIL, no port declarations in $::env(MCTF_NETLIST)"
    exit 1
  }
  set top [file rootname $out]_top.v
  set stream [open $top w]
  puts $stream "module mctf_model_top ([join [lmap item $declarations {lindex $item 2}] {, }]);"
  foreach item $declarations {
    lassign $item direction range name
    puts $stream "  $direction $range $name;"
  }
  puts $stream "  mctf u_block ([join [lmap item $declarations {format {.%s(%s)} [lindex $item 2] [lindex $item 2]}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $top
  link_design mctf_model_top
  puts "timing model: model $corner, $::env(MCTF_MODEL) in a top of [llength $declarations] port declarations"
} else {
  puts "timing model: FAIL, unknown side $side"
  exit 1
}

# Read the constraints
# Both sides read the same copy of one mode's constraints without the port
# driver, from which that mode's views are written. ::clock_tree_built stays
# unset, so the port budgets count from the clock edge at the block's clk pin
# on both sides, and the clocks are propagated afterwards. The derates stay on
# at the top, because the model's clock-to-output arcs are written underated
# and only its setup and hold checks already hold the block's derates.
# MCTF_TREE_BUILT=1 times the flat block as sign-off does instead, with the
# port budgets counted from the mean register arrival, for the margins that
# the integration notes give.
set tree_built [expr {[info exists ::env(MCTF_TREE_BUILT)] && $::env(MCTF_TREE_BUILT)}]
if {$tree_built} {
  set ::clock_tree_built 1
}
source $::env(MCTF_SDC)
set_propagated_clock [all_clocks]
puts "timing model: $side $corner in $mode mode, from $::env(MCTF_SDC)"

# Take the worst slack of each interface
# Ports are grouped by edge and direction. An interface without any
# constrained path is reported as missing, never as met. The scan ports join
# in shift only, because func times them with multicycle paths to the scan
# outputs that the views leave out.
set groups {n s w e}
if {$mode eq "shift"} {
  lappend groups scan
}
set results {}
foreach prefix $groups {
  foreach direction {input output} {
    set ports [get_ports ${prefix}_* -filter "direction == $direction"]
    foreach {check delay} {setup max hold min} {
      if {[llength $ports] == 0} {
        lappend results [list $prefix $direction $check none 0]
        continue
      }
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
      } else {
        set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
      }
      set worst ""
      set through ""
      foreach end $ends {
        set slack [get_property $end slack]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set through "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
        }
      }
      if {$worst eq ""} {
        lappend results [list $prefix $direction $check none [llength $ports]]
        puts [format "timing model: %-5s %-6s %-6s %-5s no constrained path" $side ${prefix}_* $direction $check]
      } else {
        lappend results [list $prefix $direction $check $worst [llength $ports] $through]
        puts [format "timing model: %-5s %-6s %-6s %-5s %8.1f ps  %s" $side ${prefix}_* $direction $check $worst $through]
        if {$worst < 0 && !$tree_built} {
          puts "timing model: note, negative because the budget counts from the clk pin edge, an insertion delay ahead of the registers, so it is not a violation"
        }
      }
    }
  }
}

# Write the results
set stream [open $out w]
puts $stream "# $side $mode $corner"
foreach result $results {
  puts $stream [join $result \t]
}
close $stream
puts "timing model: $side $mode $corner written to $out"
