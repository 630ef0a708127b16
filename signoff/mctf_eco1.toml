# mctf_eco1 sign-off configuration: luma-only filtering on the release 1.0 layout

include = "signoff/mctf_eco1.limits.toml"
name = "mctf_eco1"
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth/mctf.v"
def = "build/mctf_eco1_final.def"
gds = "build/mctf_eco1_final.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the change adds its flops to the chains of their sibling bits"

# Asynchronous resets, each through its own two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, asynchronous at the pin"

# Configuration and status crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_cross.cfg_request", "u_ring.u_cross.cfg_ack", "u_ring.u_cross.reload", "u_ring.u_cross.status_request", "u_ring.u_cross.status_ack"]
reason = "four-phase request and acknowledge, each through a two-flop mctf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_cross.cfg_hold", "u_ring.u_cross.status_hold"]
reason = "held data, loaded before the request rises and taken only after the synchronized request; bit 70 carries CHROMA_BYPASS"

# The change against the final database of release 1.0
# The eight new flops hang on the clock nets of their sibling bits, so they
# are new sinks of the clock tree and the only exception.
[frozen]
start = "build/mctf_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_ring.u_regs.chroma_bypass$_DFFE_PP_",
  "u_ring.u_cross.cfg_hold[70]$_DFF_P_",
  "u_ring.u_cross.cfg_received[70]$_DFF_P_",
  "u_ring.u_cross.cfg_chroma_bypass$_DFF_P_",
  "u_predict.u_tfilt.chroma_bypass[0]$_DFFE_PP_",
  "u_predict.u_tfilt.chroma_bypass[1]$_DFFE_PP_",
  "u_predict.u_blend.w1_chroma$_DFF_P_",
  "u_predict.u_blend.bl_chroma$_DFF_P_",
]
reason = "CTRL.CHROMA_BYPASS, its three crossing bits, the two per-block bits and the two per-row chroma flags are new flops of the change; no start cell is removed"

# What the change needs: 8 flops and 19 gates, no removed and no moved cell
[[goal]]
figure = "cells_added"
max = 27

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
