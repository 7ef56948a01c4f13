# VDEC

VDEC is an intra DCT video decoder block for ASAP7. It decodes 4:4:4 video
with 12-bit samples at one 8x8 block per 16 cycles of an 850 MHz core clock,
3.4 Gsamples/s, enough for 4096x2160 at 120 frames/s. Slices arrive on a
128-bit AXI4-Stream port and are decoded by four entropy lanes, each with its
own 256x128 slice buffer. A shared pool of two 256x64 coefficient buffers
feeds one back end (dequantizer, inverse DCT, DPCM rebuild), which writes two
256x64 tile buffers read out as tagged four-sample beats. An AHB-Lite slave on
its own 400 MHz clock reaches the registers and weight matrices. The block is
hardened flat as one level, `vdec`, with eight SRAM macros.

![Placed layout](doc/layout.png)

The picture shows the placed design: west to east the four slice buffers,
each followed by its lane, the stacked coefficient buffers, the back end and
the stacked tile buffers (`make layout-picture`, from the placement of
commit `5abecae`).

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.176 ns | placed WNS +27 ps at SS, 5% OCV, 35 ps uncertainty | placement run, commit `5abecae` |
| throughput workload | at least 3,980 samples per 1,000 cycles | 3,990 | bench `+test=workload`, commit `f00eebc` |
| DPCM-heavy rate | at least 900 samples per 1,000 cycles | 971 | bench `+test=dpcm`, commit `f00eebc` |
| cells | about 50,000 planned, at most 100,000 | 73,676 after synthesis | `make synth`, commit `86b8fb2`, see runs/sizing.rst |
| SLVT share | at most 35% of instances | 5.2% (synthesis), 4.2% (placed) | `make check`, commit `86c4c03` |
| utilization at start | 50% | 50.0% (core 402.8 x 100.7 um, 4:1) | floorplan, commit `5abecae` |
| coverage | 90% of lines and branches | 99.6% lines, 99.8% branches | sign-off `coverage`, commit `f00eebc` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | sign-off `mutants`, commit `447e1c7` |
| equivalence | placed netlist equal to the RTL | proved | `make equiv`, commit `86c4c03` |

## Status

Closed: the specification, the reference model, the RTL of every unit, the
self-checking testbench with all runs passing, the constraints of both modes,
synthesis, the floorplan and placement with stitched scan, and the checks
that CI runs. Open: the clock tree, routing, the full sign-off run in both
modes, the hand-off views and RTL freeze. The design is not signed off.
Open items stand in `signoff/pending`.

## Building and testing

The test command is:

    make ci

It runs the model self-check, checks the generated test cases, runs the
sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` groups,
synthesizes, places, checks the placed design and the floorplan, proves the
placed netlist equal to the RTL and runs the early sign-off on the placed
DEF. `make signoff` rebuilds every stage from a clean checkout and runs the
whole sign-off and the own checks.

The project needs the sign-off command `signoff` (the project's sign-off:
only SIGNOFF PASS is signed off), the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, Verilator, OpenROAD, KLayout and Python 3. The synthesis,
place-and-route, simulation and equivalence tools, with their versions and
the steps each one runs, are described in [tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench, unit benches, behavioural macro and clock-gate models |
| model/ | reference decoder, stream encoder, case generator and self-check |
| tests/cases/ | generated test streams and expected output |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | floorplan, power grid, scan, placement and later stages |
| tools/ | tool include, synthesis script, equivalence job, tool notes |
| signoff/ | sign-off configuration, locked limits, open items |
| scripts/ | own checks |
| doc/ | specification, interface, design review, verification, model |
| runs/ | run records |
