# mctf after the power grid

source $::env(MCTF_ROOT)/flow/checks.tcl
mctf_check_macros "power grid"
source $::env(MCTF_ROOT)/flow/rules.tcl
mctf_reserve_m7

# Check both supplies
# The stock step leaves this out, and an unconnected supply must stop the flow.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
