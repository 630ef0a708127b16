# mctf input port buffers

# Put a buffer back behind every data input that drives logic directly
# Timing-driven placement rebuffers port nets and can leave a port wired
# straight into a gate (n_rsrc_valid into its skid buffer's AND), which
# sign-off's port buffer check fails. Clock and scan ports are left out.
proc mctf_buffer_inputs {stage} {
  set block [ord::get_db_block]
  set added 0
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} {
      continue
    }
    if {[string match scan_* $name] || $name in {clk ring_clk}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set master [[[lindex $loads 0] getInst] getMaster]
      if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        continue
      }
    }
    insert_buffer -net [$net getName] -buffer_cell $::env(MCTF_PORT_BUFFER) \
      -buffer_name port_buffer_$added -net_name port_net_$added
    puts "ports: $stage, buffer put back on $name ([llength $loads] loads)"
    incr added
  }
  puts "ports: $stage, $added input buffers put back"
}
