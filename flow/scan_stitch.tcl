# mctf scan stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 32
set scan_enable [[$block findBTerm scan_en] getNet]

# Trace a clock pin back through gates and buffers to its port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

# Collect the scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set domain [clock_source [$inst findITerm CLK]]
  if {$domain eq ""} {
    utl::error FLW 920 "no clock port found for [$inst getName]"
  }
  dict lappend flops $domain $inst
}

# Find the first synchronizer stages and the flop that each one feeds
# Every synchronizer is an mctf_sync instance (u_*sync) whose first flop is
# named meta. It is stitched right before its second stage, so that no chain
# ends on it and its output reaches nothing outside the synchronizer.
set first_stage_pattern {sync\.meta\M}
proc flop_domain {inst} {
  upvar domain_of domain_of
  if {[info exists domain_of($inst)]} {
    return $domain_of($inst)
  }
  return ""
}
dict for {domain insts} $flops {
  foreach inst $insts {
    set domain_of($inst) $domain
  }
}
set second_of {}
set first_stages 0
dict for {domain insts} $flops {
  foreach inst $insts {
    if {![regexp $first_stage_pattern [$inst getName]]} continue
    incr first_stages

    # Follow the output through buffers and inverters to the next flop
    set out [[$inst findITerm QN] getNet]
    set second ""
    for {set depth 0} {$depth < 4 && $out ne "NULL" && $second eq ""} {incr depth} {
      set next_net "NULL"
      foreach term [$out getITerms] {
        if {[$term isOutputSignal]} continue
        set reader [$term getInst]
        if {[flop_domain $reader] eq $domain && [$term getMTerm] eq [[$reader getMaster] findMTerm D]} {
          set second $reader
          break
        }
        set reader_out [$reader findITerm Y]
        if {$reader_out ne "NULL"} {
          set next_net [$reader_out getNet]
        }
      }
      set out $next_net
    }
    if {$second eq ""} {
      utl::error FLW 921 "no second stage found after [$inst getName]"
    }
    dict set second_of $inst $second
  }
}
puts "scan stitch: $first_stages synchronizer first stages"

# Give ring_clk the last chain and clk the other 31
# The constraints put scan_in[31] and scan_out[31] on ring_clk.
set domains [lsort [dict keys $flops]]
if {$domains ne {clk ring_clk}} {
  utl::error FLW 923 "scan flops found in clock domains $domains, expected clk and ring_clk"
}
set share [dict create clk [expr {$chain_count - 1}] ring_clk 1]

# Order a group of flops up the left half of its strip and down the right half
proc strip_order {insts} {
  set placed [lmap inst $insts {
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  set by_x [lsort -integer -index 1 $placed]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] {lindex $entry 0}]
}

# Cut each domain into strips of equal flop count and assign the scan ports
set chains {}
set next_chain 0
foreach domain {clk ring_clk} {
  set count [dict get $share $domain]
  set seconds [dict values $second_of]
  set members {}
  foreach inst [dict get $flops $domain] {
    if {$inst ni $seconds} {
      lappend members $inst
    }
  }
  set by_x [lsort -integer -index 1 [lmap inst $members {
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2}]
  }]]
  set size [llength $by_x]
  for {set part 0} {$part < $count} {incr part} {
    set from [expr {$part * $size / $count}]
    set to [expr {($part + 1) * $size / $count - 1}]
    set group [lmap entry [lrange $by_x $from $to] {lindex $entry 0}]
    set order {}
    foreach inst [strip_order $group] {
      lappend order $inst
      if {[dict exists $second_of $inst]} {
        lappend order [dict get $second_of $inst]
      }
    }
    lappend chains [list $next_chain $domain $order]
    incr next_chain
  }
}

# Stitch scan_in[i] through the chain to scan_out[i]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set report_file $::env(MCTF_BUILD)/scan_chains.txt
set report [open $report_file w]
foreach chain $chains {
  lassign $chain index domain order
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $in_net
  }
  set previous $in_net
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $previous
    }
  }

  # Drive scan_out[i] from the last flop through a port buffer
  # The last flop also feeds logic, so the port gets a buffer of its own. It
  # starts at the pin, and detailed placement moves it to a legal site.
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  [$buffer findITerm Y] connect $port_net
  $out_port connect $port_net
  set pin_box [[lindex [$out_port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  set_dont_touch [$buffer getName]
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads [lsearch -all -inline -not [lmap term [$old_net getITerms] {$term isInputSignal}] 0]
    if {[llength $loads] == 0} {
      foreach term [$old_net getITerms] {
        set tie [$term getInst]
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    } else {
      # Rename a tie net that still feeds logic
      # Synthesis may share the port's tie-off with other constant inputs, and a
      # net left with the port's name merges with the port in a netlist written
      # from the DEF, where the tie cell and the last flop then fight.
      $old_net rename "scan_out_tie_$index"
    }
  }

  set last [lindex $order end]
  if {[dict exists $second_of $last]} {
    utl::error FLW 922 "chain $index ends on a synchronizer first stage"
  }
  puts [format "scan stitch: chain %2d %-8s %5d flops, %s to %s" $index $domain [llength $order] \
    [[lindex $order 0] getName] [$last getName]]
  puts $report "chain $index domain $domain length [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report
puts "scan stitch: chain order written to $report_file"

# Connect the supplies of the port buffers
global_connect
