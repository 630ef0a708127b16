# Fleece-MCTF

`mctf` is the motion-compensated temporal denoiser of an 8K camera SoC's
encoder front end. For each 8x8 luma block it refines the motion search
block's integer vector to quarter-pel, predicts luma and chroma from the
previous denoised frame along its own vector and three neighbours' vectors,
blends the four predictions with a 16x16 raised-cosine window, and mixes the
result with the source by a weight taken from the block's SAD against a
programmed noise level. It is one flat hardened block on ASAP7 at 1.06 GHz,
with 16 window SRAMs and 6 vector SRAMs, in a 3.5:1 strip.

![Routed layout of release 2.1, run 030](doc/layout.png)

**Status: release 2.1 is signed off.** Release 2.1 is commit `c13d42f`,
tagged `v2.1`. One `make signoff SIGNOFF_FLAGS=--release` from a clean clone
of that commit (run 031) gave `SIGNOFF PASS mctf: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults` with the release bars in force, the
throughput goal met (4,119.7 Msamples/s against 4,000) and every own check passing on its database.
Release 2.1 offers `s_vec` up to three vectors ahead of `s_out` without
waiting for `s_out`, as the interface page requires, and times `scan_en` in
`shift` against its 5 ns budget. Function, ports, registers, clocks, modes,
SRAMs, macro and pin placement, outline and throughput are release 2.0's.
`tb/pending` is empty.

Release 2.0 is commit `67b460f`, tagged `v2.0` (run 029).
Release 1.1 is commit `d0e4d55`, tagged `v1.1`, and release 1.0 is commit
`d9adb97`, tagged `v1.0`. Each release rebuilds from its own commit: clone
the repository, check out the commit, link `build/` to an empty folder and
run `make signoff SIGNOFF_FLAGS=--release`. Releases 2.0 and 2.1 were built
with `SIGNOFF_JOBS=4 THREADS=4` in about two hours, and the flow repeats exactly
at a fixed thread count. Release 1.1 takes about four hours, since it builds
release 1.0's database and the change on it, and judges both. Tags may not travel
with every copy of the repository, so the text names the commits.

## Release 2.1

Release 2.1 changes two things of release 2.0, each with its test. The vector
store reads each block's own entry for the `s_vec` queue as soon as
refinement has written it, instead of waiting for the interpolator's
neighbour reads, and passes it on at most three vectors ahead of the blocks
started on `s_out`. The bench run `vec_lead` (an encoder that takes block
`k`'s first beat only once vector `k + 2` has been offered) hung release 2.0
at block 7 and passes on release 2.1 at 4 and 3 lanes. `scan_en` is left
free in `shift`, and sign-off times it there on `clk` to every `clk` scan
enable and clock gate, while `make scan-en-ring` times its branch to the 323
`ring_clk` scan enables, which sign-off holds at 1 (integration notes,
section "Scan"). Both needed a new layout (run 030). The records are
`runs/030-release-2.1-layout.rst` and `runs/031-release-2.1.rst`.

| figure | release 2.0 | release 2.1 | source |
|---|---|---|---|
| sign-off verdict, release bars | `SIGNOFF PASS mctf`, 29 passed | `SIGNOFF PASS mctf`, 29 passed | runs 029 and 031 |
| `vec_lead` (encoder waits for the vector two blocks on) | hangs at block 7, vector 9 never offered | passes at 4 and 3 lanes, largest `s_vec` lead 3 | run 030 |
| `scan_en` in `shift`, setup at SS, hold at FF | not timed (case analysis in both modes) | `clk` branch +1,950.2 ps, +35.2 ps (sign-off); `ring_clk` branch +2,875.1 ps, +619.9 ps (own check) | run 030 |
| workload, `FIGURE output_msps` | 4,119.7 Msamples/s | 4,119.7 Msamples/s (goal 4,000, met) | runs 029 and 031 |
| unrelated vectors, `FIGURE cycles_per_block` | 38.1 | 38.1 (aim 36, missed) | runs 029 and 031 |
| synthesized cells (sign-off's count), cell area at synthesis | 154,103, 25,332 um2 | 154,729, 25,400 um2 | runs 029 and 030 |
| starting and final utilization in the frozen outline | 59.49%, 70.93% | 59.61% (60% at most, met), 70.55% | runs 029 and 030 |
| setup slack, `func`, SS / TT / FF | +32.2 / +145.6 / +177.2 ps | +49.7 / +161.7 / +201.9 ps | runs 029 and 031 |
| hold slack, `func`, SS / TT / FF | +26.7 / +21.5 / +13.4 ps | +25.3 / +18.6 / +12.5 ps | runs 029 and 031 |
| `shift` setup at SS, hold at FF | +701.2 ps, +13.4 ps | +722.6 ps, +12.5 ps | runs 029 and 031 |
| `clk` insertion delay mean at SS and FF, skew at SS (own script) | 484.7 ps, 283.2 ps, 68.0 ps | 394.8 ps, 244.7 ps, 48.5 ps | runs 029 and 030 |
| routed cells, cell area | 201,372, 32,169 um2 | 198,900, 31,945 um2 | runs 029 and 031 |
| power on the workload, IR drop (estimates) | 210.8 mW, 2.15% | 211.1 mW, 2.40% | runs 029 and 031 |
| scan chains | 1,352 to 1,354 flops, 321 on `ring_clk` | 1,354 to 1,356 flops, 321 on `ring_clk` | runs 029 and 030 |
| run time, peak memory of the whole run | 6,134 s, 30.0 GiB at four jobs | 7,245 s, 30.3 GiB at four jobs | runs 029 and 031 |

The integration notes, section "Release 2.1", say what changes for the chip's
integrator.

## Release 2.0

Release 2.0 holds release 1.1's sources with its change folded in and the
release 2.0 RTL: refinement in two engines (half-pel and quarter-pel, each
with its own 6-tap array and SAD rows), a half-pel pass that follows a
region's rows as they arrive, refinement reads that start once the region's
own words are in the window and are held at the interface's lead over
`n_bsrc`, the bank scheduler serving refinement reads ahead of new fill
beats, the fill writing the next strip's first columns ahead of the strip
turn, and the interpolator reading every prime ahead into a second set of row
buffers. The cycle accounting of runs 020 and 022 decided these changes. The
table compares it with release 1.1; the figures come from the runs named
beside them (records in `runs/`).

| figure | release 1.1 | release 2.0 | source |
|---|---|---|---|
| sign-off verdict, release bars | `SIGNOFF PASS mctf_eco1`, 30 passed | `SIGNOFF PASS mctf`, 29 passed | runs 019 and 029 |
| workload, `FIGURE output_msps` | 3,073.3 Msamples/s | 4,119.7 Msamples/s (goal 4,000, met) | run 029 |
| blending-only row, blended and refined row | 30.3, 35.0 cycles a block | 24.00, 24.80 cycles a block | run 025 |
| unrelated vectors, `FIGURE cycles_per_block` | 58.8 | 38.1 (aim 36, missed) | run 029 |
| strip turn of the workload | 261 cycles | 160 cycles | run 025 |
| synthesized cells (sign-off's count), cell area at synthesis | 132,229, 20,924 um2 | 154,103, 25,332 um2 (planned 150,000) | runs 019 and 029 |
| starting and final utilization in the frozen outline | 52.0%, 60.50% | 59.49% (60% at most, met), 70.93% | runs 019 and 029 |
| placed WNS at SS, before the clock tree | -53.3 ps | -115.4 ps, closed by repair after the tree | run 028 |
| setup slack, `func`, SS / TT / FF | +39.0 / +165.0 / +216.7 ps | +32.2 / +145.6 / +177.2 ps | runs 019 and 029 |
| hold slack, `func`, SS / TT / FF | +33.7 / +23.0 / +9.0 ps | +26.7 / +21.5 / +13.4 ps | runs 019 and 029 |
| `shift` setup at SS, hold at FF | +729.7 ps, +9.0 ps | +701.2 ps, +13.4 ps | runs 019 and 029 |
| routed cells, cell area | 164,696, 25,935 um2 | 201,372, 32,169 um2 | runs 019 and 029 |
| power on the workload, IR drop (estimates) | 196.4 mW, 2.02% | 210.8 mW, 2.15% | runs 019 and 029 |
| coverage, mutants | 99.89% / 99.86%, 30 of 30 and 20 of 20 | 100% / 99.76%, 28 of 30 and 19 of 20 (bars met) | runs 019 and 029 |
| scan chains | 1,064 to 1,069 flops, 321 on `ring_clk` | 1,352 to 1,354 flops, 321 on `ring_clk` | runs 019 and 029 |
| run time, peak memory of the whole run | 7,156 s, 28.0 GiB at three jobs | 6,134 s, 30.0 GiB at four jobs | runs 019 and 029 |

Release 2.0's hand-off views are those that `make views` wrote into
`build/handoff` in the release build of run 029: GDS, abstract LEF, DEF,
netlist, Liberty for `func` and `shift` and SPEF at SS, TT and FF, SDC and
the rules report, with a manifest. The outline check and the timing model
check pass on them.

## Release 1.0

Release 1.0 is commit `d9adb97`, tagged `v1.0`. Its hand-off views are those
of run 017, built by `make views` from the database that both sign-off runs
judged: GDS, abstract LEF, DEF, netlist, Liberty and SPEF for SS, TT and FF,
SDC for `func` and `shift`, and the rules report, with a manifest. The
outline check and the timing model check pass on them. The record in
`runs/017-release-1.0.rst` gives both verdicts, the manifest and what stays
open. Commits after the tag change the testbench and its list of runs, the
own checks' scripts, the default of `make signoff` (it now compares its
figures with `runs/signoff.csv`) and the documents, not the RTL, the
constraints or the layout scripts.

### Release 1.0's targets and results

These are release 1.0's targets and figures. Figures come from run 017
(record in `runs/`): one `make signoff` of the release commit `d9adb97` from a clean clone, from synthesis through the ECO
round to the hand-off views, then one whole `signoff run` at three jobs and
the own checks. They equal those of run 016 (commit `280d221`), which the
`record` check confirms. Run 019, the release build of commit `d0e4d55`,
judged the same layout again with the release bars and gave the same figures
and own check lines, its Liberty views checked at TT too. Slack figures are
sign-off's, at the worst corner of each. Release 1.1's figures are in its
section below.

| target | requirement | measured (run 017) | state |
|---|---|---|---|
| core clock, `func` | 0.943 ns at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | setup slack +39.0 ps at SS, +164.8 ps at TT, +216.9 ps at FF | met |
| hold | 8 ps uncertainty, SS and FF | hold slack +33.7 ps at SS, +23.0 ps at TT, +9.0 ps at FF | met (0.4 ps under run 009's +9.4 ps, see below) |
| ring clock, scan shift | 10 ns | `shift` setup slack +729.7 ps at SS, hold +9.0 ps at FF | met |
| slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | 13 of 13 items, worst slew 0.274 ns of 0.32 at SS | met |
| clocks | a built tree, clock pin slew, port registers within 5% of the period | 16 of 16 items: clock pin slew 36.4 ps of 60 at TT, `clk` port registers 25.4 ps from their mean at SS (limit 47.2 ps) | met |
| size | planned size corrected after the first synthesis: about 132,000 synthesized, 145,000 placed and 165,000 routed instances | 132,770 synthesized cells (sign-off's count), 164,669 routed instances (no fill, decap or tap), 25,930 um2 of cells | met |
| synthesized cells | at most 150,000 (1.5 x the locked 100,000) | 132,770 | met |
| outline (goal) | die at most 62,330 um2, frozen at RTL freeze | 62,330 um2 (461.70 x 135.00 um), core 457.38 x 130.68 um | met |
| starting utilization | 52% | 52.08% (own script); 60.49% in the final layout | met |
| core clock skew | 80 ps | 51.6 ps over 32,999 registers (own script, SS, extracted) | met |
| port-register skew | 35 ps from the mean (sign-off 47 ps) | 27.1 ps over 959 port registers (own script), 25.4 ps (sign-off) | met |
| SLVT share | 25% of cells at most | 8.0% (13,138 of 164,669 cells) | met |
| manufacturability rules | trunks on M6/M7, padded cells apart, reserved M7 tracks empty | rules report passes on the routed database: 803 trunk nets with 0 segments below M6, 84,233 padded cells with 0 pairs closer than their padding, 0 shapes on 1,804 reserved tracks | met |
| scan | 32 chains, full scan | all 32 chains of 1,064 to 1,067 flops (319 on ring_clk) shift on the final netlist (own script) | met |
| router markers, shorts, opens | none | 0 router markers; LVS finds 0 shorts and 0 opens of 176,556 nets | met |
| throughput (goal) | 3,000 Msamples/s on the workload | 3,073.3 Msamples/s; 58.8 cycles a block with unrelated vectors | met |
| read-to-output latency | 15 cycles | RTL assertion on every output sample in every bench run, never fired | met |
| bench, coverage, mutants | every run passes, 90% lines and branches, mutants caught | 16 of 16 items; lines 99.89%, branches 99.86%; mutants 30 of 30 and 20 of 20 in control logic, no survivor | met |
| gate-level simulation | every run on the synthesized and final netlists | 24 of 24 items (12 runs on each netlist from three random starts and all ones) | met |
| equivalence, RTL match | proved | sign-off's `equiv` (6 of 6) and `rtl` (7 of 7; 3,492 of 101,700 compare points on 20,000 random cycles) pass; the CI proof (`make equiv`) proves the placed netlist equal to the RTL with `scan_en` at 0 | met |
| structure, crossings | no unlisted fighting driver, every crossing with its scheme | 6 of 6 and 5 of 5 items | met |
| power | workload at 0.943 ns | 196.4 mW on the workload run, an estimate (typical-only SRAM views, 3 mW added per SRAM) | stated |
| static IR drop | 3% per rail | 2.02% VDD, 1.70% VSS (ideal supplies on the M9 pins) | met |
| LVS | no error beyond a stock block's | 7 of 7 (metal traced to the cells' pins, SRAMs as black boxes; the kit has no LVS deck) | met |
| DRC | no error beyond a stock block's | 0 markers beyond the 75,666 in 14 rules that stock blocks break too, on 132 of the die's 658 windows that the deck draws | met |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, rules report, all within the frozen outline | written by `make views` into `build/handoff` with a manifest; outline check passes (LEF, GDS and DEF all 461.70 x 135.00 um); each Liberty view within 0.7 ps of flat timing at every interface (SS and FF in the release run, TT too with the scripts of `8f9ae05`) | met |
| CI | about 20 minutes | release 1.1: 11 min 40 s for `.ci/run` on a clean clone of `f939627` with an empty HOME | met |

## Release 1.1

Release 1.1 is release 1.0 with `CTRL` bit 1, `CHROMA_BYPASS`: with it and
`FILTER_EN` at 1, Cb and Cr leave unfiltered and luma is filtered as before.
It was made as a functional ECO. At commit `d0e4d55` the release's RTL,
constraints and layout scripts are those of release 1.0, so `make` builds the
release 1.0 database. The change is a patch in `eco/`
(RTL, model, cases and testbench) that `make eco1-src` applies to a copy,
which is synthesized with the block's script, and a script on the routed
database (`eco/luma_only.tcl`, run by `flow/eco_change.tcl` in the flow
variant `eco1`) that adds 8 scan flops and 19 gates beside their sibling bits
and removes or moves no cell. The equivalence tool proves the final netlist
of the change equal to the patched RTL (`make eco1-equiv`). Since then
the patch has been folded into the sources on main, and `eco/` and the
configuration `mctf_eco1` are found only in the release commit.

Release 1.1 is commit `d0e4d55`, tagged `v1.1`. Its hand-off views are
those that `make views` wrote into `build/eco1/handoff` in the release build
of run 019, with `shift` Liberty views at SS, TT and FF beside the `func`
ones. The table gives that build's figures. The `record` check found each
equal to run 018's.

| figure | release 1.0 (run 019, as run 017) | release 1.1 (run 019) |
|---|---|---|
| sign-off verdict, release bars | `SIGNOFF PASS mctf`, 29 passed | `SIGNOFF PASS mctf_eco1`, 30 passed |
| setup slack, `func`, SS / TT / FF | +39.0 / +164.8 / +216.9 ps | +39.0 / +165.0 / +216.7 ps |
| hold slack, `func`, SS / TT / FF | +33.7 / +23.0 / +9.0 ps | +33.7 / +23.0 / +9.0 ps |
| `shift` setup at SS, hold at FF | +729.7 ps, +9.0 ps | +729.7 ps, +9.0 ps |
| frozen check against release 1.0 | - | 7 of 7: 27 cells added, 0 removed, 0 resized, 0 moved, 83 nets routed again |
| routed instances, cell area | 164,669, 25,930 um2 | 164,696, 25,935 um2 |
| DRC beyond stock rules, LVS | 0, 7 of 7 | 0, 7 of 7 |
| power, IR drop (estimates) | 196.4 mW, 2.02% | 196.4 mW, 2.02% |
| own checks | all pass | all pass, `shift` views included in the timing model check |
| bench, coverage, mutants, gate level | 16 of 16; 99.89% / 99.86%; 30 of 30, 20 of 20; 24 of 24 | the patched copy's: 16 of 16; 99.89% / 99.86%; 30 of 30, 20 of 20; 24 of 24 |
| equivalence of the final netlist | - | EQUIVALENT to the patched RTL (`make eco1-equiv`) |
| scan chains | 1,064 to 1,067 flops, 319 on `ring_clk` | 1,064 to 1,069 flops, 321 on `ring_clk` |
| hand-off views | `build/handoff` | `build/eco1/handoff` |
| run time, peak memory of the whole run at three jobs | 6,897 s, 25.5 GiB | 7,156 s, 28.0 GiB |

The record `runs/018-eco1-luma-only.rst` gives the edits, what failed on the
way and the figures before and after, and `runs/019-release-1.1.rst` the
release run. The integration notes, section "Release 1.1", say what changes
for the chip's integrator.

## Targets and results

These are release 2.1's figures against the requirements' targets. They come
from run 031 (record in `runs/`): one `make signoff SIGNOFF_FLAGS=--release`
of the release commit `c13d42f` from a clean clone, from synthesis through
the ECO round to the hand-off views, then one whole `signoff run --release`
at four jobs and the own checks on its database. The layout is run 030's (the
same DEF and netlist), and the `record` check confirms the figures that
`runs/signoff.csv` holds from run 030's recording runs (21 of 21). Slack
figures are sign-off's, at the worst corner of each. Rows marked run 030 come
from own scripts on that build. Release 1.0's and 1.1's figures are in their
sections.

| target | requirement | measured (run 031) | state |
|---|---|---|---|
| core clock, `func` | 0.943 ns at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | setup slack +49.7 ps at SS, +161.7 ps at TT, +201.9 ps at FF | met |
| hold | 8 ps uncertainty, SS and FF | hold slack +25.3 ps at SS, +18.6 ps at TT, +12.5 ps at FF | met |
| ring clock, scan shift | 10 ns | `shift` setup slack +722.6 ps at SS, hold +12.5 ps at FF | met |
| scan port budgets in `shift` | 5 ns against the chain's clock | `scan_en` to 42,126 `clk` scan enables and clock gates: setup +1,950.2 ps at SS, hold +35.2 ps at FF (sign-off); to the 323 `ring_clk` ones: +2,875.1 ps, +619.9 ps (own check, run 030) | met |
| slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | 13 of 13 items, worst slew 0.260 ns of 0.32 at SS | met |
| clocks | a built tree, clock pin slew, port registers within 5% of the period | 16 of 16 items: clock pin slew 43.8 ps of 60 at TT, `clk` port registers 30.9 ps from their mean at SS (limit 47.2 ps) | met |
| size | planned size of release 2.x: about 150,000 synthesized cells | 154,729 synthesized cells (sign-off's count; 154,222 with buffers and ties aside), 198,900 routed cells (no fill, decap or tap), 31,945 um2 of cells | over the plan by 3.2%, within the bar |
| synthesized cells | at most 225,000 (1.5 x the locked 150,000), buffers and ties aside | 154,222 | met |
| outline (goal) | die at most 62,330 um2, frozen at RTL freeze | 62,330 um2 (461.70 x 135.00 um), core 457.38 x 130.68 um | met |
| starting utilization | 52% sized the frozen outline from release 1.0's netlist; release 2.x's plan allows 60% at most | 59.61% (own script); 70.55% in the final layout | met (60% plan) |
| core clock skew | 80 ps | 48.5 ps over 41,991 registers (own script, SS, extracted); 46.5 ps (sign-off) | met |
| port-register skew | 35 ps from the mean (sign-off 47 ps) | 17.6 ps over 961 port registers (own script), 30.9 ps over 41,991 in `shift` and 18.0 ps over 1,010 in `func` (sign-off) | met |
| SLVT share | 25% of cells at most | 7.1% (14,138 of 198,900 cells) | met |
| manufacturability rules | trunks on M6/M7, padded cells apart, reserved M7 tracks empty | rules report passes on the routed database: 1,459 trunk nets with 0 segments below M6, 101,191 padded cells with 0 pairs closer than their padding, 0 shapes on 1,804 reserved tracks | met |
| scan | 32 chains, full scan | all 32 chains (31 of 1,354 to 1,356 flops, one of 321 on `ring_clk`) shift on the final netlist (own script) | met |
| router markers, shorts, opens | none | 0 router markers; LVS finds 0 shorts and 0 opens of 213,261 nets | met |
| throughput (goal) | 4,000 Msamples/s on the workload (release 2.0) | 4,119.7 Msamples/s; 38.1 cycles a block with unrelated vectors (aim 36) | met; aim missed |
| `s_vec` lead | offered without waiting for `s_out`, at most three ahead | `vec_lead` passes at 4 and 3 lanes (largest lead 3 offered and 3 taken); every bench run checks the lead and the first-beat rule | met |
| read-to-output latency | 15 cycles | RTL assertion on every output sample in every bench run, never fired | met |
| bench, coverage, mutants | every run passes, 90% lines and branches, mutants caught | 16 of 16 items; lines 100%, branches 99.65%; mutants 28 of 30 (bar 85%) and 19 of 20 in control logic (bar 70%), three survivors listed below | met |
| gate-level simulation | every run on the synthesized and final netlists | 24 of 24 items (12 runs on each netlist from three random starts and all ones) | met |
| equivalence, RTL match | proved | sign-off's `equiv` (6 of 6) and `rtl` (7 of 7; 2,819 of 128,682 compare points on 20,000 random cycles) pass; the CI proof (`make equiv`) proves the placed netlist equal to the RTL with `scan_en` at 0 | met |
| structure, crossings | no unlisted fighting driver, every crossing with its scheme | 6 of 6 and 9 of 9 items (the `shift` entry of the held set is taken on its reason and not verified) | met |
| power | workload at 0.943 ns | 211.1 mW on the workload run, an estimate (typical-only SRAM views): SRAMs 132.4, sequential 37.7, combinational 26.9, clock 14.1 mW | stated |
| static IR drop | 3% per rail | 2.40% VDD, 1.71% VSS (estimate) | met |
| LVS | no error beyond a stock block's | 7 of 7 (metal traced to the cells' pins, SRAMs as black boxes; the kit has no LVS deck) | met |
| DRC | no error beyond a stock block's | 0 markers beyond the 80,464 in 13 rules that stock blocks break too, on 132 of the die's 658 windows that the deck draws | met |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, rules report, all within the frozen outline | written by `make views` into `build/handoff` with a manifest; outline check passes (LEF, GDS and DEF all 461.70 x 135.00 um); each Liberty view within 0.7 ps of flat timing at every interface, `func` and `shift` at SS, TT and FF (108 comparisons) | met |
| CI | about 20 minutes | 20 min 53 s for `.ci/run` on a clean clone of `b82e5e0` with an empty HOME, exit 0, no listed miss (23 min 37 s on `47bdfd5` beside a sign-off run) | met, just over the aim |

## What stays open

Release 2.1 (signed off in run 031; each item below is a weakness or an aim
that the release does not meet, not a failed check):

- The unrelated run gives 38.1 cycles a block against the aim of 36, set by
  the row sequencer's read placement (runs 022 and 025).
- Synthesis gives 154,729 cells (sign-off's count) against the planned
  150,000, within sign-off's size bar. Placed WNS moves with each synthesis
  of the same RTL (between -44 and -126 ps in runs 026, 028 and 030), and the
  repair after the tree closes it.
- The tree's repair adds 12,913 hold buffers (run 030) and the ECO round a
  few more; run 027 found most of them on the scan path between neighbouring
  flip-flops.
- Three mutants survive the bench (CI on commit `47bdfd5`, as in run 029):
  the fill's refinement limit (`mctf_win_fill.sv` line 75) and the row
  sequencer's planning flag (`mctf_rdseq.sv` line 779), which the unit tests
  `tests/unit/run_fill.sh` and `run_liveness.sh` catch, and the sign test of
  a half-pel centre sum (`mctf_refine_array.sv` line 17), which
  `tests/unit/run_centre_clip.sh` proves equal to the RTL, so no test can
  catch it.
- Sign-off's `rtl` check is not a full proof: 2,819 of 128,682 compare
  points (among them bits of the window fill's size registers) rest on
  20,000 random cycles (run 031; release 2.0: 323 of 128,520). Its `equiv`
  check compares with `scan_en` at 0 only.
- The bench run `vec_lead` is an extra bench of `mctf_tb`, because the
  design's list holds the twelve runs that sign-off allows. Sign-off runs it
  in its coverage and mutants checks (CI), not at a release, so the release
  run did not run it; `make vec-lead` runs it at 4 and 3 lanes, and CI runs
  that too.
- Sign-off times `scan_en` in `shift` on `clk` only and holds the 323 scan
  enables of the `ring_clk` registers and clock gates at 1, because it would
  count `scan_en` on `clk` as a crossing into `ring_clk` and bound it at one
  core period. The own check `make scan-en-ring` times that branch on
  `ring_clk` instead (+2,875.1 ps setup at SS, +619.9 ps hold at FF, run 030).
- In the bench every `s_vec` entry comes from the vector store's own reads,
  which always run ahead of the neighbour reads there. The path in which a
  neighbour read takes the entry (`mctf_vstore.sv` line 366, the one branch
  that coverage lists for the store) runs only in the store's unit test.
- The bench's search model keeps a lead of `j + BW + 3` blocks, one above
  the interface's minimum of `j + BW + 2`, so the minimum itself is not run.
- Synthesis warns that the store's s_vec word select (`mctf_vstore.sv` line
  329) can index past its six banks, as two older selects in the
  interpolator and the temporal filter can. The select never exceeds 5,
  because a row slot is at most 2, and the CI proof and sign-off's `equiv`
  pass.
- The bench's two `rst_n` sweeps across a configuration transfer have never
  taken the branch that accepts the old set (see the item for releases 1.0
  and 1.1 below).
- Figures that rest on the SRAMs' typical-only views (SRAM paths, power, IR
  drop) are estimates, and the hand-off SPEF is the flow's extraction, not
  sign-off's.

Releases 1.0 and 1.1:

- Hold at FF is +9.0 ps, on an SRAM write-data pin
  (`g_wbank[11].u_sram.u_macro/wd_in[42]`). It meets the specification, but
  it is 0.4 ps under run 009's +9.4 ps, and the ECO round, which aims at
  14 ps, reached +11.9 ps in the flow's own timing.
- The largest refinement lead is derived and measured on one case; every bench
  run checks the stated limit.
- Release 1.0 has no `shift` timing view; release 1.1's hand-off folder
  has one at SS, TT and FF. The hand-off SPEF is the flow's extraction, not
  sign-off's.
- The bench's two `rst_n` sweeps across a configuration transfer accept
  either the old or the new set in the next frame, and no offset gave the old
  one, so that branch of the check has not run. Every offset lies after the
  write has left the testbench, and by the interface page the old set needs
  the core's reload request to reach the ring side before the write lands, so
  a sweep that starts before the write would be needed (reasoning, not run).
  The testbench is locked for release 2.0, so this stays a weakness of the
  bench.
- The `clk` chains of release 1.1 spread over 1,064 to 1,069 flops, against
  1,064 to 1,067, because the change put two flops into chain 30, beside
  their siblings.
- Figures that rest on the SRAMs' typical-only views (SRAM paths, power, IR
  drop) are estimates.
- Since the release, the bench has the run `park` (review row D4), a core
  reset window check that follows the interface page, and a ring reset sweep
  that includes resets 1 to 3 `clk` edges after the ring edge. The functional
  checks pass with them (bench 16 of 16, mutants 30 of 30 and 20 of 20), and
  gate-level simulation passes 24 of 24 on the release build's netlists with
  them (`signoff run --only gatesim` with the testbench of commit `e88d2dc`,
  2,937 s at two jobs). They are not part of the 1.0 release run.

The records of runs 001 to 031 are in `runs/`, and the review findings in
`doc/design_review.rst`.

## Using it

You need the installed tools of the `chip` machine: the four tools that
[`tools/README.rst`](tools/README.rst) names (synthesis, place and route,
simulation and equivalence), OpenROAD-flow-scripts, Verilator, KLayout,
Python 3 with NumPy and pytest, and the `signoff` command, which is the
project's sign-off and which the project needs to build and to pass CI.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | functional sign-off checks with coverage and mutants, model and unit tests and the random-start reset runs, beside the flow through placement with its own check, equivalence and the early sign-off, then the own checks' fault inputs |
| `make synth floorplan place` | synthesis, floorplan, scan swap and stitching, placement |
| `make cts route finish eco` | clock tree, routing, GDS and the scripted ECO round |
| `make views` | the hand-off folder `build/handoff`: GDS, abstract LEF, DEF, Liberty and SPEF per corner for `func` and `shift`, netlist, SDC, rules report and a manifest |
| `make outline timing-model` | the hand-off folder against the frozen outline, and each Liberty view against flat timing at SS, TT and FF, `shift` included |
| `make interface-slack` | each interface's worst slack in the flat block at SS and FF, timed as signed off, for the integration notes |
| `make own-checks` | rules report, skew, SLVT share, utilization, scan shift, four-state reset, `scan_en` to the `ring_clk` registers in `shift` (`make scan-en-ring`), outline, timing model |
| `make faults` | each own check on a broken input, where it must fail |
| `make reset-random` | the reset runs of the bench from random start states |
| `make vec-lead` | the bench run `vec_lead` at 4 and 3 lanes, which sign-off runs only as an extra bench (its coverage and mutants checks, not at a release), since the design's list holds the twelve runs that sign-off allows |
| `make accounting accounting-fault` | the cycle accounting of the bench's `workload` and `unrelated` runs by unit and cause into `build/accounting` (runs 020 and 022), and the same probe with broken tallies, where it must fail |
| `make picture` | the layout picture above, from the final DEF |
| `make signoff` | everything from a clean checkout through the ECO round and the hand-off views, then one `signoff run` of `signoff/mctf.toml` at `SIGNOFF_JOBS` (3) jobs and the own checks on its database; the run compares its figures with `runs/signoff.csv`, and `SIGNOFF_FLAGS` reaches it (`--record` renews the figures, `--release` applies the release bars) |

`build/` is where everything is built. Make it a link to a folder under
`/var/cache` before your first build. A whole `signoff run` of release 2.1
needed 30.3 GiB of memory at four jobs and took 7,245 s on this machine's 15
cores (run 031), so run one at a time.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the two SRAMs |
| `tb/` | the self-checking testbench and `pending`, the list of open items |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated test cases, unit tests, fault inputs of the own checks, the cycle accounting probe |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | flow settings and the Tcl hooks of every stage |
| `scripts/` | own checks and helpers |
| `tools/` | everything that names the four installed tools |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, microarchitecture, integration notes, review table |
| `runs/` | the table of runs and the records of those that decided something |
