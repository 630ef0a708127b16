# mctf ECO on the routed database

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

# Time against the extracted wires
# The scan enable stays free as in the flow, so shift paths keep hold repair.
set ::env(MCTF_SCAN_FREE) 1
set ::clock_tree_built 1
source $::env(MCTF_SDC)
read_spef -corner slow $::env(MCTF_SPEF)
read_spef -corner fast $::env(MCTF_SPEF)
puts "eco: before the change"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Record every instance and every net as they stand
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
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
# A change of logic comes as a Tcl file of edits. Without one, the round
# repairs setup at SS and hold at FF on the extracted wires. Setup is repaired
# to a margin because the flow's extraction reads a few picoseconds away from
# sign-off's, and a path left at zero here can land below the slack kept at
# the last sign-off.
if {[info exists ::env(MCTF_ECO_EDITS)] && $::env(MCTF_ECO_EDITS) ne ""} {
  puts "eco: applying $::env(MCTF_ECO_EDITS)"
  source $::env(MCTF_ECO_EDITS)
} else {
  repair_timing -setup -setup_margin $::env(MCTF_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(MCTF_HOLD_MARGIN)

  # Mend slew and load after the hold cells
  # Hold cells on long SRAM address nets drove up to 36 fF with 0.84 ns of slew
  # at SS, beyond Liberty's limits, so they are resized or buffered here.
  repair_design -slew_margin 10 -cap_margin 10
}

# Legalize new and resized cells alone
# Every cell that kept its master is locked, so the legalizer moves only what
# the change added or sized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} continue
  lassign [dict get $before_insts $name] master location status
  if {$master eq [$inst getMaster] && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets that the change touched
# A net is touched if it is new, if its pins changed, or if one of its cells
# is new, moved or resized. Their old wires are destroyed so that detailed
# routing lays them again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed [expr {![dict exists $before_insts $name]}]
  if {!$changed} {
    lassign [dict get $before_insts $name] master location
    set changed [expr {$master ne [$inst getMaster] || $location ne [$inst getLocation]}]
  }
  if {!$changed} continue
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
  if {![dict exists $before_insts [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, [dict size $touched] nets touched, $rewired of them unrouted again"

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $::env(MCTF_ECO_REPORTS)/eco_route_drc.rpt -verbose 1
source $::env(MCTF_ROOT)/flow/reroute.tcl
set markers [mctf_reroute_markers $::env(MCTF_ECO_REPORTS)/eco_route_drc.rpt]
puts "eco: $markers router markers left"

# Fill the rows and join the supplies
filler_placement $::env(MCTF_FILL_CELLS)
global_connect
check_placement

# Write the database before extraction
write_db $::env(MCTF_ECO_ODB)
puts "eco: written $::env(MCTF_ECO_ODB)"

# Time the result on its own extraction
extract_parasitics -ext_model_file $::env(MCTF_RCX_RULES)
set spef $::env(MCTF_ECO_REPORTS)/eco.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
puts "eco: after the change"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
