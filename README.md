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

The release to take is release 1.2.2: the design and flow of commit
`5bb2947`, signed off in one record run; the commit titled *Release 1.2.2*
(tag `v1.2.2`) adds that run's records and these documents. Release 1.2.2
has the RTL, constraints, flow and layout of release 1.2.1, which has the
die, pins and macro places of release 1.1.1 and a new netlist, layout and
views (integration notes, section Changes from release 1.2). Release 1.2.2
changes only the verification: the top-level testbench is again its locked
copy.

The block has two databases: the frozen one, built from the RTL by the flow,
and the kit-update ECO database, which `make eco` derives from it for the
kit release that bans xp33 cells and AOI/OAI cells with a three-input stack
and raises the M1 to M4 capacitance by 10%. Both columns come from one run,
`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14` on a clean checkout of
commit `5bb2947` (run record runs/release_1_2_2.rst, section Record run),
which rebuilt the frozen database, ran `signoff/vdec.toml` and the own
scripts, applied the ECO, checked it and ran `signoff/vdec_eco.toml`; every
step passed and `make` exited 0.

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
macro powers, so they are estimates. The worst hold path at FF is the input
`pix_ready` into `u_pixel_out.pix_valid`, at +15.1 ps (run record *Release
1.2.1*; the same in *Release 1.2.2*). The note *Kit update:
before and after* (doc/kit_update.rst) gives the ECO's figures of each
release, and the integration notes say which database to take and what
changed from each earlier release.

## Status

Release 1.1 added the DPCM store (specification, section DPCM store), made
the die 4:1, timed `scan_en` in shift mode and flushed the ECO database's
scan chains. Release 1.1.1 rebuilt its clock tree so that it meets the
project's own limits, and took both databases through sign-off from one
checkout. Release 1.2 takes the hold buffers out of the DPCM store and keeps
release 1.1.1's die, pins and macro places. Release 1.2.1 keeps that
boundary and mends three faults of release 1.2's RTL. Release 1.2.2 keeps
release 1.2.1's design and holds the top-level testbench to its locked copy.

Signed off: release 1.2.2, both databases, in the record run named above.
The frozen database gives SIGNOFF PASS for `vdec` (28 checks passed, `lock`
among them), with every own script passing, and the ECO database SIGNOFF
PASS for `vdec_eco` (29 checks passed, `lock` among them) after `make eco-check`, `make
eco-equiv` and `make eco-clock-check` passed. The release bars (`signoff run ...
--release`) passed on the frozen database of that run (SIGNOFF PASS, 29
checks passed); they were not run on the ECO database.

### Release 1.2.2

The top-level testbench `tb/vdec_tb.sv` is a locked file, and release
1.2.1 had changed it; the sign-off command's `lock` check failed on that in
continuous integration, although release 1.2.1's record run, in a clone with
no locked files beside it, reported `lock` as not applicable. The testbench
is again its locked copy. The enable test and the `+valid_percent` option
now live in the extended bench `vdec_tb_more`, which make generates from the
locked bench and `tb/more/vdec_tb_more.patch`, and which both sign-off
configurations run as an extra bench (counted for coverage and mutants, not
for the gate-level runs or at a release). The stream input unit bench now
checks `header_pending`, which catches a mutant that survives the top-level
benches (verification plan, section Coverage and mutants). Every figure of
the record run equals release 1.2.1's (run record *Release 1.2.2*).

### Release 1.2.1

The stream input decides each slice header once, from the `CTRL.enable`
and the geometry of the cycle in which the port takes its beat, and a good
header counts in `STATUS.busy` from the second cycle after that beat
(interface, section Registers). A block enters the tile buffer that the
pixel output is still reading only if the reader can leave it before the
block's writes land, and the pixel output queues up to 24 read words, so
the block returns to one block per 16 cycles after any back-pressure on
`pix_ready` (specification, section Back end and tile buffers). When a slot
decision finds the served lane's block still read from staging and no block
of that lane in the pool, the slot waits for the lane's next block, and
after a turn closes the other lanes copy while more than 12 slots are free
(specification, section Coefficient pool and scheduler). Both sign-off
configurations hold the scan ports to their budgets in each mode. The run
record *Release 1.2.1* gives the faults, the tests that show them and the
figures before and after.

Against release 1.2, frozen database, each from its record run (release
1.2: commit `e6c063f`; release 1.2.1: commit `654f8ae`):

| item | release 1.2 | release 1.2.1 | target of 1.2 |
|---|---|---|---|
| hold buffers | 2,889 | 3,047 | at most 5,000 |
| placed instances | 122,559 | 125,022 | at most 125,000 (missed by 22) |
| standard-cell area (`cell_area_um2`) | 25,636 um2 | 26,224 um2 | at most 27,000 um2 |
| power on the workload at TT (`power_mw`) | 80.1 mW | 81.9 mW | below 81.5 mW (missed) |
| setup at SS | +59.0 ps | +28.2 ps | met |
| hold at FF, TT, SS | +10.5, +26.2, +42.3 ps | +15.1, +27.3, +42.6 ps | met |
| IR drop, VDD and VSS | 0.78%, 0.87% | 0.77%, 0.89% | 3% |
| clock tree at SS: insertion, skew, slew | 435.5, 45.3, 48.6 ps | 425.2, 36.0, 47.9 ps | 450, 60, 60 ps |
| workload, `dpcm` run | 3,990, 3,987 | 3,990, 3,987 | 3,980 or more |
| `make dpcm-rate` | 3,987 to 4,000 (five cases) | 3,987 to 4,000 (twelve cases) | 3,980 or more |
| rate after a stall of `pix_ready` (back-end bench) | 2,278 to 2,285 | 4,000 | -- |
| rate with `pix_ready` high in 99% of cycles (back-end bench) | 2,298 to 2,302 | 3,924 to 3,951 | -- |
| die, pins, macros | release 1.1.1's | equal to release 1.1.1's | unchanged |

The targets of release 1.2 on placed instances and power are missed by
release 1.2.1. The repairs add 1,079 registers (49,755 against 48,676), most
of them in the read queue of 24 words, 2,463 placed instances and 1.8 mW;
how these split between the repairs was not measured. Neither figure is a
limit of the specification (a ceiling of 150,000 cells; the power serves the
IR-drop analysis, which passes).

No ECO or metal patch was written for release 1.2's layout, so none is kept
for it: the flow's timing ECO stage and the kit-update ECO run on every
layout that the flow builds.

### Release 1.2

Release 1.1.1's layout holds 52,967 hold buffers, a third of them outside
the store on scan links, and even behind one clock gate a direct link
between two LVT scan flip-flops has 12.6 ps of hold slack at FF, short of
the flow's 15 ps margin (run record *Hold buffers of the store*). In
release 1.2 each bit of a store entry has one clock gate for its 16 stages,
the scan chains run through each bit in shift order and are ordered again
by the clock tree's leaves once the tree is built, and scan flip-flops with
more than 60 ps of setup slack at SS take the RVT flavour (specification,
sections DPCM store and Clocks and modes). The constraints, the hold
uncertainty and the flow's 15 ps hold margin are release 1.1.1's. The die,
the macro places and the pin shapes are taken from release 1.1.1's final
layout (`flow/boundary.tcl`), and `make check-boundary` holds the final
layout to them to the database unit. A reviewer with no part in the change
worked its cases through the specification, the store's RTL and the trial
databases before it was merged (design review, section Hold-buffer
recovery).

Against release 1.1.1, frozen database, each from its record run (release
1.1.1: commit `fa8387d`; release 1.2: commit `e6c063f`):

| item | release 1.1.1 | release 1.2 | target of 1.2 |
|---|---|---|---|
| hold buffers | 52,967 | 2,889 | at most 5,000 |
| placed instances | 172,028 | 122,559 | at most 125,000 |
| standard-cell area (`cell_area_um2`) | 29,460 um2 | 25,636 um2 | at most 27,000 um2 |
| power on the workload at TT (`power_mw`) | 81.5 mW | 80.1 mW | below 81.5 mW |
| setup at SS | +31.0 ps | +59.0 ps | met |
| hold at FF, TT, SS | +14.3, +23.4, +38.7 ps | +10.5, +26.2, +42.3 ps | met |
| IR drop, VDD and VSS | 0.70%, 0.92% | 0.78%, 0.87% | 3% |
| clock tree at SS: insertion, skew, slew | 427.4, 46.8, 55.1 ps | 435.5, 45.3, 48.6 ps | 450, 60, 60 ps |
| clock tree power (buffers and gates, layout tool, TT) | 13.79 mW | 12.87 mW | -- |
| store power (gates and flip-flops, layout tool, TT) | 1.22 mW | 0.98 mW | -- |
| workload, `dpcm` run, `make dpcm-rate` | 3,990, 3,987, 3,987 to 4,000 | 3,990, 3,987, 3,987 to 4,000 | 3,980 or more |
| die, pins, macros | 516.24 x 129.06 um | equal to release 1.1.1's | unchanged |

Hold buffers by place and endpoint pin, release 1.1.1 against 1.2: the
store's stage-to-stage paths 29,412 (D 6,736, D and SI on one net 22,676)
against 0; the store's scan links 6,504 (SI 6,493) against 1,124 (SI); SRAM
inputs 553 against 330; the rest of the block 16,498 (15,518 on SI) against
1,435 (D 85, SI 724, logic 612, ports 14). The ECO database of release 1.2
reads +56.2 ps of setup at SS, +11.0 ps of hold at FF and 80.4 mW with the
updated kit, after 46 banned instances were replaced by 92 cells.

The first candidate of release 1.2, commit `ef45e28`, passed the sign-off
command on both databases too, but its floorplan still derived the macro
places and the pin order from the netlist, and it moved 317 signal pins
within their groups and three macros by up to 1.3 um; it is not a release.

Nothing is listed in `signoff/pending`.

Listed weaknesses: the enable test runs only in the extended bench, so the
gate-level simulation does not run it and a release counts it neither for
coverage nor for mutants; two of the four surviving mutants of the sign-off
draw are caught only by unit benches, which the sign-off command does not
run (verification plan, section Coverage and mutants); the lanes' rate depends on the phase they settle into, so
the rate figures hold for the content measured (run record *DPCM store*);
a block issued to a held slot cannot itself be followed, so a served lane
whose pool is empty for three blocks in a row loses a slot; under random
back-pressure the pixel port loses a little more than the cycles in which
`pix_ready` is low (3,924 to 3,951 against 3,960 with 99%);
two sign-off runs of this design do not fit the machine's 47 GB
side by side, so they run one after the other; the store unit bench cannot
see which flip-flops a gate drives, which `make check-store-gates` checks on
the layout instead; releases 1.2.1 and 1.2.2 miss release 1.2's targets on placed
instances (125,022 against 125,000) and power (81.9 against 81.5 mW);
setup at SS fell from +59.0 to +28.2 ps, on a lane's code-loop path that the
repairs did not touch, and the cause was not traced; re-timed from its saved
database, release 1.1.1's tree reads 3.7 ps less hold slack before repair
than in the clock-tree stage's own session, which was not traced.

Releases by commit (a clone of main carries no tags): release 1.2.2 is the
design of commit `5bb2947`, recorded in the commit titled *Release 1.2.2*
(tag `v1.2.2`); release 1.2.1 is the design of commit `654f8ae`, recorded in
the commit titled *Release 1.2.1* (tag `v1.2.1`), whose top-level testbench
is not the locked copy; release 1.2 is commit `e6c063f` (tag `v1.2`); release 1.1.1 is commit `fa8387d` (tag `v1.1.1`), release 1.1
commit `397bd3a` (tag `v1.1`, clock tree over its own limits, ECO database
not signed off) and release 1.0 commit `37c9c2b` (tag `v1.0`); each stays
buildable from its commit.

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
