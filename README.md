# VDEC

VDEC is an intra DCT video decoder block for ASAP7. It decodes 4:4:4 video
with 12-bit samples at one 8x8 block per 16 cycles of an 850 MHz core clock,
3.4 Gsamples/s, enough for 4096x2160 at 120 frames/s. Slices arrive on a
128-bit AXI4-Stream port and are decoded by four entropy lanes, each with its
own 256x128 slice buffer. A shared pool of two 256x64 coefficient buffers
feeds one back end (dequantizer, inverse DCT, DPCM rebuild), which writes two
256x64 tile buffers read out as tagged four-sample beats. Decoded DPCM blocks
bypass the coefficient buffers through a register store of 32 blocks, so
DPCM content runs at the same rate. An AHB-Lite slave on its own 400 MHz
clock reaches the registers and weight matrices. The block is hardened flat
as one level, `vdec`, with eight SRAM macros.

![Standard cells by unit group, SRAMs named](doc/layout_units.png)

The picture shows the routed design of commit `fa8387d` (`make
layout-picture` in the release 1.1.1 record run), its standard cells coloured
by unit group: west to east the four slice buffers with their lanes, the
staging buffers (south) and the back end (north), the pool and the stacked
coefficient buffers, the DPCM store and the stacked tile buffers, with the
pixel output at the east edge. The routed wiring of the same layout is in
`doc/layout.png` (copied from `build/layout/routed.png`).

## Targets and results

The block has two databases: the frozen one, built from the RTL by the flow,
and the kit-update ECO database, which `make eco` derives from it for the
kit release that bans xp33 cells and AOI/OAI cells with a three-input stack
and raises the M1 to M4 capacitance by 10%. Both columns come from one run,
`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14` on a clean checkout of
commit `fa8387d` (release 1.1.1, tag `v1.1.1`, run record
runs/release_1_1_1.rst), which rebuilt the frozen database, ran
`signoff/vdec.toml` and the own scripts, applied the ECO, checked it and ran
`signoff/vdec_eco.toml`; every step passed. The release bars (`signoff run
... --release`) ran on the same build afterwards, one configuration at a
time (Status).

| target | specification | frozen database | ECO database | source |
|---|---|---|---|---|
| core clock, setup | 1.176 ns at SS, 0.63 V, 100 C, 5% OCV, 35 ps | +31.0 ps, TNS 0 | +28.7 ps, TNS 0 | sign-off `slack` |
| hold | SS and FF, 10 ps | +14.3 ps at FF, +38.7 ps at SS | +14.5 ps at FF, +39.8 ps at SS | sign-off `slack` |
| AHB clock and scan shift | 2.5 ns; 10 ns in shift, `scan_en` timed | met (shift setup +5.97 ns at SS) | met (shift setup +5.93 ns at SS) | sign-off `slack` |
| port budgets and port skew | 530, 470 and 1,250 ps | met, port skew 25.9 ps at SS | met, port skew 26.2 ps at SS | sign-off `sdc`, `clocks` |
| slew, capacitance, fanout | Liberty limits | met | met | sign-off `electrical` |
| throughput workload | at least 3,980 samples per 1,000 cycles | 3,990 | 3,990 | bench `+test=workload` |
| DPCM rate | at least 3,980 on the `dpcm` run | 3,987 | 3,987 | bench `+test=dpcm`, sign-off `goals` |
| DPCM rate, other content | at least 3,980 (own) | 3,987 to 4,000 on five cases | same RTL | `make dpcm-rate` |
| cells | ceiling 150,000 | 106,791 after synthesis, 172,028 placed | 106,829 after the patch, 172,070 placed: 42 replaced by 84, 2 resized | sign-off `size`, `placement` |
| SLVT share | at most 35% of instances | 3.66% (synthesis), 3.11% (placed) | -- | `make check` |
| outline | 4:1 die, 50% at start, die at most 68,000 um2 | 516.24 x 129.06 um, 66,626 um2, 49.87% (routed 65.2%) | unchanged | floorplan, sign-off `goals` |
| IR drop | 3% per rail | VDD 0.70% (4.92 mV), VSS 0.92% (6.41 mV) | VDD 0.70% (4.93 mV), VSS 0.92% (6.44 mV) | sign-off `ir` |
| power, workload | (for IR drop) | 81.5 mW at TT | 81.8 mW at TT | sign-off `power` |
| DRC, LVS | no error class beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | 99.6% of lines, 99.7% of branches | 99.6% of lines, 99.7% of branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off `mutants` |
| equivalence | final netlist equal to the RTL | proved | proved | sign-off `equiv`, `rtl`; `make eco-equiv` |
| gate-level simulation | the bench on the final netlist | pass, 24 of 24 | pass, 24 of 24 | sign-off `gatesim` |
| banned cells | none after the kit update | 42 (before the update) | 0 | `make eco-check` |
| outline, pins, macros | unchanged by the ECO | -- | unchanged | `make eco-check` |
| clock tree | own limits: skew 60 ps, insertion 450 ps, slew 60 ps | skew 46.8 ps, insertion 427.4 ps, slew 55.1 ps at SS | skew 46.5 ps, insertion 427.9 ps, slew 55.9 ps at SS | `make check-clock-tree`, `eco-clock-check` |
| scan | full scan, 9 chains | 8 chains of 6,073 on clk, 1 of 92 on ahb_clk, all flush | all flush | `make dft-check`, `make eco-check` |

Flat timing across a hierarchy does not apply: VDEC is one level. Power and
IR drop rest on the SRAMs' typical-only models and the specification's
macro powers, so they are estimates. The note *Kit update: before and after*
(doc/kit_update.rst) gives the ECO's figures of both releases, and the
integration notes say which database to take and what changed from releases
1.0 and 1.1.

## Status

Release 1.1 added the DPCM store (specification, section DPCM store), made
the die 4:1, timed `scan_en` in shift mode and flushed the ECO database's
scan chains. Release 1.1.1 rebuilds its clock tree so that it meets the
project's own limits, and takes both databases through sign-off from one
checkout. The RTL freeze of the store is commit `44c991e`, whose outline the
specification's floorplan section derives; the RTL has not changed since.
The store is adopted: the `dpcm` run gives 3,987 and `make dpcm-rate` 3,987
to 4,000 samples per 1,000 cycles against 3,980.

Signed off: both databases, in the record run named above. The frozen
database gives SIGNOFF PASS for `vdec` (27 checks passed), with every own
script passing (check, equivalence, feed points, scan flush and four-state
reset, clock tree at every corner in both modes, exception count, DPCM rate,
unit benches). The ECO database gives SIGNOFF PASS for `vdec_eco` (28 checks
passed), after `make eco-check` (no banned instance, macros, outline and
pins unchanged, all 9 chains flush), `make eco-equiv` and `make
eco-clock-check` passed. The two checks that failed on the ECO database in
the first run of this release at commit `b22eff9`, a gate-level time-out
under memory pressure and a missing `scan_en` budget in its configuration,
both passed here.

Release bars: on the record run's build, run one after the other,
`signoff run signoff/vdec_eco.toml --release` gives SIGNOFF PASS for
`vdec_eco` (29 checks passed) and `signoff run signoff/vdec.toml --release`
SIGNOFF PASS for `vdec`, their figures equal to the record's (run record
runs/release_1_1_1.rst, section Release bars).

Nothing is listed in `signoff/pending`.

Listed weaknesses: the layout holds 52,967 hold buffers (release 1.1.1
record run), mostly on the store's shift and scan paths; the lanes' rate depends on the phase they settle into, so the rate
figures hold for the content measured (run record runs/dpcm_store.rst); the
mutant that breaks the lane of a DPCM block read from staging survives the
top-level bench, because with 32 entries the store is practically never
full there, and is caught by the pool unit bench's fallback test with 3
entries; two sign-off runs of this design do not fit the machine's 47 GB
side by side, so sign-off runs must be run one at a time.

Release 1.1.1 is tagged `v1.1.1` (commit `fa8387d`), release 1.1 `v1.1` (commit `397bd3a`,
clock tree over its own limits, ECO database not signed off) and release
1.0 `v1.0` (commit `37c9c2b`); each stays buildable from its tag.

## Building and testing

The test command is:

    make ci

It runs the model self-check, checks the generated test cases, runs the
sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` groups,
synthesizes, places, checks the placed design and the floorplan, proves the
placed netlist equal to the RTL and runs the early sign-off on the placed
DEF. `make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views (`make gds views`), runs the whole sign-off and then the own
checks: IR feed points, scan flush, four-state reset, clock skew, insertion
and slew, the timing-exception count, the DPCM rate (`make dpcm-rate`) and
the unit benches (`make unit`). It then applies the kit-update ECO to the new
database (`make eco`), checks it (no banned cell, macros, die, core rows and
pins unchanged, a scan flush of every chain, equivalence, clock tree), writes
its GDS and views, and runs its sign-off, `signoff/vdec_eco.toml`. Every step
runs even when an earlier one fails, and the target fails at the end with the
list of failed steps. `make handoff` writes the GDS and views of both
databases.

The project needs the sign-off command `signoff`, which is the project's
sign-off (only SIGNOFF PASS is signed off), the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, OpenROAD, KLayout and
Python 3. The synthesis, place-and-route, simulation and equivalence tools,
with their versions and the steps each one runs, are described in
[tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench, unit benches, behavioural macro and clock-gate models |
| model/ | reference decoder, stream encoder, case generator and self-check |
| tests/ | generated test streams and expected output, scan and reset check benches |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, ECO, GDS, views and pictures |
| eco/ | kit-update ECO: generator of the updated kit views, ECO stages, netlist patch, checks |
| tools/ | tool include, synthesis script, equivalence job, tool notes |
| signoff/ | sign-off configurations of both databases, locked limits, open items |
| scripts/ | own checks |
| doc/ | specification, interface, integration notes, design review, verification, model, kit-update note |
| runs/ | table of runs and run records |
