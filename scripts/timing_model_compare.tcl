# mctf timing model against flat timing

lassign $argv folder limit
set corners [lrange $argv 2 end]
set failures 0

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

# Compare every interface at every corner
set table [open [file join $folder comparison.tsv] w]
puts $table "corner\tinterface\tdirection\tcheck\tmodel_ps\tflat_ps\tdifference_ps\tverdict"
foreach corner $corners {
  set sides {}
  foreach side {flat model} {
    set path [file join $folder ${side}_$corner.tsv]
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
  if {[dict size $flat] != 16 || [dict size $model] != 16} {
    puts "timing model: FAIL, $corner has [dict size $flat] flat and [dict size $model] model results, not 16 each"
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
    foreach name {model_slack flat_slack} {
      if {[string is double -strict [set $name]]} {
        set $name [format %.1f [set $name]]
      }
    }
    puts [format "timing model: %-2s %s_* %-6s %-5s model %8s  flat %8s  difference %6s ps  %s" \
      $corner $prefix $direction $check $model_slack $flat_slack $difference $verdict]
    puts $table [join [list $corner ${prefix}_* $direction $check $model_slack $flat_slack $difference $verdict] \t]
  }
}
close $table

# Give the verdict
if {$failures > 0} {
  puts "timing model: FAIL, $failures of the comparisons beyond $limit ps or without a path"
  exit 1
}
puts "timing model: PASS, every interface within $limit ps at [join $corners {, }]"
