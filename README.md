# Fleece-MCTF

`mctf` is the motion-compensated temporal denoiser of an 8K camera SoC's
encoder front end. For each 8x8 luma block it refines the motion search
block's integer vector to quarter-pel, predicts luma and chroma from the
previous denoised frame along its own vector and three neighbours' vectors,
blends the four predictions with a 16x16 raised-cosine window, and mixes the
result with the source by a weight taken from the block's SAD against a
programmed noise level. It is one flat hardened block on ASAP7 at 1.06 GHz,
with 16 window SRAMs and 6 vector SRAMs, in a 3.5:1 strip.

![Routed layout](doc/layout.png)

**Status: not signed off.** The block is routed to GDS with no router marker
and passes sign-off slack in both modes at SS, TT and FF, but it is about three
times its planned size, the workload misses the throughput goal, static IR
drop is 3.42% against 3%, 28 scan outputs lack a port buffer, and the
equivalence, deck and project checks have not been run on the routed database. RTL freeze has not
been declared. `signoff/pending` lists every open item with its figure.

## Targets and results

Figures come from runs 005 and 006 (records in `runs/`): the RTL and flow of
commit `8cb6693` with the constraint and ECO changes of commits `14c9491` and
`5706f38` (run 005), and the scan-stitch fix of commit `fe9e635` (run 006),
built to GDS and judged by `signoff` one group at a time. The two layouts
differ only in one net's name.

| target | requirement | measured | state |
|---|---|---|---|
| core clock, `func` | 0.943 ns at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | sign-off slack passes at SS, TT and FF | met |
| ring clock, scan shift | 10 ns | sign-off slack passes in `shift` at SS, TT and FF | met |
| hold | 8 ps uncertainty, SS and FF | sign-off hold slack passes | met |
| slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | 28 `scan_out` ports drive logic unbuffered | open |
| placed instances | about 50,000 | 135,702 after placement, 151,315 routed (no fill, decap or tap) | open: 3x the plan |
| synthesized cells | at most 150,000 (1.5 x the locked 100,000) | 120,957 (run 003) | met |
| starting utilization | 52% | 52.03% | met |
| core | 3.5:1, long edges north and south | 438.5 x 125.3 um | met |
| placed timing | WNS no worse than -47 ps at SS | -39.1 ps, TNS -787 ps (flow report) | met |
| core clock skew | 80 ps | 48.1 ps (own script, SS, extracted) | met |
| port-register skew | 35 ps from the mean | 14.0 ps | met |
| SLVT share | 25% of cells at most | 7.5% | met |
| manufacturability rules | trunks on M6/M7, padded cells apart, reserved M7 tracks empty | rules report passes | met |
| scan | 32 chains, full scan | all 32 chains shift on the final netlist | met |
| router markers, shorts, opens | none | 0 | met |
| throughput (goal) | 3,000 Msamples/s on the workload | 2,328 | open |
| unrelated vectors | slot stretches | 60.9 cycles a block | stated |
| read-to-output latency | 15 cycles | RTL assertion on every sample, never fired | met |
| bench, coverage, mutants | every run passes, 90% lines and branches, 26/30 and 14/20 | 15/15 items, coverage and mutants pass (3 survivors) | met |
| gate-level simulation | every run on the synthesized and final netlists | 22 of 22 run items pass from three random starts and all ones (run 006) | met |
| structure, crossings | no unlisted fighting driver; every crossing has its scheme | 6/6 and 5/5 (run 006) | met |
| equivalence of the placed netlist | proved | undecided when the budget runs out | open |
| power | workload at 0.943 ns | 184.2 mW, an estimate (typical-only SRAM views, 3 mW added per SRAM) | stated |
| static IR drop | 3% per rail | 3.42% VDD, 3.16% VSS, at the window banks (run 006) | open |
| DRC, LVS | no error beyond a stock block's | not run | open |

## Using it

You need the installed tools of the `chip` machine: the four tools that
`tools/README.rst` names (synthesis, place and route, simulation and
equivalence), OpenROAD-flow-scripts, Verilator, KLayout, Python 3 with NumPy
and pytest, and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | functional sign-off checks with coverage and mutants, model and unit tests, the flow through placement with its own check, equivalence, the early sign-off, and the own checks' fault inputs |
| `make synth floorplan place` | synthesis, floorplan, scan swap and stitching, placement |
| `make cts route finish eco` | clock tree, routing, GDS and the scripted ECO round |
| `make views` | hand-off views: GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC |
| `make own-checks` | rules report, skew, SLVT share, utilization, scan shift, four-state reset |
| `make signoff` | everything from a clean checkout, then `signoff run signoff/mctf.toml` and the own checks |

`build/` is where everything is built. Make it a link to a folder under
`/var/cache` before your first build.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the two SRAMs |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated test cases, unit tests, fault inputs of the own checks |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | flow settings and the Tcl hooks of every stage |
| `scripts/` | own checks and helpers |
| `tools/` | everything that names the four installed tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, microarchitecture, integration notes, review table |
| `runs/` | the table of runs and the records of those that decided something |
