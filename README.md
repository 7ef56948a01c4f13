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

The picture shows the routed design of the release 1.2 candidate, commit
`ef45e28` (`make layout-picture` in its run), its standard cells coloured by
unit group: west to east the four slice buffers with their lanes, the
staging buffers (south) and the back end (north), the pool and the stacked
coefficient buffers, the DPCM store and the stacked tile buffers, with the
pixel output at the east edge. The routed wiring of the same layout is in
`doc/layout.png` (copied from `build/layout/routed.png`). Release 1.1.1's
layout differs mainly in its 52,967 hold buffers and in the places of three
macros and of the pins, which release 1.2 will keep as release 1.1.1 has
them (Status).

## Targets and results

The release to take is release 1.1.1, commit `fa8387d` (tag `v1.1.1`). Its
figures are in the table below. Release 1.2 is in preparation: its first
candidate passed the sign-off command and met the release's own targets, but
moved pins and macros (Status).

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
scan chains. Release 1.1.1 rebuilt its clock tree so that it meets the
project's own limits, and took both databases through sign-off from one
checkout. The store is adopted: the `dpcm` run gives 3,987 and `make
dpcm-rate` 3,987 to 4,000 samples per 1,000 cycles against 3,980.

Signed off: release 1.1.1, both databases, in the record run named above.
The frozen database gives SIGNOFF PASS for `vdec` (27 checks passed), with
every own script passing, and the ECO database SIGNOFF PASS for `vdec_eco`
(28 checks passed) after `make eco-check`, `make eco-equiv` and `make
eco-clock-check` passed. On that build, one after the other, `--release`
gave SIGNOFF PASS for `vdec_eco` (29 checks) and `vdec` (28 checks), their
figures equal to the record's (run record *Release 1.1.1*, section Release
bars).

### Release 1.2, in preparation

Release 1.2 takes the hold buffers out of the DPCM store without changing
the block's ports, function or rate. Release 1.1.1's layout holds 52,967
hold buffers, a third of them outside the store on scan links, and even
behind one clock gate a direct link between two LVT scan flip-flops has
12.6 ps of hold slack at FF, short of the flow's 15 ps margin (run record
*Hold buffers of the store*). Each bit of a store entry now has one clock
gate for its 16 stages, the scan chains run through each bit in shift order
and are ordered again by the clock tree's leaves once the tree is built,
and scan flip-flops with more than 60 ps of setup slack at SS take the RVT
flavour (specification, sections DPCM store and Clocks and modes). The
constraints, the hold uncertainty and the flow's hold margin are unchanged.
A reviewer with no part in the change worked its cases through the
specification, the store's RTL and the trial databases before it was merged
(design review, section Hold-buffer recovery).

The candidate, commit `ef45e28` on main, went through one `make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14` from a clean checkout (run record
*Release 1.2*). It gave SIGNOFF PASS for `vdec` (27 checks passed) and SIGNOFF PASS for `vdec_eco` (28 checks passed), and every step passed, each with its own log. `make` itself exited 2: the recipe's last line, which gathers the failed steps, failed under `pipefail` when there were none; the line is fixed since, and the run did not go through it again. Against release 1.1.1, frozen database:

| item | release 1.1.1 (`fa8387d`) | release 1.2 candidate (`ef45e28`) | target of 1.2 |
|---|---|---|---|
| hold buffers | 52,967 | 2,838 (store 1,097, SRAM inputs 241, rest 1,500) | at most 5,000 |
| placed instances | 172,028 | 120,826 | at most 125,000 |
| standard-cell area (`cell_area_um2`) | 29,460 um2 | 25,507 um2 | at most 27,000 um2 |
| power on the workload at TT (`power_mw`) | 81.5 mW | 79.0 mW | below 81.5 mW |
| setup at SS | +31.0 ps | +27.8 ps | met |
| hold at FF, TT, SS | +14.3, +23.4, +38.7 ps | +15.0, +27.7, +45.8 ps | met |
| IR drop, VDD and VSS | 0.70%, 0.92% | 0.69%, 0.80% | 3% |
| clock tree at SS: insertion, skew, slew | 427.4, 46.8, 55.1 ps | 428.8, 42.7, 46.8 ps | 450, 60, 60 ps |
| clock tree power (buffers and gates, layout tool, TT) | 13.79 mW | 12.70 mW | -- |
| store power (gates and flip-flops, layout tool, TT) | 1.22 mW | 0.98 mW | -- |
| workload, `dpcm` run, `make dpcm-rate` | 3,990, 3,987, 3,987 to 4,000 | 3,990, 3,987, 3,987 to 4,000 | 3,980 or more |
| SLVT share, routed netlist | -- | 3.12% | at most 35% |
| die, pins, macros | 516.24 x 129.06 um | die kept, 317 pins and 3 macros moved | unchanged |

The candidate is not a release, because its floorplan still derived the
macro places and the pin order from the netlist, as every earlier release
did, and the new netlist moved 317 signal pins within their groups and
three macros by up to 1.3 um. Commit `9d3aae9` takes the die, the macro
places and the pin shapes from release 1.1.1's final layout
(`flow/boundary.tcl`), and `make check-boundary` holds the final layout to
them to the database unit. A layout of that commit from the candidate's
netlist passed that check, the floorplan check, the store-gate check and
the equivalence of its routed netlist, with 2,889 hold buffers, 122,559
placed instances and 25,636 um2 of standard cells. Not yet run on it: the
sign-off command on either database, the ECO, and the release bars. They
are the next step: one `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout, then `--release` on both configurations, one at a time. Until
they pass, release 1.1.1 is the release.

Nothing is listed in `signoff/pending`.

Listed weaknesses: release 1.1.1's layout holds 52,967 hold buffers; the
lanes' rate depends on the phase they settle into, so the rate figures hold
for the content measured (run record *DPCM store*); the mutant that breaks
the lane of a DPCM block read from staging survives the top-level bench,
because with 32 entries the store is practically never full there, and is
caught by the pool unit bench's fallback test with 3 entries; two sign-off
runs of this design do not fit the machine's 47 GB side by side, so they
run one after the other; the cancelled pass-through's margin (its last
stray word lands two cycles before a new owner's first) is checked by the
pool unit bench's ``stray`` check, added after the candidate run and run
since only on its ``dpcm_mix`` and ``fallback`` tests, where it passed and
caught its fault; the store unit bench cannot see which flip-flops
a gate drives, which `make check-store-gates` checks on the layout instead
(added after the candidate run, so not part of it); re-timed from its saved
database, release 1.1.1's tree reads 3.7 ps less hold slack before repair
than in the clock-tree stage's own session, which was not traced.

Releases by commit (a clone of main carries no tags): release 1.1.1 is
commit `fa8387d` (tag `v1.1.1`), release 1.1 commit `397bd3a` (tag `v1.1`,
clock tree over its own limits, ECO database not signed off) and release
1.0 commit `37c9c2b` (tag `v1.0`); each stays buildable from its commit. The
release 1.2 candidate is commit `ef45e28`.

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
