# mctf functional change on the routed database

# Load both corners and the routed layout
define_corners slow fast
foreach lib $::env(MCTF_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(MCTF_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(MCTF_ODB)
source $::env(MCTF_SET_RC)
set block [ord::get_db_block]

# Time against the extracted wires of the start
set ::env(MCTF_SCAN_FREE) 1
set ::clock_tree_built 1
source $::env(MCTF_SDC)
read_spef -corner slow $::env(MCTF_SPEF)
read_spef -corner fast $::env(MCTF_SPEF)
puts "eco change: start"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Record every instance and every net as they stand
# Filler and decap cells are left out, because the rows are filled again after
# the change.
set before_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set before_insts [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
proc net_pins {net} {
  return [lsort [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# Open the routes for edits
source $::env(MCTF_ROOT)/flow/route.tcl
remove_fillers
global_route -start_incremental

# Apply the change
puts "eco change: applying $::env(MCTF_ECO_EDITS)"
source $::env(MCTF_ECO_EDITS)

# Legalize the new cells alone
# Every start cell is locked, so the legalizer moves only what the change
# added. Padding is set by the routing settings above.
proc eco_legalize {before_insts} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
eco_legalize $before_insts

# Find the endpoints that the change touched
# These are the data, scan and clock-gate enable inputs of registers that a new
# cell reaches within three levels of logic, and the inputs of the new flops.
proc eco_endpoints {before_insts} {
  set endpoints {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before_insts [$inst getName]]} continue
    set front [list $inst]
    for {set level 0} {$level < 4 && [llength $front] > 0} {incr level} {
      set next {}
      foreach cell $front {
        set master [$cell getMaster]
        if {[$master findMTerm SI] ne "NULL"} {
          foreach pin {D SI} {
            lappend endpoints "[$cell getName]/$pin"
          }
          if {$level > 0} continue
        }
        foreach term [$cell getITerms] {
          if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
          foreach load [[$term getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set load_inst [$load getInst]
            if {[[$load_inst getMaster] findMTerm SI] ne "NULL"} {
              lappend endpoints "[$load_inst getName]/[[$load getMTerm] getName]"
            } else {
              lappend next $load_inst
            }
          }
        }
      }
      set front $next
    }
  }
  return [lsort -unique $endpoints]
}

# Report the worst setup and hold slack of the touched endpoints
proc eco_endpoint_slack {endpoints} {
  set worst_setup INF
  set worst_hold INF
  foreach name $endpoints {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup ne "INF" && ($worst_setup eq "INF" || $setup < $worst_setup)} {
      set worst_setup $setup
    }
    if {$hold ne "INF" && ($worst_hold eq "INF" || $hold < $worst_hold)} {
      set worst_hold $hold
    }
  }
  return [list $worst_setup $worst_hold]
}

# Repair hold on the touched endpoints
# A short new path gets the kit's hold cells ahead of its endpoint until it
# clears the margin. Other endpoints keep what the release had.
set endpoints [eco_endpoints $before_insts]
puts "eco change: [llength $endpoints] touched endpoints"
estimate_parasitics -placement
set hold_margin $::env(MCTF_HOLD_MARGIN)
set setup_margin $::env(MCTF_SETUP_MARGIN)
set hold_cell HB1xp67_ASAP7_75t_R
set hold_cells 0
for {set round 1} {$round <= 4} {incr round} {
  set short {}
  foreach name $endpoints {
    set pin [get_pins $name]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold ne "INF" && $hold < $hold_margin && ($setup eq "INF" || $setup > $setup_margin + 20)} {
      lappend short $pin
    }
  }
  puts "eco change: round $round, [llength $short] touched endpoints under $hold_margin ps of hold slack"
  if {[llength $short] == 0} break
  foreach pin $short {
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold
    incr hold_cells
  }
  eco_legalize $before_insts
  estimate_parasitics -placement
}
lassign [eco_endpoint_slack $endpoints] setup hold
puts "eco change: $hold_cells hold cells; touched endpoints at [format %.1f $setup] ps setup, [format %.1f $hold] ps hold, estimated"

# Find the nets that the change touched
# A net is touched if it is new, if its pins changed, or if one of its cells
# is new. Their old wires are destroyed so that detailed routing lays them again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {[dict exists $before_insts $name]} {
    lassign [dict get $before_insts $name] master location
    if {$master ne [$inst getMaster] || $location ne [$inst getLocation]} {
      utl::error FLW 949 "eco change: start cell $name was moved or resized"
    }
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
      dict set touched [$term getNet] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $net 1
  }
}
set rewired 0
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before_insts [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr added
  }
}
set removed 0
dict for {name entry} $before_insts {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco change: $added cells added, $removed removed, [dict size $touched] nets touched, $rewired of them unrouted again"
set report [open $::env(MCTF_ECO_REPORTS)/eco_change.txt w]
puts $report "cells added $added"
puts $report "cells removed $removed"
puts $report "nets touched [dict size $touched]"
foreach inst [$block getInsts] {
  if {![dict exists $before_insts [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    puts $report [format "added %-48s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
foreach net [lsort [lmap net [dict keys $touched] {$net getName}]] {
  puts $report "net $net"
}
close $report

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $::env(MCTF_ECO_REPORTS)/eco_route_drc.rpt -verbose 1
source $::env(MCTF_ROOT)/flow/reroute.tcl
set markers [mctf_reroute_markers $::env(MCTF_ECO_REPORTS)/eco_route_drc.rpt]
puts "eco change: $markers router markers left"

# Fill the rows and join the supplies
filler_placement $::env(MCTF_FILL_CELLS)
global_connect
check_placement

# Write the database before extraction
write_db $::env(MCTF_ECO_ODB)
puts "eco change: written $::env(MCTF_ECO_ODB)"

# Time the result on its own extraction
extract_parasitics -ext_model_file $::env(MCTF_RCX_RULES)
set spef $::env(MCTF_ECO_REPORTS)/eco_change.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
puts "eco change: after the change"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
lassign [eco_endpoint_slack $endpoints] setup hold
puts "eco change: touched endpoints at [format %.1f $setup] ps setup, [format %.1f $hold] ps hold, extracted"
