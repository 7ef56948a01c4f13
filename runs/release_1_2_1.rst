Release 1.2.1
=============

Release 1.2.1 mends three faults of release 1.2's RTL, each seen at the
ports with legal input, and keeps release 1.1.1's die, pins and macro
places. Its sign-off configurations also hold the scan ports to their
budgets in each mode. It is the design and flow of commit ``654f8ae``.

Faults and repairs
------------------

Header taken as enable falls. The stream input took a slice-start beat
under the ``CTRL.enable`` of the cycle before, and decided the header again
at the head of its two-beat buffer with the enable of that later cycle. A
header taken just before enable fell, or one waiting there for a full lane,
stayed in the buffer: ``s_axis_tready`` stayed low in mid-slice, a bad
header was not dropped, ``SLICE_COUNT`` missed the slice and
``STATUS.busy`` read 0, so software that polled it could load new matrices
before the slice was decoded (the first half row of Y0 came out as 7ed 6a6
84f 7cd instead of 7ea 6e1 787 76e). The buffer now keeps each beat's
slice-start flag and the geometry of the cycle in which the port took it,
the head decides from those without enable, and a good header waiting in
the buffer holds ``STATUS.busy`` from the second cycle after its beat.

Tile-buffer lock after back-pressure. At full rate the reader and the back
end's writer each use their tile macro's single port in every cycle, so a
hand-over has no slack. The back end admitted the next macroblock's blocks
into the buffer still being read as soon as the reader had passed their
words, 43 cycles before they were written. One cycle of ``pix_ready`` low
left the reader late at a hand-over, the writes then landed while it was
still in the buffer, write-wins arbitration held it back, and the two
shared one port from then on: 2,286 to 2,400 samples per 1,000 cycles for as
long as input lasted. A block now enters the buffer being read only if the
reads that the reader still owes there, plus the writes already admitted to
it and not landed, come to at most 43, which is exactly the margin at full
rate. A late reader then costs the back end one 16-cycle slot, and the
pixel output's read queue of 24 words (4 before) holds words read ahead
while the reader waits at the next hand-over.

Lost back-end slot. A head that the scheduler issued from staging stayed
claimed until its sixteenth read and was hidden two cycles more, while the
next slot is decided at tick 14, so a served lane with no block in the pool
had its next finished block, already in its other staging buffer, passed
over: one slot lost every 1,552 cycles on a quarter-DPCM content (3,951)
and every 784 cycles with gapped input (3,918). When the slot decision now
finds the served lane's head still read from staging and no block of that
lane in the pool, the slot is held for the lane's next block, which is
checked two cycles later and read from staging one cycle behind the slot.
The copy decision after a turn closes also copies for the other lanes while
more than 12 slots (and entries, for a DPCM head) are free, which removed
the lanes' other lost slots on the quarter-DPCM content.

Scan port budgets. Both sign-off configurations held every scan port to
0.235 ns in both modes, so shift constraints cut from 2.0 to 0.235 ns would
have passed. They now ask 0.235 ns (chains 0 to 7) and 0.5 ns (chain 8) in
``func`` and 2.0 ns in ``shift``. On the placed database, constraints cut
to 0.3 ns on ``scan_in[8]`` and 0.235 ns on ``scan_out[0]`` to
``scan_out[7]`` in ``shift`` failed the early sign-off's ``sdc`` check
with the new entries and passed it with the old::

   fail input_delay/func: scan_in[8]: [0, 0.3] ns as written at SS (min at most 0, max at least 0.5)
   fail output_delay/shift: scan_out[0], scan_out[1], scan_out[2] and 5 more: [0, 0.235] ns as written at SS (min at most 0, max at least 2)

.. table:: The faults' cases, before and after (simulator, RTL)

   ============================================ ==================== ====================
   case                                         release 1.2          release 1.2.1
   ============================================ ==================== ====================
   stream input bench, enable and geometry      149 of 293 fail      293 pass
   trials around a taken header
   ``random,enable_clear`` run                  fails                pass
   back end, 30 macroblocks after a 1, 5, 100   2,278 to 2,285       4,000
   or 2,000-cycle stall
   back end, ``pix_ready`` high in 99% of       2,298 to 2,302       3,924 to 3,951
   cycles (seeds 1 to 5)
   quarter DPCM at random, low levels (three    3,951                3,991
   drawings)
   48 codes, ``s_axis_tvalid`` 50% and 40%,     3,918                4,000
   macroblocks 64 to 320
   pool bench ``staged``                        fails, 40 empty      pass
                                                slots
   ============================================ ==================== ====================

Each new test was seen to fail on the release 1.2 RTL before the repair.
With 16 words, the read queue left ``ready_99`` at 3,894 to 3,930 on seeds 1
to 5 against its limit of 3,920. A first version of the slot repair that
also released every head a cycle earlier failed the pool bench's five-lane
``staggered`` test (3,934 against 3,980), by shifting the phase into which
the five lanes settle; the repair keeps the earlier release for the held
lane alone. The enable test first ran as a thirteenth bench run, which the
sign-off command's ``design`` check fails (at most twelve runs), so the
first record run was stopped and the test now runs in the ``random_a``
run.

Record run, commit 654f8ae
--------------------------

One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` on a clean clone
of commit ``654f8ae``, started at 02:44 (UTC) with an empty home. From 04:19
a ``make ci`` of commit ``cb10bba`` (documents beyond ``654f8ae``) ran
beside it at low priority, and ``make supply-pictures`` ran in its checkout
once the frozen sign-off had ended. It rebuilt synthesis, the layout, the
GDS and the views (done 15 minutes in), ran the unit benches and the rate
script beside the layout, ran ``signoff/vdec.toml`` and the own scripts,
built and checked the ECO database beside them, and then ran
``signoff/vdec_eco.toml``. Each step wrote its own log in ``build/signoff-
steps``. ``make`` ended with ``signoff: every step passed`` and exit 0 at
05:17 (UTC), 2 hours 34 minutes after the start. The ECO database reads
+26.3 ps of setup at SS, +42.8 ps of hold at SS, +27.4 ps at TT and +15.8 ps
at FF, 5.58 ns of shift setup, 10.7 ps of port skew at SS, 0.77% (5.38 mV)
of drop on ``VDD`` and 0.89% (6.22 mV) on ``VSS`` at 82.2 mW, with the
frozen database's coverage, mutants and gate-level runs (24 of 24).

Frozen database::

   SIGNOFF PASS vdec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: bench_samples_per_kcycle=3990 bench_dpcm_samples_per_kcycle=3987 synth_cells=1.0982e+05 die_area_um2=66626 core_area_um2=58431 cell_area_um2=26224 wire_length_um=8.2984e+05 power_mw=81.924 period_ns=1.176 setup_slack_ns=0.028224 hold_slack_ns=0.015123 timed_endpoints=2.5711e+05 exceptions=15 excepted_endpoints=1.0836e+05 max_delays_ns=11.176

ECO database::

   SIGNOFF PASS vdec_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: bench_samples_per_kcycle=3990 bench_dpcm_samples_per_kcycle=3987 synth_cells=1.0986e+05 die_area_um2=66626 core_area_um2=58431 cell_area_um2=26225 wire_length_um=8.2988e+05 power_mw=82.216 period_ns=1.176 setup_slack_ns=0.026305 hold_slack_ns=0.015839 timed_endpoints=2.5711e+05 exceptions=15 excepted_endpoints=1.0836e+05 max_delays_ns=11.176 eco_added_share=0.00075159 eco_moved_share=7.9956e-06

Setup is +28.2 ps at SS, on a lane's code-loop path
(``g_lane[3].u_lane.u_loop.offset[4]`` to ``block[3]``), +247.9 ps at TT
and +336.7 ps at FF, where the stream port's ``s_axis_tvalid`` into the
input buffer binds. The layout tool's final report read +15.8 ps at SS.
Hold is +42.6 ps at SS (an inverse DCT register into a scan input), +27.3
ps at TT and +15.1 ps at FF, where the input ``pix_ready`` into
``u_pixel_out.pix_valid`` binds; the layout tool read +15.9 ps at FF. Shift
setup is +5.63 ns with ``scan_en`` timed. Port skew at SS is 10.2 ps in
``func`` about a mean arrival of 416.1 ps. IR drop is 0.77% (5.37 mV) on
``VDD`` and 0.89% (6.21 mV) on ``VSS`` at 81.9 mW on the workload at TT.
Coverage is 99.7% of lines and 99.7% of branches, the mutants 28 of 30 and
18 of 20, and the bench passes on the synthesized and the final netlist
from three random starts and from all ones (24 of 24). The final netlist's
49,755 registers and 106 outputs are proved equal to the synthesized
netlist. The setup slack at SS is 30.8 ps below release 1.2's on a path
that the repairs did not change; the cause was not traced.

The own scripts passed: ``make check``, ``make equiv`` and ``make
equiv-final``, the feed points and their self-test, the scan flush of all
nine chains (seven of 6,208 and one of 6,207 on ``clk``, one of 92 on
``ahb_clk``), the four-state reset check, the SLVT share of the routed
netlist (3.39%), ``make check-clock-tree`` (425.2 ps of insertion, 36.0 ps
of skew and 47.9 ps of slew at SS), ``make exception-endpoints`` (15
exceptions and 108,358 endpoints, equal to the sign-off figures), ``make
hold-buffers`` and ``make hold-selftest``, ``make power-split`` and its
self-test, ``make check-store-gates`` (1,664 gates, each clocking its own
bit's 16 stages), ``make check-boundary`` (die, 8 macros and 345 signal pins
equal to release 1.1.1's), ``make dpcm-rate`` (12 cases, 3,987 to 4,000)
and ``make unit`` (5 of 5). On the ECO database ``make eco`` replaced 47
banned instances by 94 allowed cells, resized 7 and moved 1, and ``make
eco-check`` (no banned instance; macros, die, rows and pins equal to the
frozen database's; all nine chains flushing), ``make eco-equiv``, ``make
eco-gds``, ``make eco-views`` and ``make eco-clock-check`` (426.3 ps of
insertion, 36.2 ps of skew and 49.9 ps of slew at SS) passed.

.. table:: Release 1.2.1 against release 1.2, frozen database (record runs of e6c063f and 654f8ae)

   ========================================== ============== ============== ===============
   item                                       1.2            1.2.1          target of 1.2
   ========================================== ============== ============== ===============
   hold buffers                               2,889          3,047          at most 5,000
   placed instances                           122,559        125,022        at most 125,000
   standard-cell area (``cell_area_um2``)     25,636 um2     26,224 um2     at most 27,000
   power on the workload at TT (``power_mw``) 80.1 mW        81.9 mW        below 81.5 mW
   synthesized cells                          107,278        109,816        ceiling 150,000
   registers                                  48,676         49,755         --
   setup at SS                                +59.0 ps       +28.2 ps       met
   hold at FF / TT / SS                       +10.5 / +26.2  +15.1 / +27.3  met
                                              / +42.3 ps     / +42.6 ps
   IR drop VDD / VSS                          0.78% / 0.87%  0.77% / 0.89%  3%
   clock tree at SS: insertion, skew, slew    435.5, 45.3,   425.2, 36.0,   450, 60, 60 ps
                                              48.6 ps        47.9 ps
   SLVT share, routed netlist                 5.03%          3.39%          at most 35%
   workload, ``dpcm`` run                     3,990, 3,987   3,990, 3,987   3,980 or more
   die, pins, macros                          516.24 x       equal          unchanged
                                              129.06 um
   ========================================== ============== ============== ===============

Placed instances (125,022) miss release 1.2's target by 22 and power (81.9
mW) misses its target by 0.4 mW; both are listed in the README. Hold buffers
by place: the store's scan links 1,101 (SI), SRAM inputs 179, the rest of
the block 1,767 (D 131, SI 801, logic 833, two on SI and logic at once),
none on a store stage-to-stage path. Layout-tool power at TT on the
workload: clock tree buffers 13.47 mW, the store's clock gates 0.59 mW,
other clock gates 0.20 mW, the store's flip-flops and logic 0.40 mW, hold
buffers 0.17 mW, the rest 47.56 mW.

Not run: the release bars (``--release``) on this build.

Global routing ended with 3 tracks of overflow on 3 gcell edges (3,438 on
1,001 edges after the first routes), and detailed routing then ended with
no violation; the run went on to detailed routing with that overflow, which
the flow allows and which was not cleared by a setting of its own.
