# mctf scan shift simulation

lassign $argv netlist folder simulator
set models [lrange $argv 3 end]
source [file join [file dirname [info script]] scan_shift_netlist.tcl]
file mkdir $folder
set chain_count 32

# Trace one step along a chain
# From a net, the chain goes on at a scan input, or through buffers and
# inverters to one, or to the chain's own scan output port. Returns
# {kind instance inversions}, where kind is flop, port or "".
proc next_stage {net out_port} {
  global loads cells pins
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 32 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach entry $frontier {
      lassign $entry net inversions
      if {$out_port in [names_of [net_of $net]]} {
        return [list port "" $inversions]
      }
      if {![info exists loads($net)]} continue
      foreach load $loads($net) {
        lassign $load instance pin
        set cell $cells($instance)
        if {$pin eq "SI"} {
          return [list flop $instance $inversions]
        }
        if {$pin eq "A" && [regexp {^(BUF|HB|INV)} $cell] && [info exists pins($instance,Y)]} {
          lappend next [list $pins($instance,Y) [expr {$inversions + [string match INV* $cell]}]]
        }
      }
    }
    set frontier $next
  }
  return [list "" "" 0]
}

# Trace every chain from scan_in to scan_out
puts "scan shift: reading $netlist"
read_netlist $netlist
set lengths {}
set inversions {}
set failures 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [net_of "scan_in\[$chain\]"]
  set flops 0
  set inverted 0
  set seen {}
  while {1} {
    lassign [next_stage $net "scan_out\[$chain\]"] kind instance steps
    incr inverted $steps
    if {$kind eq "port"} break
    if {$kind eq "" || [dict exists $seen $instance]} {
      puts "scan shift: FAIL, chain $chain breaks after $flops flops at net $net"
      incr failures
      break
    }
    dict set seen $instance 1
    incr flops
    # The scan flops of this kit have only QN, so each one inverts.
    incr inverted
    set net $pins($instance,QN)
  }
  lappend lengths $flops
  lappend inversions [expr {$inverted % 2}]
  puts [format "scan shift: chain %2d, %4d flops, %s" $chain $flops \
    [expr {$inverted % 2 ? "inverting" : "not inverting"}]]
}
if {$failures > 0} {
  puts "scan shift: FAIL, $failures chains could not be traced"
  exit 1
}

# Write the testbench
# Each chain shifts a 32-bit LFSR stream. At every falling edge from cycle L on,
# scan_out must carry the bit sent L cycles earlier, inverted for an odd chain.
set longest [tcl::mathfunc::max {*}$lengths]
set cycles [expr {$longest + 64}]
set bench [file join $folder scan_shift_tb.sv]
set stream [open $bench w]
puts $stream "`timescale 1ps/1ps
module scan_shift_tb;
[bench_ports]
  localparam int CHAINS = $chain_count;
  localparam int CYCLES = $cycles;
  int length \[CHAINS\] = '{[join $lengths {, }]};
  bit invert \[CHAINS\] = '{[join $inversions {, }]};
  logic \[CHAINS-1:0\] sent \[CYCLES\];
  logic \[31:0\] lfsr = 32'h1;
  int errors \[CHAINS\];
  int checked \[CHAINS\];
  int failed;

  mctf dut (
[bench_connections]
  );

  always #5000 clk = ~clk;
  always #5000 ring_clk = ~ring_clk;

  initial begin
    scan_en = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length\[chain\]) begin
          checked\[chain\]++;
          if (scan_out\[chain\] !== (sent\[cycle - length\[chain\]\]\[chain\] ^ invert\[chain\])) begin
            errors\[chain\]++;
          end
        end
      end
      lfsr = {lfsr\[30:0\], lfsr\[31\] ^ lfsr\[21\] ^ lfsr\[1\] ^ lfsr\[0\]};
      scan_in = lfsr;
      sent\[cycle\] = lfsr;
    end
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      \$display(\"scan shift: chain %0d, %0d bits checked, %0d wrong\", chain, checked\[chain\], errors\[chain\]);
      if (errors\[chain\] != 0 || checked\[chain\] == 0) failed++;
    end
    if (failed != 0) begin
      \$error(\"scan shift: FAIL, %0d chains lost bits\", failed);
    end else begin
      \$display(\"scan shift: simulation PASS\");
    end
    \$finish;
  end
endmodule"
close $stream

# Run the simulation on the netlist
set design [file join $folder mctf_rvt.v]
write_rvt_netlist $netlist $design
set files [concat [write_models $models $folder] [list $design $bench]]
set list_file [file join $folder files.f]
set stream [open $list_file w]
puts $stream [join $files \n]
close $stream
puts "scan shift: simulating $cycles cycles on [llength $lengths] chains"
set log [file join $folder sim.log]
set status [catch {exec {*}$simulator -f $list_file --top scan_shift_tb --seed 1 >& $log}]
set stream [open $log]
set output [read $stream]
close $stream
foreach line [split $output \n] {
  if {[string match "*scan shift:*" $line] || [string match -nocase "*error*" $line]} {
    puts $line
  }
}
if {$status != 0 || ![string match "*scan shift: simulation PASS*" $output]} {
  puts "scan shift: FAIL, see $log"
  exit 1
}
puts "scan shift: PASS"
