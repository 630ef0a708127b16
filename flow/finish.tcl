# mctf hand-off views

set views $::env(MCTF_VIEWS)
file mkdir $views

# Write the abstract
# The abstract needs no timing, so it is written from the database alone.
if {$::env(MCTF_VIEW) eq "abstract"} {
  read_db $::env(MCTF_ODB)
  write_abstract_lef -bloat_occupied_layers $views/mctf.lef
  puts "views: abstract written to $views/mctf.lef"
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
read_spef -corner $corner $::env(MCTF_SPEF)
puts "views: parasitics from $::env(MCTF_SPEF)"

# Write the timing model
# The model carries the tree's own latency, so no source latency goes with it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name mctf_$corner $views/mctf_$corner.lib
puts "views: timing model for $corner written to $views/mctf_$corner.lib"
