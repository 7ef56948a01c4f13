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

The picture shows the routed design of release 1.2.1 from its record run on
commit `654f8ae` (`make layout-picture` in that run); release 1.2.2's record
run built the same DEF byte for byte. Its standard cells are
coloured by unit group: west to east the four slice buffers with their
lanes, the staging buffers (south) and the back end (north), the pool and
the stacked coefficient buffers, the DPCM store and the stacked tile
buffers, with the pixel output at the east edge. The routed wiring of the
same layout is in `doc/layout.png` (copied from `build/layout/routed.png`
of that run).

## Targets and results

The block has two databases: the frozen one, built from the RTL by the flow,
and the kit-update ECO database, which `make eco` derives from it for the
kit release that bans xp33 cells and AOI/OAI cells with a three-input stack
and raises the M1 to M4 capacitance by 10%. Both columns are the figures of
release 1.2.2 from its record run (section Status), which rebuilt the frozen
database, ran `signoff/vdec.toml` and the own scripts, applied the ECO,
checked it and ran `signoff/vdec_eco.toml`.

| target | specification | frozen database | ECO database | source |
|---|---|---|---|---|
| core clock, setup | 1.176 ns at SS, 0.63 V, 100 C, 5% OCV, 35 ps | +28.2 ps, TNS 0 | +26.3 ps, TNS 0 | sign-off `slack` |
| hold | SS and FF, 10 ps | +15.1 ps at FF, +42.6 ps at SS | +15.8 ps at FF, +42.8 ps at SS | sign-off `slack` |
| AHB clock and scan shift | 2.5 ns; 10 ns in shift, `scan_en` timed | met (shift setup +5.63 ns at SS) | met (shift setup +5.58 ns at SS) | sign-off `slack` |
| port budgets and port skew | 530, 470 and 1,250 ps; scan ports 235 ps (chains 0 to 7) and 500 ps (chain 8) in func, 2,000 ps in shift | met, port skew 10.2 ps at SS | met, port skew 10.7 ps at SS | sign-off `sdc`, `clocks` |
| slew, capacitance, fanout | Liberty limits | met | met | sign-off `electrical` |
| throughput workload | at least 3,980 samples per 1,000 cycles | 3,990 | 3,990 | bench `+test=workload` |
| DPCM rate | at least 3,980 on the `dpcm` run | 3,987 | 3,987 | bench `+test=dpcm`, sign-off `goals` |
| DPCM rate, other content | at least 3,980 (own) | 3,987 to 4,000 on twelve cases | same RTL | `make dpcm-rate` |
| cells | ceiling 150,000 | 109,816 after synthesis, 125,022 placed | 109,859 after the patch, 125,069 placed: 47 replaced by 94, 7 resized, 1 moved | sign-off `size`, `placement` |
| SLVT share | at most 35% of instances | 3.39% of the routed netlist | -- | `make slvt-final` |
| outline | 4:1 die, 50% at start, die at most 66,626 um2 | 516.24 x 129.06 um, 66,626 um2, release 1.1.1's die (routed 59.7%) | unchanged | floorplan, sign-off `goals` |
| IR drop | 3% per rail | VDD 0.77% (5.37 mV), VSS 0.89% (6.21 mV) | VDD 0.77% (5.38 mV), VSS 0.89% (6.22 mV) | sign-off `ir` |
| power, workload | (for IR drop) | 81.9 mW at TT | 82.2 mW at TT | sign-off `power` |
| DRC, LVS | no error class beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | 99.7% of lines, 99.7% of branches | 99.7% of lines, 99.7% of branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | sign-off `mutants` |
| equivalence | final netlist equal to the RTL | proved | proved | sign-off `equiv`, `rtl`; `make equiv-final`, `make eco-equiv` |
| gate-level simulation | the bench on the final netlist | pass, 24 of 24 | pass, 24 of 24 | sign-off `gatesim` |
| banned cells | none after the kit update | 47 (before the update) | 0 | `make eco-check` |
| outline, pins, macros | unchanged from release 1.1.1, and by the ECO | equal to release 1.1.1's | unchanged | `make check-boundary`, `make eco-check` |
| clock tree | own limits: skew 60 ps, insertion 450 ps, slew 60 ps | skew 36.0 ps, insertion 425.2 ps, slew 47.9 ps at SS | skew 36.2 ps, insertion 426.3 ps, slew 49.9 ps at SS | `make check-clock-tree`, `eco-clock-check` |
| scan | full scan, 9 chains | 7 chains of 6,208 and 1 of 6,207 on clk, 1 of 92 on ahb_clk, all flush | all flush | `make dft-check`, `make eco-check` |

Flat timing across a hierarchy does not apply: VDEC is one level. Power and
IR drop rest on the SRAMs' typical-only models and the specification's
macro powers, so they are estimates. The worst hold path at FF of the frozen
database is the input `pix_ready` into `u_pixel_out.pix_valid`, at +15.1 ps.
The note *Kit update: before and after* (doc/kit_update.rst) gives the
ECO's figures, and the integration notes say which database to take and
what changed from each earlier release.

## Status

The release to take is release 1.2.2, the design and flow of commit
`5bb2947`; the commit titled *Release 1.2.2* (tag `v1.2.2`; a clone of
main carries no tags) adds its run records. Both
databases were signed off in one run, `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=14` on a clean clone of commit `5bb2947` (run record
runs/release_1_2_2.rst, section Record run), in which every step passed and
`make` exited 0. The frozen database gives SIGNOFF PASS for `vdec` (28
checks passed, `lock` among them) with every own script passing, and the
ECO database SIGNOFF PASS for `vdec_eco` (29 checks passed, `lock` among
them) after `make eco-check`, `make eco-equiv` and `make eco-clock-check`
passed. The release bars (`signoff run ... --release`) passed on the frozen
database of that run (SIGNOFF PASS, 29 checks passed); they were not run on
the ECO database.

Release 1.2.2 misses two targets of release 1.2: 125,022 placed instances
against at most 125,000, and 81.9 mW against below 81.5 mW on the workload
at TT. Neither is a limit of the specification, which sets a ceiling of
150,000 cells and uses the power for the IR-drop analysis, which passes.

Nothing is listed in `signoff/pending`.

Listed weaknesses: the enable test runs only in the extended bench, so the
gate-level simulation does not run it and a release counts it neither for
coverage nor for mutants; two of the four surviving mutants of the sign-off
draw are caught only by unit benches, which the sign-off command does not
run (verification plan, section Coverage and mutants); the lanes' rate
depends on the phase they settle into, so the rate figures hold for the
content measured (run record *DPCM store*); a block issued to a held slot
cannot itself be followed, so a served lane whose pool is empty for three
blocks in a row loses a slot; under random back-pressure the pixel port
loses a little more than the cycles in which `pix_ready` is low (3,924 to
3,951 against 3,960 samples per 1,000 cycles with `pix_ready` high in 99%
of cycles, back-end bench); two sign-off runs of this design do not fit the
machine's 47 GB side by side, so they run one after the other; the store
unit bench cannot see which flip-flops a gate drives, which `make
check-store-gates` checks on the layout instead; the worst setup path at SS
lies on a lane's code-loop path, and the cause of its lower slack than in
release 1.2 was not traced (run record *Release 1.2.1*).

The history of the releases, their runs and their commits is in `runs/`
(runs/README.rst, section Releases).

## Building and testing

The test command is:

    make ci

It runs the model self-check, checks the generated test cases, runs the
sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` groups,
synthesizes, places, checks the placed design and the floorplan, proves the
placed netlist equal to the RTL and runs the early sign-off on the placed
DEF. `make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views (`make gds views`), runs the unit benches and the DPCM rate
script beside the layout, runs the whole sign-off and then the own checks:
equivalence of the placed and the routed netlist, IR feed points, scan
flush, four-state reset, the SLVT share of the routed netlist, clock skew,
insertion and slew, the timing-exception count, the hold buffers by place
(`make hold-buffers`), power by part (`make power-split`), the store's clock
gates (`make check-store-gates`) and the released boundary (`make
check-boundary`). Beside these it applies the kit-update ECO to the new
database (`make eco`), checks it (no banned cell, macros, die, core rows and
pins unchanged, a scan flush of every chain, equivalence, clock tree) and
writes its GDS and views, and once the frozen database's sign-off has ended
it runs the ECO database's, `signoff/vdec_eco.toml`. Each step writes its
log in `build/signoff-steps`, every step runs even when an earlier one
fails, and the target fails at the end with the list of failed steps. `make
handoff` writes the GDS and views of both databases.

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
| tb/ | top-level testbench (locked), the patch of the extended bench (tb/more), unit benches, behavioural macro and clock-gate models |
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
