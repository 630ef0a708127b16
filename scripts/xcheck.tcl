# mctf four-state reset check

lassign $argv netlist folder simulator
set models [lrange $argv 3 end]
source [file join [file dirname [info script]] scan_shift_netlist.tcl]
file mkdir $folder

# Find the control outputs
# Every valid and ready output port is a control output.
puts "xcheck: reading $netlist"
read_netlist $netlist
set controls {}
foreach name [lsort [array names ports]] {
  if {[lindex $ports($name) 0] eq "output" && [regexp {_(valid|ready)$} $name]} {
    lappend controls $name
  }
}
if {[llength $controls] == 0} {
  puts "xcheck: FAIL, no valid or ready outputs found"
  exit 1
}
puts "xcheck: [llength $controls] control outputs: [join $controls {, }]"

# Write the testbench
# Every register starts unknown. Both resets are held for 8 ring_clk cycles,
# well past the 4 cycles each needs, with every input at 0 and every output
# ready, then 200 core cycles run. From 4 cycles after the release on, no
# control output may be unknown.
set checks [join [lmap name $controls {
  string cat "      if (\$isunknown($name)) begin\n" \
    "        unknown_$name++;\n" \
    "      end"
}] \n]
set counters [join [lmap name $controls {string cat "  int unknown_$name;"}] \n]
set reports [join [lmap name $controls {
  string cat "    \$display(\"xcheck: $name unknown in %0d cycles\", unknown_$name);\n" \
    "    if (unknown_$name != 0) failed++;"
}] \n]
set ready_lines {}
foreach name [lsort [array names ports]] {
  if {[lindex $ports($name) 0] eq "input" && [regexp {_ready$} $name]} {
    lappend ready_lines "    $name = 1'b1;"
  }
}
set bench [file join $folder xcheck_tb.sv]
set stream [open $bench w]
puts $stream "`timescale 1ps/1ps
module xcheck_tb;
[bench_ports]
$counters
  int failed;

  mctf dut (
[bench_connections]
  );

  always #472 clk = ~clk;
  always #5000 ring_clk = ~ring_clk;

  initial begin
    scan_en = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
[join $ready_lines \n]
    repeat (8) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    \$display(\"xcheck: resets released at %0t ps\", \$time);
    repeat (200) begin
      @(negedge clk);
$checks
    end
    failed = 0;
$reports
    if (failed != 0) begin
      \$error(\"xcheck: FAIL, %0d control outputs unknown after reset\", failed);
    end else begin
      \$display(\"xcheck: simulation PASS\");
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
puts "xcheck: simulating from an unknown start"
set log [file join $folder sim.log]
set status [catch {exec {*}$simulator -f $list_file --top xcheck_tb --seed 1 >& $log}]
set stream [open $log]
set output [read $stream]
close $stream
foreach line [split $output \n] {
  if {[string match "*xcheck:*" $line] || [string match -nocase "*error*" $line]} {
    puts $line
  }
}
if {$status != 0 || ![string match "*xcheck: simulation PASS*" $output]} {
  puts "xcheck: FAIL, see $log"
  exit 1
}
puts "xcheck: PASS"
