# mctf after the first global placement

source $::env(MCTF_ROOT)/flow/scan_stitch.tcl
source $::env(MCTF_ROOT)/flow/checks.tcl
mctf_check_constraints "global placement"
mctf_check_macros "global placement"
