# mctf clocks, port budgets and exceptions

# Clocks
# Times are in ps and loads in fF, the units of the ASAP7 libraries.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their cells get the wider derate for that case.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Scan enable
# Sign-off holds scan_en at 0 in func and leaves it free in shift, where its
# own budget times it to every clk scan flop and clock gate. The flow leaves it
# free in func too (MCTF_SCAN_FREE=1) so that the shift paths get hold repair at
# the core clock.
set scan_free [expr {[info exists ::env(MCTF_SCAN_FREE)] && $::env(MCTF_SCAN_FREE)}]
if {!$scan_free && $mode eq "func"} {
  # Hold scan_en at 0 in func, as the functional mode defines it.
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
if {$mode eq "func"} {
  set ns_budget 380
  set west_budget 500
} else {
  set ns_budget 5000
  set west_budget 5000
}

# North and south
set ns_inputs [get_ports {n_* s_*} -filter "direction == input"]
set ns_outputs [get_ports {n_* s_*} -filter "direction == output"]
set_input_delay {*}$outside -min 0 $ns_inputs
set_input_delay {*}$outside -max $ns_budget $ns_inputs
set_output_delay {*}$outside -min 0 $ns_outputs
set_output_delay {*}$outside -max $ns_budget $ns_outputs

# West
set west_inputs [get_ports w_* -filter "direction == input"]
set west_outputs [get_ports w_* -filter "direction == output"]
set_input_delay {*}$outside -min 0 $west_inputs
set_input_delay {*}$outside -max $west_budget $west_inputs
set_output_delay {*}$outside -min 0 $west_outputs
set_output_delay {*}$outside -max $west_budget $west_outputs

# East ring
set ring_inputs [get_ports e_* -filter "direction == input"]
set ring_outputs [get_ports e_* -filter "direction == output"]
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs

# Scan ports
# The last chain is stitched through the ring_clk flops, so its ports go with ring_clk.
# scan_en goes with clk, except in the own check of its ring_clk branch
# (MCTF_SCAN_EN_CLOCK=ring_clk).
set scan_en_on_ring [expr {$mode eq "shift" && [info exists ::env(MCTF_SCAN_EN_CLOCK)]
                           && $::env(MCTF_SCAN_EN_CLOCK) eq "ring_clk"}]
set core_scan_in_names [expr {$scan_en_on_ring ? {} : {scan_en}}]
set ring_scan_in_names [expr {$scan_en_on_ring ? {scan_en scan_in[31]} : {scan_in[31]}}]
set core_scan_out_names {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_in_names "scan_in\[$chain\]"
  lappend core_scan_out_names "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_in_names]
set core_scan_outputs [get_ports $core_scan_out_names]
set ring_scan_inputs [get_ports $ring_scan_in_names]
set ring_scan_outputs [get_ports {scan_out[31]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports scan_out[*]]
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_input_delay {*}$outside -max 5000 $core_scan_inputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set_output_delay {*}$outside -max 5000 $core_scan_outputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set_input_delay {*}$ring_outside -max 5000 $ring_scan_inputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs
set_output_delay {*}$ring_outside -max 5000 $ring_scan_outputs
if {$mode eq "shift"} {
  # Find the scan enables of the ring_clk registers and clock gates
  set ring_scan_enables [get_pins -of_objects [all_registers -clock ring_clk -cells] -filter "lib_pin_name == SE"]
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set gate_clocks [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] clocks]
    if {"ring_clk" in [lmap gate_clock $gate_clocks {get_name $gate_clock}]} {
      lappend ring_scan_enables [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    }
  }
  if {!$scan_en_on_ring} {
    # Hold the ring_clk registers' scan enables at 1, because scan_en on clk would
    # reach them as a crossing, which sign-off bounds at one core period. The own
    # check make scan-en-ring times this branch on ring_clk instead.
    set_case_analysis 1 $ring_scan_enables
  }
}
if {$scan_free && $mode eq "func"} {
  # In the flow the scan inputs keep the shift budget of half the 10 ns period,
  # which the core clock can never meet, so their setup check is cut and hold stays.
  set_false_path -setup -from $scan_inputs
  # Cut the setup check to the chain outputs in the flow, for the same reason.
  set_false_path -setup -to $scan_outputs
} elseif {$mode eq "func"} {
  # Give the scan inputs eleven core cycles in func, enough for their 5 ns budget.
  # With scan_en held at 0 no flop takes its scan input, so nothing is captured
  # from these ports in func; every bench run drives them at random to show it.
  set_multicycle_path -setup 11 -from $scan_inputs
  # Keep the hold check of the scan inputs on the launching edge.
  set_multicycle_path -hold 10 -from $scan_inputs
  # Give the scan outputs eleven core cycles in func, because the tester samples
  # them only in shift and nothing outside reads them in func.
  set_multicycle_path -setup 11 -to $scan_outputs
  # Keep the hold check of the scan outputs on the launching edge.
  set_multicycle_path -hold 10 -to $scan_outputs
}

# Crossings between clk and ring_clk
# Each crossing is a synchronizer with held, qualified data, so it is bounded by one
# core period and its hold check is dropped.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold on the clk to ring_clk crossings, which are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound the ring_clk to clk crossings by one core period, as above.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold on the ring_clk to clk crossings, which are asynchronous.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
# Each reset pin gets a zero delay on its own clock only so that the bound below
# has a launching clock. The bound, not the clock, times these paths.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# Synthesis has no fan-out query, so there the bound runs from the pin alone.
foreach reset {rst_n ring_rst_n} {
  set first_stages {}
  if {[info commands all_fanout] ne ""} {
    set first_stages [list -to [all_fanout -from [get_ports $reset] -endpoints_only -flat]]
  }
  # The reset pin reaches only the first stage of its synchronizer, so the path is
  # bounded by one core period like a crossing.
  set_max_delay 943 -ignore_clock_latency -from [get_ports $reset] {*}$first_stages
  # Drop hold on the asynchronous reset input.
  set_false_path -hold -from [get_ports $reset]
}
