# Fleece-MCTF motion-compensated temporal denoiser, the specification's limits

kind = "block"
kit = "asap7"

# planned size of release 2.0: about 150,000 synthesized cells (release 1.x 132,770; the
# requirements' 50,000 placed instances was corrected at release 1.0's first synthesis)
cells = 150000

[limits]
ir_drop_pct = 3

[timing]
# longest bound on a clk to ring_clk crossing or an asynchronous input: one core period
max_delay_ns = 0.943

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# register ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# north: vectors and both source streams, abutting motion search block
[[timing.port]]
name = "n_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# south: denoised samples and refined vectors, abutting encoder core
[[timing.port]]
name = "s_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# west: reference stream from the frame-store fabric
[[timing.port]]
name = "w_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# east: register ring, on ring_clk
[[timing.port]]
name = "e_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# every other port in func, and every port in shift: half the 10 ns shift period
[[timing.port]]
name = "*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# 3 mW for each SRAM, added to its Liberty power
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram_256x64 = 3.0

# sustained throughput of the workload run at the 24-cycle block slot
# The slot gives 4,241 Msamples/s at 0.943 ns. The run's output window of 12,288 cycles at
# the slot also holds one strip turn with the first block's latency (about 300 cycles), which
# brings it to about 4,140. 8K60 needs 3,000.
[[goal]]
figure = "bench_output_msps"
min = 4000

# outline frozen at RTL freeze: die 461.70 x 135.00 um (core 457.38 x 130.68 um, 3.5:1, 52% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 62330
