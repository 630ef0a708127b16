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

**Status: not signed off.** RTL freeze is declared at commit `9459a49`, with
a die of 461.70 x 135.00 um. The frozen RTL is routed to GDS with no router
marker. Every sign-off check passes in both modes (`func` and `shift`) at SS,
TT and FF on run 008, except DRC, which failed on the grid's via stacks. Run
009 (commit `d58fb5f`, narrower M8 straps) passes DRC, LVS, slack,
electrical, layout, IR drop, power and gate-level simulation, but its
clocks, constraint, equivalence and crossing checks and the own checks were
not rerun. The checks were run one group at a time, not as one whole
`signoff run`, which needs more memory than the machine has at this size. The
block is about three times its planned size. `signoff/pending` lists every open item with its figure.

## Targets and results

Figures come from run 008 (record in `runs/`): the RTL of commit `9459a49`
and the flow of commit `cae3621`, built from synthesis to GDS with the ECO
round and judged by `signoff` one group at a time. Slack figures are
sign-off's, at the worst corner of each.

| target | requirement | measured | state |
|---|---|---|---|
| core clock, `func` | 0.943 ns at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | setup slack +17.2 ps at SS, +137 ps at TT, +201 ps at FF | met |
| hold | 8 ps uncertainty, SS and FF | hold slack +24.5 ps at SS, +10.8 ps at FF | met |
| ring clock, scan shift | 10 ns | `shift` setup slack +718 ps, hold +10.8 ps | met |
| slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | 13 of 13 items | met |
| placed instances | about 50,000 | 145,205 after placement, 164,313 routed (no fill, decap or tap) | open: 3x the plan |
| synthesized cells | at most 150,000 (1.5 x the locked 100,000) | 132,047 | met |
| starting utilization | 52% | 51.90% | met |
| outline | 3.5:1, long edges north and south | core 457.38 x 130.68 um, die 461.70 x 135.00 um, frozen | met |
| core clock skew | 80 ps | 36.9 ps (own script, SS, extracted) | met |
| port-register skew | 35 ps from the mean (sign-off 47 ps) | 10.2 ps (own script), 14.5 ps (sign-off) | met |
| SLVT share | 25% of cells at most | 7.1% | met |
| manufacturability rules | trunks on M6/M7, padded cells apart, reserved M7 tracks empty | rules report passes: 0 trunk segments below M6, 0 abutting padded pairs, 0 shapes on 1,804 reserved tracks | met |
| scan | 32 chains, full scan | all 32 chains shift on the final netlist | met |
| router markers, shorts, opens | none | 0 | met |
| throughput (goal) | 3,000 Msamples/s on the workload | 3,073 | met |
| unrelated vectors | slot stretches | 58.8 cycles a block | stated |
| read-to-output latency | 15 cycles | RTL assertion on every sample, never fired | met |
| bench, coverage, mutants | every run passes, 90% lines and branches | 15/15 items, coverage and mutants pass; one survivor left (`mctf_ring_cross.sv` line 267), whose change the specification leaves free | met |
| gate-level simulation | every run on the synthesized and final netlists | 22 of 22 | met |
| equivalence, RTL match | proved | sign-off's `equiv` and `rtl` pass (3,598 of 101,688 RTL-match points on 20,000 random cycles); the CI proof (`make equiv`) proves run 009's placed netlist equal to the RTL with `scan_en` at 0, scan outputs left out | met |
| structure, crossings | no unlisted fighting driver; every crossing has its scheme | 6/6 and 5/5 | met |
| power | workload at 0.943 ns | 196.2 mW, an estimate (typical-only SRAM views, 3 mW added per SRAM) | stated |
| static IR drop | 3% per rail | 2.01% VDD, 2.10% VSS (run 009: 2.02%, 1.69%) | met |
| LVS | no error beyond a stock block's | 7 of 7 (metal traced to pins, SRAMs as black boxes) | met |
| DRC | no error beyond a stock block's | run 008: 331 markers of M6.W.2 and 125 of V7.M7.EN.1 at the grid's via stacks; run 009: passes | met on run 009 |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | written by `make views` from the ECO database | met |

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
| `make picture` | the layout picture above, from the final DEF |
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
