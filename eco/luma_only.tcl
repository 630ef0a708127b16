# Luma-only filtering on the release 1.0 layout

# Every object is found from the registers of release 1.0 by name and from the
# gates between them by structure. A gate that is not the expected function
# stops the change, because the patch below is written for that netlist.
set block [ord::get_db_block]
set eco_added {}

# Find a cell by name
proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 940 "eco: no instance $name"
  }
  return $inst
}

# Return the net on a pin
proc eco_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    utl::error FLW 941 "eco: [$inst getName]/$pin is not connected"
  }
  return [$term getNet]
}

# Return the cell that drives a net, and check its master
proc eco_driver {net pattern} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
      if {![string match $pattern [[$inst getMaster] getName]]} {
        utl::error FLW 942 "eco: [$net getName] is driven by [[$inst getMaster] getName], not $pattern"
      }
      return $inst
    }
  }
  utl::error FLW 943 "eco: [$net getName] has no driver"
}

# Return the one cell of a master pattern that a net drives
proc eco_load {net pattern} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [string match $pattern [[[$term getInst] getMaster] getName]]} {
      lappend found [$term getInst]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 946 "eco: [$net getName] drives [llength $found] cells of $pattern, not one"
  }
  return [lindex $found 0]
}

# Add a cell beside an anchor cell and connect its pins
# A register's name keeps its bit index in escaped brackets, as the netlist
# of the release stores it, so that the parasitics and the netlist that
# sign-off writes name it alike. The legalizer later moves the cell to the
# nearest free sites.
proc eco_cell {master_name name anchor pins} {
  global eco_added
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 944 "eco: no master $master_name"
  }
  regsub -all {([][])} $name {\\\1} name
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
    utl::error FLW 950 "eco: the name $name is taken"
  }
  set inst [odb::dbInst_create $block $master $name]
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend eco_added $inst
  return $inst
}

# Create a net under a free name
proc eco_new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL" || [[ord::get_db_block] findInst $name] ne "NULL"} {
    utl::error FLW 951 "eco: the name $name is taken"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Move one input pin of an existing cell to another net
proc eco_rewire {inst pin net} {
  set term [$inst findITerm $pin]
  $term disconnect
  $term connect $net
}

# Add a scan flop beside its sibling bit
# It takes the sibling's clock and scan enable, and enters the sibling's chain
# just ahead of it, so it stays in the sibling's clock domain.
proc eco_flop {name output_name sibling d_net} {
  set output [eco_new_net $output_name]
  set flop [eco_cell SDFHx1_ASAP7_75t_R $name $sibling [dict create CLK [eco_net $sibling CLK] \
    SE [eco_net $sibling SE] SI [eco_net $sibling SI] D $d_net QN $output]]
  eco_rewire $sibling SI $output
  return $flop
}

# Take the CTRL write enable, the write data bit 1 and the ring reset
set filter_en [eco_inst {u_ring.u_regs.filter_en$_DFFE_PP_}]
set filter_next [eco_driver [eco_net $filter_en D] AO332x1_*]
set ctrl_write [eco_net $filter_next A1]
set ctrl_keep [eco_net $filter_next C1]
set ctrl_decode [eco_net [eco_driver $ctrl_write AO21x1_*] A1]
set bw_next [eco_driver [eco_net [eco_inst {u_ring.u_regs.frame_bw[1]$_DFFE_PP_}] D] AO221x1_*]
set write_data [eco_net $bw_next B1]
set ring_reset_n [eco_net [eco_inst {u_ring_reset_sync.rst$_DFF_P_}] QN]

# Add CHROMA_BYPASS to CTRL
set bypass_next [eco_new_net u_ring.u_regs.eco_bypass_next]
set bypass [eco_new_net u_ring.u_regs.eco_bypass]
set bypass_flop [eco_flop {u_ring.u_regs.chroma_bypass$_DFFE_PP_} u_ring.u_regs.eco_bypass_n $filter_en $bypass_next]
eco_cell AO32x1_ASAP7_75t_R u_ring.u_regs.eco_bypass_mux $filter_en [dict create A1 $ctrl_write \
  A2 $ring_reset_n A3 $write_data B1 $ctrl_keep B2 $bypass Y $bypass_next]
eco_cell INVx1_ASAP7_75t_R u_ring.u_regs.eco_bypass_inv $filter_en [dict create A [eco_net $bypass_flop QN] Y $bypass]

# Read CHROMA_BYPASS back on bit 1
# The term joins the read data of bit 1 where FRAME_SIZE bit 1 enters it.
set reply_n [eco_net [eco_inst {u_ring.u_node.reply$_DFFE_PP_}] QN]
set reply [eco_net [eco_load $reply_n INVx*] Y]
set bw_read [eco_load [eco_net [eco_inst {u_ring.u_regs.frame_bw[1]$_DFFE_PP_}] QN] INVx*]
set read_term {}
foreach term [[eco_net $bw_read Y] getITerms] {
  set inst [$term getInst]
  if {[$term isInputSignal] && $inst ne $bw_next && [string match AO221x* [[$inst getMaster] getName]]} {
    lappend read_term $inst
  }
}
if {[llength $read_term] != 1} {
  utl::error FLW 946 "eco: FRAME_SIZE bit 1 enters [llength $read_term] read gates, not one"
}
set read_bit [eco_net $read_term Y]
set read_loads {}
foreach term [$read_bit getITerms] {
  if {[$term isInputSignal]} {
    lappend read_loads $term
  }
}
set read_joined [eco_new_net u_ring.eco_read_bit1]
eco_cell AO31x2_ASAP7_75t_R u_ring.eco_read_gate $read_term [dict create A1 $reply A2 $ctrl_decode \
  A3 $bypass B $read_bit Y $read_joined]
foreach term $read_loads {
  eco_rewire [$term getInst] [[$term getMTerm] getName] $read_joined
}

# Carry the bit through the configuration crossing
set hold_sibling [eco_inst {u_ring.u_cross.cfg_hold[69]$_DFF_P_}]
set hold_flop [eco_flop {u_ring.u_cross.cfg_hold[70]$_DFF_P_} u_ring.u_cross.eco_hold_n $hold_sibling $bypass]
set received_next [eco_new_net u_ring.u_cross.eco_received_next]
set received_sibling [eco_inst {u_ring.u_cross.cfg_received[69]$_DFF_P_}]
set received_flop [eco_flop {u_ring.u_cross.cfg_received[70]$_DFF_P_} u_ring.u_cross.eco_received_n $received_sibling $received_next]
eco_cell INVx1_ASAP7_75t_R u_ring.u_cross.eco_received_inv $received_sibling \
  [dict create A [eco_net $hold_flop QN] Y $received_next]

# Apply it with the set, cleared by the core reset
# The core reset reaches the applied registers through the gate of a bit that
# resets to 0, NOISE bit 0.
set noise_next [eco_driver [eco_net [eco_inst {u_ring.u_cross.cfg_noise[0]$_DFF_P_}] D] NOR2x*]
set core_reset [eco_net $noise_next B]
if {[eco_net $noise_next A] ne [eco_net [eco_inst {u_ring.u_cross.cfg_received[32]$_DFF_P_}] QN]} {
  utl::error FLW 948 "eco: NOISE bit 0 is not taken from its received bit"
}
set applied_next [eco_new_net u_ring.u_cross.eco_applied_next]
set applied_sibling [eco_inst {u_ring.u_cross.cfg_filter_en$_DFF_P_}]
set applied_flop [eco_flop {u_ring.u_cross.cfg_chroma_bypass$_DFF_P_} u_ring.u_cross.eco_applied_n $applied_sibling $applied_next]
eco_cell NOR2x1_ASAP7_75t_R u_ring.u_cross.eco_applied_gate $applied_sibling \
  [dict create A [eco_net $received_flop QN] B $core_reset Y $applied_next]

# Sample the bit per block beside the block weights
# Each parity's weight register has its load enable and its complement at the
# inputs of its next-state gate.
set block_flops {}
foreach parity {0 1} weight_bit {0 8} {
  set weight [eco_inst "u_predict.u_tfilt.weight\[$weight_bit\]\$_DFFE_PP_"]
  set weight_next [eco_driver [eco_net $weight D] OAI22x*]
  set block_next [eco_new_net "u_predict.u_tfilt.eco_block_next$parity"]
  set flop [eco_flop "u_predict.u_tfilt.chroma_bypass\[$parity\]\$_DFFE_PP_" "u_predict.u_tfilt.eco_block_n$parity" $weight $block_next]
  eco_cell OAI22x1_ASAP7_75t_R "u_predict.u_tfilt.eco_block_mux$parity" $weight [dict create \
    A1 [eco_net $applied_flop QN] A2 [eco_net $weight_next A2] B1 [eco_net $weight_next B1] \
    B2 [eco_net $flop QN] Y $block_next]
  lappend block_flops $flop
}

# Carry the chroma flag of each row through the blender
# Row indices 8 to 11 are chroma. Bit 3 of the interpolator's last row index
# drives the blender's critical weight selection, so the flag is taken by an
# inverter of its own beside that register, and no gate on those paths gets a
# new load.
set index_flop [eco_inst {u_predict.u_interp.stage_index[11]$_DFF_P_}]
set chroma [eco_new_net u_predict.u_blend.eco_chroma]
eco_cell INVx1_ASAP7_75t_R u_predict.u_blend.eco_chroma_flag $index_flop [dict create A [eco_net $index_flop QN] Y $chroma]
set w1_sibling [eco_inst {u_predict.u_blend.w1_parity$_DFF_P_}]
set w1_flop [eco_flop {u_predict.u_blend.w1_chroma$_DFF_P_} u_predict.u_blend.eco_w1_chroma_n $w1_sibling $chroma]
set bl_next [eco_new_net u_predict.u_blend.eco_chroma_next]
set bl_sibling [eco_inst {u_predict.u_blend.bl_parity$_DFF_P_}]
set bl_flop [eco_flop {u_predict.u_blend.bl_chroma$_DFF_P_} u_predict.u_blend.eco_bl_chroma_n $bl_sibling $bl_next]
eco_cell INVx1_ASAP7_75t_R u_predict.u_blend.eco_chroma_inv $bl_sibling [dict create A [eco_net $w1_flop QN] Y $bl_next]

# Zero the weight of a bypassed chroma row
# keep is 0 for a chroma row of a block whose sampled bit is 1. Each bit of
# the weight register's next state is ANDed with it.
set parity_n [eco_net $bl_sibling QN]
set t1_first [eco_inst {u_predict.u_tfilt.t1_weight[0]$_DFF_P_}]
set parity [eco_net [eco_driver [eco_net $t1_first D] OAI22x*] B1]
if {[eco_net [eco_driver $parity INVx*] A] ne $parity_n} {
  utl::error FLW 947 "eco: the weight select does not take the block parity"
}
set select_n [eco_new_net u_predict.u_tfilt.eco_select_n]
set keep [eco_new_net u_predict.u_tfilt.eco_keep]
eco_cell AO22x1_ASAP7_75t_R u_predict.u_tfilt.eco_select_gate $t1_first [dict create A1 $parity \
  A2 [eco_net [lindex $block_flops 1] QN] B1 $parity_n B2 [eco_net [lindex $block_flops 0] QN] Y $select_n]
eco_cell OR2x2_ASAP7_75t_R u_predict.u_tfilt.eco_keep_gate $t1_first [dict create A [eco_net $bl_flop QN] \
  B $select_n Y $keep]
for {set bit 0} {$bit < 8} {incr bit} {
  set t1 [eco_inst "u_predict.u_tfilt.t1_weight\[$bit\]\$_DFF_P_"]
  set weight_bit [eco_net $t1 D]
  set kept [eco_new_net "u_predict.u_tfilt.eco_weight$bit"]
  eco_cell AND2x2_ASAP7_75t_R "u_predict.u_tfilt.eco_weight_gate$bit" $t1 [dict create A $weight_bit B $keep Y $kept]
  eco_rewire $t1 D $kept
}
puts "eco: [llength $eco_added] cells added by the change"
