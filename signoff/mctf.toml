# mctf sign-off configuration

include = "signoff/mctf.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mctf.v"
def = "build/mctf_final.def"
gds = "build/mctf_final.gds"

# Modes, both timed at the slow and fast corners
[[mode]]
name = "func"
sdc = ["constraints/mctf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mctf_shift.sdc"]

# SRAMs of the kit
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Scan is added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Asynchronous resets, each through its own two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, asynchronous at the pin"

# In shift the scan enables of the ring_clk registers are held at 1, so the
# ring_clk synchronizer stages shift and only the core reset is searched there
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "outside pin, asynchronous at the pin, through the same synchronizer as in func"

# The same hold is on the request flop, so the qualifier of the held set is not
# followed in shift, where only scan data moves
[[crossing]]
scheme = "other"
from = ["u_ring.u_cross.cfg_hold"]
modes = ["shift"]
reason = "shift mode moves only scan data; the set is qualified by the synchronized request, which the func entry below checks, and the ring_clk scan enables are held at 1 in shift"


# Configuration and status crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_cross.cfg_request", "u_ring.u_cross.cfg_ack", "u_ring.u_cross.reload", "u_ring.u_cross.status_request", "u_ring.u_cross.status_ack"]
reason = "four-phase request and acknowledge, each through a two-flop mctf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_cross.cfg_hold", "u_ring.u_cross.status_hold"]
reason = "held data, loaded before the request rises and taken only after the synchronized request"

# Further runs of the testbench, beyond the twelve that design.json may hold
[[extra_bench]]
top = "mctf_tb"
files = ["tb/mctf_case_pkg.sv", "tb/mctf_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=vec_lead"]
