# mctf pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]

# Scale the planned x positions, drawn for a 336 um core, to this core
set scale [expr {$core_width / 336.0}]
proc plan_x {x} {
  upvar scale scale core_left core_left
  return [format %.3f [expr {$core_left + $x * $scale}]]
}
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

# Keep the scan ports off the stream pins' regions
# Their places are set after macro placement (flow/scan_pins.tcl), once the
# south banks are known.
set_io_pin_constraint -pin_names [port_names {scan_in* scan_out*}] -region "bottom:*"
set_io_pin_constraint -pin_names {scan_en} -region "bottom:[plan_x 120]-[plan_x 130]"

# North and south streams over the refinement, blender and filter columns
set_io_pin_constraint -pin_names [port_names n_*] -region "top:[plan_x 205]-[plan_x 265]"
set_io_pin_constraint -pin_names [port_names s_*] -region "bottom:[plan_x 205]-[plan_x 265]"

# Core clock and reset between the west and the north-south port registers
set_io_pin_constraint -pin_names [port_names {clk rst_n}] -region "top:[plan_x 120]-[plan_x 130]"

# Reference stream along the whole west edge
set_io_pin_constraint -pin_names [port_names w_*] -region "left:*"

# Register ring on the east edge
set_io_pin_constraint -pin_names [port_names {e_* ring_clk ring_rst_n}] -region "right:*"

# Place the rest on M4 and M5 only
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 -corner_avoidance 2.16
