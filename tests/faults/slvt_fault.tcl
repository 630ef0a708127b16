# Broken database for the SLVT check

# Reproduce with: make slvt-fault
# Every third logic cell is swapped for its SLVT twin, which lifts the share
# well past a quarter of the cells.
read_db $::env(MCTF_ODB)
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour] || [string match TAPCELL* $name]} continue
  if {[$inst isDoNotTouch] || [incr index] % 3 != 0} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
puts "slvt fault: every third logic cell swapped to SLVT"
write_db $::env(MCTF_BAD_ODB)
