# mctf functional mode

set mode func
set clk_period 943
source [file join [file dirname [info script]] mctf_common.sdc]
