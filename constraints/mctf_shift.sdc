# mctf scan shift mode

set mode shift
set clk_period 10000
source [file join [file dirname [info script]] mctf_common.sdc]
