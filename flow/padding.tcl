# mctf placement padding

source $::env(MCTF_ROOT)/flow/rules.tcl
mctf_padding
