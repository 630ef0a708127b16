# mctf clock network and port register queries

# Sort the clock nets into trunks and leaves
# Returns a dict from net to {kind source}. A trunk drives at least one buffer,
# inverter or clock gate, so it lies above the last buffer level. A leaf drives
# only register and macro clock pins. The source is the port or clock gate
# output that the net hangs from, which tells gated branches apart.
proc mctf_clock_nets {} {
  set block [ord::get_db_block]
  set found {}
  set queue {}
  foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    lappend queue [list [$bterm getNet] [$bterm getNet]]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net source
    if {[dict exists $found $net]} continue
    set kind leaf
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set gate_out [$inst findITerm GCLK]
      if {$gate_out ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        set kind trunk
        if {[$gate_out getNet] ne "NULL"} {
          lappend next [list [$gate_out getNet] [$gate_out getNet]]
        }
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        set kind trunk
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [list [$out getNet] $source]
          }
        }
      }
    }
    dict set found $net [list $kind $source]
    lappend queue {*}$next
  }
  return $found
}

# Return the nets of one kind
proc mctf_clock_nets_of {clock_nets kind} {
  set nets {}
  dict for {net entry} $clock_nets {
    if {[lindex $entry 0] eq $kind} {
      lappend nets $net
    }
  }
  return $nets
}

# Return the registers at ports whose names match a pattern
# A port register samples the port, or drives it, through logic without
# registers. The walk stops at registers, macros and after 16 cells.
proc mctf_port_registers {pattern} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set nets [list [$bterm getNet]]
    set seen {}
    for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
          if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} continue
          if {[$inst findITerm CLK] ne "NULL"} {
            if {[$inst findITerm GCLK] eq "NULL"} {
              lappend registers $inst
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {$output ? [$other isInputSignal] : [$other isOutputSignal]} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $registers]
}
