# mctf after the floorplan

source $::env(MCTF_ROOT)/flow/checks.tcl
mctf_check_constraints floorplan
source $::env(MCTF_ROOT)/flow/scan_swap.tcl
source $::env(MCTF_ROOT)/flow/rules.tcl
mctf_clock_trunks
