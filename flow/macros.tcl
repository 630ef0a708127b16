# mctf macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set scale [expr {($core_right - $core_left) / 336.0}]
set site_width 0.054
set row_height 0.27
set channel 10.0
set halo 1.08

# Find the banks by master, in the order of their index
proc find_banks {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp $pattern [$inst getName] -> index]} {
      utl::error FLW 901 "macro [$inst getName] does not match $pattern"
    }
    lappend found [list $index $inst]
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
set window_banks [find_banks fakeram7_128x64 {g_wbank\\?\[(\d+)\\?\]\.u_sram\.u_macro}]
set vector_banks [find_banks fakeram_256x64 {g_vbank\\?\[(\d+)\\?\]\.u_sram\.u_macro}]
if {[llength $window_banks] != 16 || [llength $vector_banks] != 6} {
  utl::error FLW 902 "expected 16 window and 6 vector banks, found [llength $window_banks] and [llength $vector_banks]"
}

# Snap a lower-left corner to the sites and rows of the core
proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}
proc put_bank {inst x y orientation} {
  upvar core_left core_left core_bottom core_bottom core_top core_top site_width site_width row_height row_height
  set x [snap $x $core_left $site_width]
  set y [snap $y $core_bottom $row_height]
  set height [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$y + $height > $core_top + 1e-6} {
    set y [expr {$y - $row_height}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

  # Step a row down where snapping the pins to their tracks pushed the bank out of the core
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[[$inst getBBox] yMax] > $core_top * $dbu + 0.5} {
    set y [expr {$y - $row_height}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
  set box [$inst getBBox]
  puts [format "macro %-34s %-4s at %8.3f %7.3f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Place the window banks in mirrored pairs along both long edges
# North pairs are MY and R0, south pairs R180 and MX, so that the pins of each
# pair face one channel.
set bank_width [[[lindex $window_banks 0] getMaster] getWidth]
set bank_width [expr {$bank_width / double($dbu)}]
set bank_height [expr {[[[lindex $window_banks 0] getMaster] getHeight] / double($dbu)}]
set window_left [expr {$core_left + 30.0 * $scale}]
set pair_pitch [expr {175.0 * $scale / 4}]
set pair_channel [expr {min($channel, $pair_pitch - 2 * $bank_width - 2 * $halo)}]
set pair_width [expr {2 * $bank_width + $pair_channel}]
for {set pair 0} {$pair < 8} {incr pair} {
  set column [expr {$pair % 4}]
  set x [expr {$window_left + $column * $pair_pitch + ($pair_pitch - $pair_width) / 2}]
  set left [lindex $window_banks [expr {2 * $pair}]]
  set right [lindex $window_banks [expr {2 * $pair + 1}]]
  if {$pair < 4} {
    set y [expr {$core_top - $bank_height}]
    put_bank $left $x $y MY
    put_bank $right [expr {$x + $bank_width + $pair_channel}] $y R0
  } else {
    put_bank $left $x $core_bottom R180
    put_bank $right [expr {$x + $bank_width + $pair_channel}] $core_bottom MX
  }
}

# Place the vector banks at the east end
# The first bank of each row faces west to the blender, and the other two form
# a mirrored pair against the east edge.
set vector_width [expr {[[[lindex $vector_banks 0] getMaster] getWidth] / double($dbu)}]
set vector_height [expr {[[[lindex $vector_banks 0] getMaster] getHeight] / double($dbu)}]
set single_x [expr {$core_left + 265.0 * $scale + $halo}]
set pair_x [expr {$core_right - $halo - 2 * $vector_width - $channel}]
foreach row {north south} first {0 3} {
  if {$row eq "north"} {
    set y [expr {$core_top - $vector_height}]
    set facing {R0 MY R0}
  } else {
    set y $core_bottom
    set facing {MX R180 MX}
  }
  put_bank [lindex $vector_banks $first] $single_x $y [lindex $facing 0]
  put_bank [lindex $vector_banks [expr {$first + 1}]] $pair_x $y [lindex $facing 1]
  put_bank [lindex $vector_banks [expr {$first + 2}]] [expr {$pair_x + $vector_width + $channel}] $y [lindex $facing 2]
}

# Fix the banks so that later steps leave them
foreach inst [concat $window_banks $vector_banks] {
  $inst setPlacementStatus FIRM
}

# Place the scan ports beside the south banks
source [file join [file dirname [info script]] scan_pins.tcl]
