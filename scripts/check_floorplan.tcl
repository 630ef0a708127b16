# mctf floorplan and scan check
# Run in the router on the placed database (make check-place). It reports each
# item as it goes and exits 1 on any miss. To see it fail, give a wrong target:
#   make check-place FLOOR_CHECK_ARGS="MCTF_MAX_UTIL=0.50"

read_db $::env(MCTF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set misses 0

proc result {item ok detail} {
  upvar misses misses
  if {$ok} {
    puts [format "check-place: PASS %-28s %s" $item $detail]
  } else {
    puts [format "check-place: FAIL %-28s %s" $item $detail]
    incr misses
  }
}
proc um {value} {
  upvar dbu dbu
  return [expr {$value / double($dbu)}]
}
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Utilization at the floorplan
# The netlist area comes from the synthesis, the taps from the database. The
# frozen outline was sized for the requirements' 52% from release 1.0's
# netlist, and the start is held to the limit.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set limit [setting MCTF_MAX_UTIL 0.60]
set sizing [setting MCTF_TARGET_UTIL 0.52]
set util [expr {($::env(MCTF_CELL_AREA) + $::env(MCTF_MACRO_AREA) + $tap_area) / $core_area}]
result utilization [expr {$util <= $limit}] \
  [format "%.1f%% of a %.1f um2 core, at most %.0f%% (outline sized for %.0f%%)" [expr {100 * $util}] $core_area \
    [expr {100 * $limit}] [expr {100 * $sizing}]]

set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
puts [format "check-place: INFO %-28s %.1f%% after scan, buffers and repair" "placed utilization" \
  [expr {100 * $placed_area / $core_area}]]

# Keep-outs around the banks
# No row and no cell may come within the halo of a bank.
set halo [expr {round([setting MCTF_HALO 1.08] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set intrusions 0
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
      incr intrusions
    }
  }
}
result "macro keep-outs" [expr {$intrusions == 0 && [llength $macros] == 22}] \
  "[llength $macros] macros, $intrusions rows within [um $halo] um"

# Pin sides
set scale [expr {[um [$core dx]] / 336.0}]
set core_left [um [$core xMin]]
set die [$block getDieArea]
proc pin_side {bterm} {
  upvar die die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set wrong {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side [pin_side $bterm]
  set x [um [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]]
  set in_ports_band [expr {$x >= $core_left + 205 * $scale - 1 && $x <= $core_left + 265 * $scale + 1}]
  switch -glob -- $name {
    n_* { set ok [expr {$side eq "north" && $in_ports_band}] }
    s_* { set ok [expr {$side eq "south" && $in_ports_band}] }
    w_* { set ok [expr {$side eq "west"}] }
    e_* - ring_clk - ring_rst_n { set ok [expr {$side eq "east"}] }
    clk - rst_n { set ok [expr {$side eq "north" && abs($x - ($core_left + 125 * $scale)) < 10}] }
    scan_* { set ok [expr {$side eq "south"}] }
    VDD - VSS { set ok 1 }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend wrong "$name ($side)"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
}
result "pin sides" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "misplaced: [lrange $wrong 0 9]" : "[llength [$block getBTerms]] pins on their edges"}]
set signal_layers [lsort [dict keys [dict remove $layers M9]]]
result "pin layers" [expr {[lsearch -all -inline -not -regexp $signal_layers {^M[45]$}] eq ""}] \
  "signal pins on $signal_layers, supply pins on [expr {[dict exists $layers M9] ? "M9" : "none"}]"

# Bank orientation
# Each row of window banks is mirrored in pairs whose pin edges face one channel.
proc bank_index {inst kind} {
  regexp "${kind}\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> index
  return $index
}
set faults {}
foreach kind {g_wbank g_vbank} {
  set banks {}
  foreach inst $macros {
    if {[string match "*${kind}*" [$inst getName]]} {
      lappend banks [list [bank_index $inst $kind] $inst]
    }
  }
  set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
  if {$kind eq "g_wbank"} {
    set pairs {}
    for {set i 0} {$i < 16} {incr i 2} {
      lappend pairs [lindex $banks $i] [lindex $banks [expr {$i + 1}]]
    }
  } else {
    set pairs [list [lindex $banks 1] [lindex $banks 2] [lindex $banks 4] [lindex $banks 5]]
  }
  foreach {left right} $pairs {
    set left_pins_east [expr {[$left getOrient] in {MY R180}}]
    set right_pins_west [expr {[$right getOrient] in {R0 MX}}]
    set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {!$left_pins_east || !$right_pins_west || $channel < 5.0 || $channel > 12.0} {
      lappend faults "[$left getName] [$left getOrient] / [$right getName] [$right getOrient] channel $channel"
    }
  }
}
result "macro orientation" [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults {; }] : "10 mirrored pairs facing their channels"}]

# Scan chains
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set next [[$term getInst] findITerm CLK]
        if {$next eq "NULL"} {
          set next [[$term getInst] findITerm A]
        }
        break
      }
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}
# Find the next scan input or the scan output behind a net, through buffers
proc chain_step {net out_name} {
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $out_name} {
          return [list "" 1]
        }
      }
      foreach term [$net getITerms] {
        set name [[$term getMTerm] getName]
        set inst [$term getInst]
        if {$name eq "SI"} {
          return [list $inst 0]
        }
        if {$name eq "A" && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return [list "" 0]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
set lengths {}
set chain_faults {}
for {set index 0} {$index < 32} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set domains {}
  set length 0
  set last ""
  set done 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    lassign [chain_step $net "scan_out\[$index\]"] next done
    if {$next eq ""} break
    incr length
    dict set domains [clock_source [$next findITerm CLK]] 1
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {!$done} {
    lappend chain_faults "chain $index does not reach scan_out\[$index\]"
  }
  if {[dict size $domains] != 1} {
    lappend chain_faults "chain $index spans [dict keys $domains]"
  }
  if {$last ne "" && [regexp {sync\.meta\M} [$last getName]]} {
    lappend chain_faults "chain $index ends on the synchronizer first stage [$last getName]"
  }
  dict lappend lengths [lindex [dict keys $domains] 0] $length
  incr chained $length
}
foreach {domain counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$spread > max(4, 0.02 * [tcl::mathfunc::max {*}$counts])} {
    lappend chain_faults "$domain chains range from [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts]"
  }
  puts "check-place: INFO chains in $domain: [llength $counts], lengths [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts]"
}
if {$chained != $scan_flops} {
  lappend chain_faults "$chained of $scan_flops scan flops on chains"
}
result "scan chains" [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] {; }] : "32 chains, $chained flops, one domain each"}]

# Routing layers
# Signals stay on M1 to M7, the supply straps and pins above M7 are M8 and M9,
# and M6 and M7 carry supply vias only.
set handle [open flow/config.mk]
set config [read $handle]
close $handle
regexp -line {^export MIN_ROUTING_LAYER = (\S+)} $config -> min_layer
regexp -line {^export MAX_ROUTING_LAYER = (\S+)} $config -> max_layer
set max_layer [setting MAX_ROUTING_LAYER $max_layer]
result "signal layers" [expr {$min_layer in {M1 M2} && $max_layer eq "M7"}] "the flow routes signals on $min_layer to $max_layer"
set strap_layers {}
set pad_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {max([$box dx], [$box dy]) > 5 * $dbu} {
        dict incr strap_layers [[$box getTechLayer] getName]
      } else {
        dict incr pad_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set straps [lsort [dict keys $strap_layers]]
result "supply layers" [expr {$straps eq {M1 M2 M5 M8 M9}}] \
  "straps and rails on $straps, via landings only on [lsort [dict keys $pad_layers]]"
set reserved 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    incr reserved
  }
}
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [lindex [[$block findTrackGrid $m7] getGridPatternX 0] 1]
result "reserved M7 tracks" [expr {abs($reserved - $m7_tracks / 4.0) <= 1}] "$reserved of $m7_tracks tracks obstructed"
set trunk_rule [odb::dbStringProperty_find $block mctf_clock_trunk_layers]
result "clock trunk layers" [expr {$trunk_rule ne "NULL" && [$trunk_rule getValue] eq "M6-M7"}] \
  [expr {$trunk_rule eq "NULL" ? "no rule recorded" : "rule [$trunk_rule getValue] recorded"}]

if {$misses > 0} {
  puts "check-place: $misses items failed"
  exit 1
}
puts "check-place: all items passed"
