# mctf flow checks

# Stop on an unconstrained endpoint or a constraint that matches nothing
# Both only warn in the timer, so its report is read here.
proc mctf_check_constraints {stage} {
  with_output_to_variable setup_report {check_setup -verbose}
  with_output_to_variable sdc_report {read_sdc $::env(MCTF_SDC)}
  set faults {}
  foreach line [split $setup_report \n] {
    if {[string match Warning:* $line]} {
      lappend faults $line
    }
  }
  foreach line [split $sdc_report \n] {
    if {[regexp {not found|matches nothing|no match} $line]} {
      lappend faults $line
    }
  }
  if {[llength $faults] > 0} {
    puts $setup_report
    puts $sdc_report
    utl::error FLW 940 "$stage: [llength $faults] constraint faults: [join $faults {; }]"
  }
  puts "checks: $stage, constraints clean"
}

# Stop on a bank that is unplaced, off the grid, outside the core or overlapping
proc mctf_check_macros {stage} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set banks {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $banks {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend banks $inst
  }
  if {[llength $faults] > 0} {
    utl::error FLW 941 "$stage: [join $faults {; }]"
  }
  puts "checks: $stage, [llength $banks] macros legal"
}
