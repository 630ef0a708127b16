# mctf SLVT share

set limit 25.0

# Count the placed cells of each threshold
# Taps, fillers and decaps carry no logic and are left out, as are the macros.
proc count_cells {odb} {
  read_db $odb
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName]  -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# Check the synthesized netlist
# Synthesis maps to RVT and LVT only, so SLVT may come from repair alone.
set failures 0
if {[info exists ::env(MCTF_SYNTH_ODB)]} {
  set counts [count_cells $::env(MCTF_SYNTH_ODB)]
  puts "slvt: synthesized netlist $::env(MCTF_SYNTH_ODB): [dict get $counts SL] SLVT cells"
  if {[dict get $counts SL] > 0} {
    puts "slvt: FAIL, synthesis used SLVT"
    incr failures
  }
  ord::clear
}

# Check the share in the final layout
set counts [count_cells $::env(MCTF_ODB)]
set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt: %s: %d RVT, %d LVT, %d SLVT of %d cells" $::env(MCTF_ODB) \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $total]
puts [format "slvt: SLVT share %.1f%%, limit %.1f%%" $share $limit]
if {$share > $limit} {
  puts "slvt: FAIL, SLVT share over the limit"
  incr failures
}

# Give the verdict
if {$failures > 0} {
  puts "slvt: FAIL"
  exit 1
}
puts "slvt: PASS"
