# mctf after the first global placement

source $::env(MCTF_ROOT)/flow/scan_stitch.tcl
source $::env(MCTF_ROOT)/flow/checks.tcl
source $::env(MCTF_ROOT)/flow/port_buffers.tcl
mctf_buffer_inputs "global placement"
mctf_check_constraints "global placement"
mctf_check_macros "global placement"
