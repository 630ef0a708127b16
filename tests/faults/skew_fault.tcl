# Broken database for the skew check

# Reproduce with: make skew-fault
# One west port register gets a chain of four buffers ahead of its clock pin,
# which makes it late against the other port registers and the whole tree.
read_db $::env(MCTF_ODB)
source $::env(MCTF_ROOT)/flow/cts_query.tcl
foreach lib $::env(MCTF_LIBS) {
  read_liberty $lib
}
set register [lindex [mctf_port_registers w_*] 0]
set name [string map {\\ ""} [$register getName]]
set pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "name == CLK"]
for {set i 0} {$i < 4} {incr i} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name skew_fault -net_name skew_fault
}
puts "skew fault: four buffers ahead of $name/CLK"
write_db $::env(MCTF_BAD_ODB)
