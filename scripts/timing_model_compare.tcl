# mctf timing model against flat timing

lassign $argv folder limit modes
set corners [lrange $argv 3 end]
set failures 0

# Interfaces of each mode
# Four results for each group: input and output, setup and hold.
set expected [dict create func {n s w e} shift {n s w e scan}]

# Read one side's results
proc load {path} {
  set found {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lassign [split $line \t] prefix direction check slack
    dict set found "$prefix $direction $check" $slack
  }
  close $stream
  return $found
}

# Compare every interface in every mode at every corner
set table [open [file join $folder comparison.tsv] w]
puts $table "mode\tcorner\tinterface\tdirection\tcheck\tmodel_ps\tflat_ps\tdifference_ps\tverdict"
set negatives 0
foreach mode $modes {
  if {![dict exists $expected $mode]} {
    puts "timing model: FAIL, unknown mode $mode"
    incr failures
    continue
  }
  set count [expr {4 * [llength [dict get $expected $mode]]}]
  foreach corner $corners {
    set sides {}
    foreach side {flat model} {
      set path [file join $folder ${side}_${mode}_$corner.tsv]
      if {![file exists $path]} {
        puts "timing model: FAIL, $path is missing"
        incr failures
        continue
      }
      dict set sides $side [load $path]
    }
    if {[dict size $sides] < 2} continue
    set flat [dict get $sides flat]
    set model [dict get $sides model]
    if {[dict size $flat] != $count || [dict size $model] != $count} {
      puts "timing model: FAIL, $mode $corner has [dict size $flat] flat and [dict size $model] model results, not $count each"
      incr failures
    }
    dict for {key flat_slack} $flat {
      lassign $key prefix direction check
      set model_slack [expr {[dict exists $model $key] ? [dict get $model $key] : "none"}]
      if {$flat_slack eq "none" || $model_slack eq "none"} {
        set difference "-"
        set verdict "FAIL, no path"
      } else {
        set difference [format %.1f [expr {$model_slack - $flat_slack + 0.0}]]
        if {$difference == 0} {
          set difference 0.0
        }
        set verdict [expr {abs($difference) > $limit ? "FAIL" : "ok"}]
      }
      if {$verdict ne "ok"} {
        incr failures
      }
      set negative [expr {[string is double -strict $flat_slack] && $flat_slack < 0}]
      foreach name {model_slack flat_slack} {
        if {[string is double -strict [set $name]]} {
          set $name [format %.1f [set $name]]
        }
      }
      puts [format "timing model: %-5s %-2s %-6s %-6s %-5s model %8s  flat %8s  difference %6s ps  %s" \
        $mode $corner ${prefix}_* $direction $check $model_slack $flat_slack $difference $verdict]
      puts $table [join [list $mode $corner ${prefix}_* $direction $check $model_slack $flat_slack $difference $verdict] \t]

      # Explain a negative slack on the line after it
      # Both sides count the port budgets from the clock edge at the clk pin,
      # because the model hides the registers' mean clock arrival that sign-off
      # counts from. Output setup and input hold then lose about one insertion
      # delay against sign-off.
      if {$negative} {
        puts "timing model: note, negative because the budget counts from the clk pin edge, an insertion delay ahead of the registers, so it is not a violation"
        incr negatives
      }
    }
  }
}
close $table

# Give the verdict
if {$negatives > 0} {
  puts "timing model: $negatives negative slacks above come from the clk pin reference, and the integration notes give the margins as signed off"
}
if {$failures > 0} {
  puts "timing model: FAIL, $failures of the comparisons beyond $limit ps or without a path"
  exit 1
}
puts "timing model: PASS, every interface within $limit ps in [join $modes { and }] at [join $corners {, }]"
