# Broken synthesized database for the utilization check

# Reproduce with: make util-fault
# A quarter of the synthesized cells are removed, as if the core had been
# sized for a larger netlist, so the starting utilization falls to about 47%.
read_db $::env(MCTF_SYNTH_ODB)
set index 0
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [incr index] % 4 != 0} continue
  odb::dbInst_destroy $inst
  incr removed
}
puts "util fault: $removed synthesized cells removed"
write_db $::env(MCTF_BAD_ODB)
