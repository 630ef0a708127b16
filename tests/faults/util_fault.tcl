# Broken synthesized database for the utilization check

# Reproduce with: make util-fault
# Every second synthesized cell is copied, as if the netlist had grown by half
# after the outline was frozen, so the starting utilization rises well above
# the limit of 60%.
read_db $::env(MCTF_SYNTH_ODB)
set block [ord::get_db_block]
set index 0
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [incr index] % 2 != 0} continue
  odb::dbInst_create $block [$inst getMaster] "util_fault_copy_$added"
  incr added
}
puts "util fault: $added synthesized cells copied"
write_db $::env(MCTF_BAD_ODB)
