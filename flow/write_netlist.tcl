# Placed netlist for the equivalence check

read_db $::env(MCTF_ODB)

# Leave out taps and end cells, which have no function
set taps {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend taps [$master getName]
    }
  }
}
write_verilog -remove_cells $taps $::env(MCTF_NETLIST_OUT)
