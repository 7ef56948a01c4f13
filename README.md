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

The picture shows the routed design of release 1.2 from its record run on
commit `e6c063f` (`make layout-picture` in that run), its standard cells
coloured by unit group: west to east the four slice buffers with their
lanes, the staging buffers (south) and the back end (north), the pool and
the stacked coefficient buffers, the DPCM store and the stacked tile
buffers, with the pixel output at the east edge. The routed wiring of the
same layout is in `doc/layout.png` (copied from `build/layout/routed.png`
of that run).

## Targets and results

The release to take is release 1.2: the design and flow of commit
`e6c063f`, signed off in one record run; the commit titled *Release 1.2*
(tag `v1.2`) adds that run's records and these documents. Release 1.2 has
the die, pins and macro places of release 1.1.1, and a new netlist, layout
and views (integration notes, section Changes from release 1.1.1).

The block has two databases: the frozen one, built from the RTL by the flow,
and the kit-update ECO database, which `make eco` derives from it for the
kit release that bans xp33 cells and AOI/OAI cells with a three-input stack
and raises the M1 to M4 capacitance by 10%. Both columns come from one run,
`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14` on a clean checkout of
commit `e6c063f` (run record runs/release_1_2.rst, section Record run),
which rebuilt the frozen database, ran `signoff/vdec.toml` and the own
scripts, applied the ECO, checked it and ran `signoff/vdec_eco.toml`; every
step passed and `make` exited 0. The release bars (`signoff run ...
--release`) run on the same build afterwards, one configuration at a time
(Status).

| target | specification | frozen database | ECO database | source |
|---|---|---|---|---|
| core clock, setup | 1.176 ns at SS, 0.63 V, 100 C, 5% OCV, 35 ps | +59.0 ps, TNS 0 | +56.2 ps, TNS 0 | sign-off `slack` |
| hold | SS and FF, 10 ps | +10.5 ps at FF, +42.3 ps at SS | +11.0 ps at FF, +42.3 ps at SS | sign-off `slack` |
| AHB clock and scan shift | 2.5 ns; 10 ns in shift, `scan_en` timed | met (shift setup +5.43 ns at SS) | met (shift setup +5.38 ns at SS) | sign-off `slack` |
| port budgets and port skew | 530, 470 and 1,250 ps | met, port skew 25.3 ps at SS | met, port skew 25.7 ps at SS | sign-off `sdc`, `clocks` |
| slew, capacitance, fanout | Liberty limits | met | met | sign-off `electrical` |
| throughput workload | at least 3,980 samples per 1,000 cycles | 3,990 | 3,990 | bench `+test=workload` |
| DPCM rate | at least 3,980 on the `dpcm` run | 3,987 | 3,987 | bench `+test=dpcm`, sign-off `goals` |
| DPCM rate, other content | at least 3,980 (own) | 3,987 to 4,000 on five cases | same RTL | `make dpcm-rate` |
| cells | ceiling 150,000 | 107,278 after synthesis, 122,559 placed | 107,321 after the patch, 122,605 placed: 46 replaced by 92, none resized or moved | sign-off `size`, `placement` |
| SLVT share | at most 35% of instances | 5.03% of the routed netlist | -- | `make slvt-final` |
| outline | 4:1 die, 50% at start, die at most 66,626 um2 | 516.24 x 129.06 um, 66,626 um2, release 1.1.1's die (routed 58.7%) | unchanged | floorplan, sign-off `goals` |
| IR drop | 3% per rail | VDD 0.78% (5.49 mV), VSS 0.87% (6.08 mV) | VDD 0.79% (5.50 mV), VSS 0.87% (6.09 mV) | sign-off `ir` |
| power, workload | (for IR drop) | 80.1 mW at TT | 80.4 mW at TT | sign-off `power` |
| DRC, LVS | no error class beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | 99.6% of lines, 99.7% of branches | 99.6% of lines, 99.7% of branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off `mutants` |
| equivalence | final netlist equal to the RTL | proved | proved | sign-off `equiv`, `rtl`; `make equiv-final`, `make eco-equiv` |
| gate-level simulation | the bench on the final netlist | pass, 24 of 24 | pass, 24 of 24 | sign-off `gatesim` |
| banned cells | none after the kit update | 46 (before the update) | 0 | `make eco-check` |
| outline, pins, macros | unchanged from release 1.1.1, and by the ECO | equal to release 1.1.1's | unchanged | `make check-boundary`, `make eco-check` |
| clock tree | own limits: skew 60 ps, insertion 450 ps, slew 60 ps | skew 45.3 ps, insertion 435.5 ps, slew 48.6 ps at SS | skew 45.8 ps, insertion 436.7 ps, slew 50.7 ps at SS | `make check-clock-tree`, `eco-clock-check` |
| scan | full scan, 9 chains | 8 chains of 6,073 on clk, 1 of 92 on ahb_clk, all flush | all flush | `make dft-check`, `make eco-check` |

Flat timing across a hierarchy does not apply: VDEC is one level. Power and
IR drop rest on the SRAMs' typical-only models and the specification's
macro powers, so they are estimates. The worst hold path at FF is the input
`pix_ready` into a flip-flop clocked 28 ps after the mean arrival that the
port budgets count from (run record *Release 1.2*). The note *Kit update:
before and after* (doc/kit_update.rst) gives the ECO's figures of each
release, and the integration notes say which database to take and what
changed from each earlier release.

## Status

Release 1.1 added the DPCM store (specification, section DPCM store), made
the die 4:1, timed `scan_en` in shift mode and flushed the ECO database's
scan chains. Release 1.1.1 rebuilt its clock tree so that it meets the
project's own limits, and took both databases through sign-off from one
checkout. Release 1.2 takes the hold buffers out of the DPCM store and keeps
release 1.1.1's die, pins and macro places.

Signed off: release 1.2, both databases, in the record run named above.
The frozen database gives SIGNOFF PASS for `vdec` (27 checks passed), with
every own script passing, and the ECO database SIGNOFF PASS for `vdec_eco`
(28 checks passed) after `make eco-check`, `make eco-equiv` and
`make eco-clock-check` passed. On that build, one after the other,
`--release` gave SIGNOFF PASS for `vdec_eco` (29 checks) and `vdec` (28
checks), their figures equal to the record's (run record *Release 1.2*,
section Release bars).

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

Listed weaknesses: the lanes' rate depends on the phase they settle into, so
the rate figures hold for the content measured (run record *DPCM store*);
the mutant that breaks the lane of a DPCM block read from staging survives
the top-level bench, because with 32 entries the store is practically never
full there, and is caught by the pool unit bench's fallback test with 3
entries; two sign-off runs of this design do not fit the machine's 47 GB
side by side, so they run one after the other; the store unit bench cannot
see which flip-flops a gate drives, which `make check-store-gates` checks on
the layout instead; the worst hold path at FF, from the input `pix_ready`,
has 10.5 ps in sign-off where the layout tool's final report read no path
under the flow's 15 ps margin, which was not traced; the SLVT share rose
from the candidate's 3.12% to 5.03% for a cause not traced; re-timed from
its saved database, release 1.1.1's tree reads 3.7 ps less hold slack
before repair than in the clock-tree stage's own session, which was not
traced.

Releases by commit (a clone of main carries no tags): release 1.2 is the
design of commit `e6c063f`, recorded in the commit titled *Release 1.2*
(tag `v1.2`); release 1.1.1 is commit `fa8387d` (tag `v1.1.1`), release 1.1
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
