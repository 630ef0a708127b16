# mctf synthesis
# Run as: gatesyn tools/synth.tcl, with the MCTF_* variables that tools/tools.mk exports.

set top $::env(MCTF_TOP)
set out $::env(MCTF_SYNTH_DIR)
set lib_dir $::env(MCTF_LIB_DIR)
file mkdir $out

# Read RVT and LVT at SS, macros last
set_thread_count $::env(MCTF_THREADS)
foreach vt {R L} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
read_liberty [list $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram_256x64.lib]
read_lef [list $::env(MCTF_TECH_LEF) {*}$::env(MCTF_CELL_LEFS)]

# Bar cells without a scan twin and the platform's weak cells
# Flops must map to DFFHQNx1..x3 so that the scan swap finds an SDFH twin for each.
set_dont_use {DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep unit names in the cells
# Logic is still optimized across the unit borders; the flat netlist names each
# made-up cell after its unit, so that cells can be counted by unit.
set_keep_hierarchy -all -across

# Read the design
read_rtl -top $top {*}$::env(MCTF_RTL_FILES)
link_design $top

# Read constraints
read_sdc -read_dir /opt/signoff $::env(MCTF_SDC)

# Leave room for placement
# The late derates are 5% over those of the constraints, because the mapped
# adder chains otherwise meet the clock on the synthesis wire estimate and miss
# it by up to 105 ps once placed.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# Map
synthesize -stages $out/stages
report_results
report_cell_usage
write_netlist -flat -paths $out/$top.v
