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

![Routed layout](doc/layout.png)

The picture shows the routed design of commit `6b1f578` (`make
layout-picture`): west to east the four slice buffers, each followed by its
lane, the stacked coefficient buffers, the back end and the stacked tile
buffers, with the pixel output at the east edge.

## Targets and results

The design is not signed off: the last whole sign-off run passed 27 checks
and failed the IR drop alone (SIGNOFF FAIL before the open items were
listed), and the open items stand in `signoff/pending`. Figures
marked "sign-off" come from `signoff run signoff/vdec.toml` on the routed
layout of commit `6b1f578` (run record runs/signoff_second.rst).

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup | 1.176 ns at SS, 0.63 V, 100 C, 5% OCV, 35 ps | +29.1 ps | sign-off `slack` |
| hold | SS and FF, 10 ps | +15.3 ps at FF | sign-off `slack` |
| AHB clock and scan shift | 2.5 ns; 10 ns in shift | met, shift setup slack +7.7 ns | sign-off `slack` |
| port budgets | 530, 470 and 1,250 ps | met | sign-off `sdc`, `slack` |
| slew, capacitance, fanout | Liberty limits | met | sign-off `electrical` |
| throughput workload | at least 3,980 samples per 1,000 cycles | 3,990 | bench `+test=workload` |
| DPCM-heavy rate | one block per 16 cycles (4,000) | 4,000 on DPCM slices of up to 141 beats, 2,161 at 256 beats | bench `+test=dpcm`, `make dpcm-rate`; open above 136 beats |
| cells | about 50,000 planned, ceiling 100,000 | 86,616 after synthesis with the DPCM lookahead (73,668 before it) | `make synth`, runs/dpcm_lookahead.rst |
| SLVT share | at most 35% of instances | 5.2% (synthesis) | `make check` |
| utilization at start | 50% | 50.0% (routed 59%) | floorplan, sign-off `placement` |
| IR drop | 3% per rail | VDD 14.5%, VSS 8.7%, not met | sign-off `ir`, open |
| DRC, LVS | no error class beyond a stock block's | DRC pass, LVS pass | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | 99.6% of lines, 99.8% of branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off `mutants` |
| equivalence | final netlist equal to the RTL | proved | sign-off `equiv`, `rtl` |
| clock skew | own limit 60 ps | 35 ps at SS, 23 ps at FF | `make check-clock-tree` |
| scan | full scan, 9 chains | 8 chains of 2,698 to 2,699 on clk, 1 of 92 on ahb_clk, all flush | `make dft-check` |

Flat timing across a hierarchy does not apply: VDEC is one level.

## Status

Closed: the specification, the reference model, the RTL of every unit, the
self-checking testbench, the constraints of both modes, synthesis, the
floorplan, scan, the clock tree, routing with its ECO stage, the GDS and the
hand-off views, and every sign-off check but the IR drop. Open, each with its
figure and cause in `signoff/pending`:

- The static IR drop exceeds 3% in the logic strips beside the SRAM columns,
  because no supply layer crosses a macro column horizontally (run record
  runs/signoff_first.rst).
- DPCM content keeps full rate only for slices of up to 136 beats, because
  decoded DPCM blocks share their lane's slice buffer with the slice data
  (specification, section Rates). Slices of 256 beats of DPCM content give
  2,161 samples per 1,000 cycles.

The DPCM lookahead changed the RTL after the layout above: it is simulated,
synthesized, placed (+34.0 ps) and proved equal to its placed netlist, but
not routed or signed off, so the layout and sign-off figures in the table
come from the design before it. Its standard cells need 13,870 um2 by LEF
size instead of 11,858, which gives 55.0% starting utilization at the frozen
outline, or a die of 51,835 um2 at 50% (runs/dpcm_lookahead.rst).

RTL freeze: the RTL is frozen at commit `f35d653`. Any later RTL change needs
a reason from a report, a review or a failing test, given in its commit
message. The outline that the 50% starting utilization gives is a die of
415.80 x 113.67 um (47,264 um2) and a core of 402.84 x 100.71 um
(40,570 um2).

## Building and testing

The test command is:

    make ci

It runs the model self-check, checks the generated test cases, runs the
sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` groups,
synthesizes, places, checks the placed design and the floorplan, proves the
placed netlist equal to the RTL and runs the early sign-off on the placed
DEF. `make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views (`make gds views`), runs the whole sign-off and then the own
checks: scan flush, four-state reset, clock skew, insertion and slew.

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
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, ECO, GDS and views |
| tools/ | tool include, synthesis script, equivalence job, tool notes |
| signoff/ | sign-off configuration, locked limits, open items |
| scripts/ | own checks |
| doc/ | specification, interface, integration notes, design review, verification, model |
| runs/ | table of runs and run records |
