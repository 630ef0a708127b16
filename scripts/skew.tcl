# mctf clock skew

# Load the corner and the layout
foreach lib $::env(MCTF_LIBS) {
  read_liberty $lib
}
read_db $::env(MCTF_ODB)
source $::env(MCTF_ROOT)/flow/cts_query.tcl
set ::clock_tree_built 1
source $::env(MCTF_SDC)
set core_limit 80.0
set port_limit 35.0
puts "skew: $::env(MCTF_ODB)"

# Annotate the wires
# The SPEF of the final layout is the reference. Without one, as for the broken
# databases under tests/faults, the wires are estimated from placement.
if {[info exists ::env(MCTF_SPEF)] && $::env(MCTF_SPEF) ne ""} {
  read_spef $::env(MCTF_SPEF)
  puts "skew: parasitics from $::env(MCTF_SPEF)"
} else {
  source $::env(MCTF_SET_RC)
  estimate_parasitics -placement
  puts "skew: parasitics estimated from placement"
}

# Take the clock arrival at every register of a clock
# Each arrival is the midpoint of early and late, so the OCV derates do not
# count as skew. Macros and clock gates are not registers here.
proc arrivals {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set inst [[ord::get_db_block] findInst $cell]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $cell]]
    }
    if {$inst ne "NULL" && ([[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL")} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "INF" || $late eq "INF" || $early eq "" || $late eq ""} continue
    dict set found $cell [expr {($early + $late) / 2.0}]
  }
  return $found
}

# Measure the core clock skew
set failures 0
foreach clock {clk ring_clk} {
  set times [arrivals $clock]
  if {[dict size $times] == 0} {
    puts "skew: FAIL, no registers found on $clock"
    incr failures
    continue
  }
  set values [dict values $times]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set spread [expr {$latest - $earliest}]
  puts [format "skew: %-8s %5d registers, latency %.1f to %.1f ps, skew %.1f ps" $clock \
    [dict size $times] $earliest $latest $spread]
  if {$clock eq "clk"} {
    set core_times $times
    if {$spread > $core_limit} {
      puts [format "skew: FAIL, clk register skew %.1f ps over %.1f ps" $spread $core_limit]
      incr failures
    }
  }
}

# Measure the port registers against their mean
# These are the registers on the north, south and west port paths, which the
# port budgets take from the mean arrival.
set port_times {}
foreach pattern {w_* n_* s_*} {
  foreach inst [mctf_port_registers $pattern] {
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $core_times $name]} {
      dict set port_times $name [dict get $core_times $name]
    }
  }
}
if {[dict size $port_times] == 0} {
  puts "skew: FAIL, no port registers found"
  incr failures
} else {
  set values [dict values $port_times]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst_name ""
  set worst 0.0
  dict for {name time} $port_times {
    if {abs($time - $mean) > $worst} {
      set worst [expr {abs($time - $mean)}]
      set worst_name $name
    }
  }
  puts [format "skew: %d port registers, mean %.1f ps, farthest %s at %.1f ps from it" \
    [dict size $port_times] $mean $worst_name $worst]
  if {$worst > $port_limit} {
    puts [format "skew: FAIL, port register %.1f ps from the mean, over %.1f ps" $worst $port_limit]
    incr failures
  }
}

# Compare the SRAM clock pins with the registers
set core_mean [expr {[tcl::mathop::+ {*}[dict values $core_times]] / [dict size $core_times]}]
puts [format "skew: clk register mean %.1f ps" $core_mean]
set sram_offsets {}
foreach pin [get_pins */clk] {
  set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  lappend sram_offsets [expr {$time - $core_mean}]
}
if {[llength $sram_offsets] > 0} {
  puts [format "skew: %d SRAM clock pins from %.1f to %.1f ps off the register mean" \
    [llength $sram_offsets] [tcl::mathfunc::min {*}$sram_offsets] [tcl::mathfunc::max {*}$sram_offsets]]
}

# Give the verdict
if {$failures > 0} {
  puts "skew: FAIL"
  exit 1
}
puts "skew: PASS"
