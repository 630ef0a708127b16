# mctf hand-off views

set views $::env(MCTF_VIEWS)
file mkdir $views

# Write the abstract
# The abstract needs no timing, so it is written from the database alone.
if {$::env(MCTF_VIEW) eq "abstract"} {
  read_db $::env(MCTF_ODB)
  set lef $views/mctf.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Open the reserved M7 tracks in the abstract
  # The abstract covers every used layer over the whole die, which would hide
  # the reserved tracks from the chip's router. The M7 cover is cut along every
  # fourth track, leaving a wire of the layer's width at its spacing from the
  # block's wires on the neighbouring tracks.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m7 [[ord::get_db_tech] findLayer M7]
  lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
  set open [expr {($step - [$m7 getWidth] / 2) / double($dbu)}]
  set stream [open $lef]
  set text [read $stream]
  close $stream
  set cover {\n    LAYER M7 ;\n     RECT  (\S+) (\S+) (\S+) (\S+) ;\n}
  if {[regexp -all $cover $text] != 1} {
    puts "views: FAIL, the abstract's M7 obstruction is not one rectangle"
    exit 1
  }
  regexp $cover $text whole x_low y_low x_high y_high
  set rects {}
  set left $x_low
  for {set track 0} {$track < $count} {incr track 4} {
    set x [expr {($origin + $track * $step) / double($dbu)}]
    if {$x - $open > $left} {
      lappend rects [format "     RECT  %.3f %s %.3f %s ;" $left $y_low [expr {$x - $open}] $y_high]
    }
    set left [expr {$x + $open}]
  }
  if {$left < $x_high} {
    lappend rects [format "     RECT  %.3f %s %s %s ;" $left $y_low $x_high $y_high]
  }
  set text [string map [list $whole "\n    LAYER M7 ;\n[join $rects \n]\n"] $text]
  set stream [open $lef w]
  puts -nonewline $stream $text
  close $stream
  puts [format "views: abstract written to %s, with %d reserved M7 tracks open, %.3f um wide" \
    $lef [expr {($count + 3) / 4}] [expr {2 * $open}]]
  exit 0
}

# Load one corner alone
# With several corners loaded the fast model takes the slow clock-to-output,
# so every Liberty view is written in a session of its own.
set corner $::env(MCTF_CORNER)
define_corners $corner
foreach lib $::env(MCTF_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(MCTF_ODB)
puts "views: $corner libraries and $::env(MCTF_ODB) loaded"

# Read the constraints without the port driver
# The driving cell would be counted into every arc of the model, and the top
# level adds its own.
set ::clock_tree_built 1
source $::env(MCTF_VIEW_SDC)
puts "views: $mode constraints from $::env(MCTF_VIEW_SDC)"
read_spef -corner $corner $::env(MCTF_SPEF)
puts "views: parasitics from $::env(MCTF_SPEF)"

# Write the timing model
# The model carries the tree's own latency, so no source latency goes with it.
# The func views keep their release names, and other modes carry the mode in
# the file and library name.
set name [expr {$mode eq "func" ? "mctf_$corner" : "mctf_${mode}_$corner"}]
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name $name $views/$name.lib
puts "views: $mode timing model for $corner written to $views/$name.lib"
