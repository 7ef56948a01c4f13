Release 1.2
===========

Release 1.2 takes the hold buffers out of the DPCM store (run record *Hold
buffers of the store*). Each bit of a store entry has one clock gate for its
16 stages, the scan chains run through each bit's stages in shift order and
are ordered again by the clock tree's leaves once the tree is built, and
scan flip-flops with more than 60 ps of setup slack at SS take the RVT
flavour. The constraints, the hold uncertainty and the flow's 15 ps hold
margin are release 1.1.1's.

Release 1.2 is the design and flow of commit ``e6c063f``. One ``make
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` on a clean checkout of that
commit gave SIGNOFF PASS for ``vdec`` and ``vdec_eco``, every own script
passed, and the targets of the release were met (record run, below). The
release bars then run on the same build, one configuration at a time
(section Release bars). The first candidate, commit ``ef45e28``, had passed
the sign-off command too but moved pins and macros (section Candidate run);
commit ``9d3aae9`` keeps release 1.1.1's boundary (section Boundary fix).

Record run, commit e6c063f
--------------------------

One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` on a clean
clone of commit ``e6c063f``, started at 09:12 with an empty home and nothing
else running beside it. It rebuilt synthesis, the layout, the GDS and the
views (done 13 minutes in), ran the unit benches and the rate script beside
the layout, ran ``signoff/vdec.toml`` and the own scripts, built and checked
the ECO database beside them, and then ran ``signoff/vdec_eco.toml``. Each
step wrote its own log in ``build/signoff-steps``. ``make`` ended with
``signoff: every step passed`` and exit 0 at 12:18 (UTC), 3 hours 6 minutes after the start. The ECO
database reads +56.2 ps of setup at SS, +42.3 ps of hold at SS, +27.2 ps at
TT and +11.0 ps at FF (the same ``pix_ready`` path), 5.38 ns of shift
setup, 25.7 ps of port skew at SS, 0.79% (5.50 mV) of drop on ``VDD`` and
0.87% (6.09 mV) on ``VSS`` at 80.4 mW, with the frozen database's coverage,
mutants and gate-level runs (24 of 24).

Frozen database::

   SIGNOFF PASS vdec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: bench_samples_per_kcycle=3990 bench_dpcm_samples_per_kcycle=3987 synth_cells=1.0728e+05 die_area_um2=66626 core_area_um2=58431 cell_area_um2=25636 wire_length_um=8.5368e+05 power_mw=80.126 period_ns=1.176 setup_slack_ns=0.058961 hold_slack_ns=0.010467 timed_endpoints=2.5172e+05 exceptions=15 excepted_endpoints=1.062e+05 max_delays_ns=11.176

ECO database::

   SIGNOFF PASS vdec_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: bench_samples_per_kcycle=3990 bench_dpcm_samples_per_kcycle=3987 synth_cells=1.0732e+05 die_area_um2=66626 core_area_um2=58431 cell_area_um2=25637 wire_length_um=8.5372e+05 power_mw=80.44 period_ns=1.176 setup_slack_ns=0.056187 hold_slack_ns=0.011024 timed_endpoints=2.5172e+05 exceptions=15 excepted_endpoints=1.062e+05 max_delays_ns=11.176 eco_added_share=0.00075038 eco_moved_share=0

Setup is +59.0 ps at SS (the dequantizer's scale into its partial
product), +256.9 ps at TT and +337.7 ps at FF. Hold is +42.3 ps at SS (a
lane's code-loop pointer into a scan input), +26.2 ps at TT and +10.5 ps at
FF. The worst hold path at TT and FF is the input ``pix_ready`` into
``u_pixel_out.evt_mb_done`` through two gates: its capture flip-flop hangs
from a leaf buffer behind another leaf and is clocked 300.8 ps after the
clock port at FF, 28 ps after the mean arrival at the port registers
(272.7 ps) from which the port budgets count. The next worst are the stream
port's data inputs at +15.2 ps. The layout tool's final report read +17.9 ps
of hold at FF; it did not report this path below the flow's 15 ps margin,
and the difference was not traced. Shift setup is +5.43 ns with ``scan_en``
timed. Port skew at SS is 25.3 ps in ``func`` and 25.8 ps in ``shift``, the
sign-off figure, about a mean arrival of 419.9 ps. IR drop is 0.78%
(5.49 mV) on ``VDD`` and 0.87% (6.08 mV) on ``VSS`` at 80.1 mW on the
workload at TT. Coverage is 99.6% of lines and 99.7% of branches, the
mutants 28 of 30 and 19 of 20, and the bench passes on the synthesized and
the final netlist from three random starts and from all ones (24 of 24).
The final netlist's 48,676 registers and 106 outputs are proved equal to
the synthesized netlist.

The own scripts passed: ``make check``, ``make equiv`` (placed netlist) and
``make equiv-final`` (routed netlist), the feed points and their self-test,
the scan flush of all nine chains on the routed netlist, the SLVT share of
the routed netlist (5.03%), ``make check-clock-tree`` (below), ``make
exception-endpoints`` (15 exceptions and 106,200 endpoints, equal to the
sign-off figures), ``make hold-buffers`` and ``make hold-selftest``, ``make
power-split`` and its self-test, ``make check-store-gates`` (every store
gate clocks its own bit's 16 stages; its self-test fails a stage moved to
the next gate), ``make check-boundary`` (die, 8 macros and 345 signal pins
equal to release 1.1.1's; its self-test fails a pin moved by 144 database
units), ``make dpcm-rate`` (3,987 to 4,000 on five cases) and ``make unit``
(5 of 5, the pool bench with its ``stray`` check on every test). On the ECO
database ``make eco`` replaced 46 banned instances by 92 allowed cells and
resized or moved none, and ``make eco-check`` (no banned instance; macros,
die, rows and pins equal to the frozen database's; all nine chains
flushing), ``make eco-equiv``, ``make eco-gds``, ``make eco-views`` and
``make eco-clock-check`` (436.7 ps of insertion, 45.8 ps of skew and 50.7 ps
of slew at SS) passed.

.. table:: Release 1.2 against release 1.1.1, frozen database (record runs of fa8387d and e6c063f)

   ========================================== ============== ============== ===============
   item                                       1.1.1          1.2            target
   ========================================== ============== ============== ===============
   hold buffers                               52,967         2,889          at most 5,000
   placed instances                           172,028        122,559        at most 125,000
   standard-cell area (``cell_area_um2``)     29,460 um2     25,636 um2     at most 27,000
   power on the workload at TT (``power_mw``) 81.5 mW        80.1 mW        below 81.5 mW
   synthesized cells                          106,791        107,278        ceiling 150,000
   setup at SS                                +31.0 ps       +59.0 ps       met
   hold at FF / TT / SS                       +14.3 / +23.4  +10.5 / +26.2  met
                                              / +38.7 ps     / +42.3 ps
   IR drop VDD / VSS                          0.70% / 0.92%  0.78% / 0.87%  3%
   clock tree at SS: insertion, skew, slew    427.4, 46.8,   435.5, 45.3,   450, 60, 60 ps
                                              55.1 ps        48.6 ps
   SLVT share, routed netlist                 --             5.03%          at most 35%
   workload, ``dpcm`` run, ``dpcm-rate``      3,990, 3,987,  3,990, 3,987,  3,980 or more
                                              3,987-4,000    3,987-4,000
   die, pins, macros                          516.24 x       equal          unchanged
                                              129.06 um
   ========================================== ============== ============== ===============

Placed instances are the sign-off's count without the eight macros. The
SLVT share of the routed netlist is 5.03% against the candidate's 3.12%;
the cause of the rise was not traced.

.. table:: Hold buffers by place and endpoint pin, final databases of the record runs

   ============================ ============== ===============================
   place                        1.1.1          1.2
   ============================ ============== ===============================
   store, stage to stage        29,412         0
                                (D 6,736,
                                D + SI 22,676)
   store, scan link             6,504          1,124 (SI)
                                (SI 6,493,
                                other 11)
   SRAM input                   553            330
   rest of the block            16,498         1,435 (D 85, SI 724, logic 612,
                                (SI 15,518)    ports 14)
   total                        52,967         2,889
   ============================ ============== ===============================

By the mode whose repair needed them, release 1.2's 2,889 buffers serve
endpoints under the margin before repair in both modes (755), in ``func``
only (2), or none that was (2,132: a repair after the clock tree's, or a pin
behind logic). Of release 1.1.1's, 47,286 served endpoints under the margin
before repair and 5,681 none (run record *Hold buffers of the store*).

.. table:: Power at TT on the workload's activity by part (make power-split, mW)

   ============================ ========= =========
   part                         1.1.1     1.2
   ============================ ========= =========
   clock tree buffers           12.863    12.089
   clock gates of the store     0.722     0.580
   other clock gates            0.204     0.204
   store flip-flops             0.495     0.395
   hold buffers                 0.549     0.200
   rest of the block            47.143    47.116
   standard cells in all        61.977    60.584
   ============================ ========= =========

The split is the layout tool's report on each final database with its
typical parasitics and the switching activity of that run's sign-off
workload (release 1.1.1: the record run at ``fa8387d``). The clock tree
(buffers and gates) falls from 13.79 to 12.87 mW and the store's gates and
flip-flops from 1.22 to 0.98 mW. The store's multiplexers carry no
hierarchical name in the flat netlist and count with the rest. The sign-off
figure adds the macros' powers of the specification.

The clock tree at each corner in functional mode (``make
check-clock-tree``, extracted parasitics)::

   func slow:    insertion 435.5 ps, earliest 390.2 ps, skew 45.3 ps, worst slew 48.6 ps
   func typical: insertion 336.1 ps, earliest 302.1 ps, skew 33.9 ps, worst slew 40.2 ps
   func fast:    insertion 279.6 ps, earliest 251.5 ps, skew 28.1 ps, worst slew 39.5 ps

The ``--record`` flag wrote both databases' figures to the clone's
``runs/signoff.csv``, which is committed with this record.

Release bars
------------

Run on the record run's build once ``make signoff`` had ended, one
configuration at a time, each alone on the machine:

* ``signoff run signoff/vdec_eco.toml -j 14 --release --out
  build/eco/signoff_release``, from 12:18 to 13:32 (UTC)::

     SIGNOFF PASS vdec_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

  with the same figures as the record run; its ``record`` check compared 19
  figures with the clone's runs/signoff.csv and passed.
* ``signoff run signoff/vdec.toml -j 14 --release --out
  build/signoff/vdec_release``, from 13:32 to 14:44 (UTC)::

     SIGNOFF PASS vdec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  with the same figures as the record run; its ``record`` check compared
  17 figures with the clone's runs/signoff.csv and passed.

Both configurations pass the release bars at commit ``e6c063f``.

Candidate run, commit ef45e28
-----------------------------

One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` on a clean
checkout of commit ``ef45e28``, with an empty home and nothing else running
beside it. It rebuilt synthesis, the layout, the GDS and the views, ran the
unit benches and the rate script beside the layout, ran
``signoff/vdec.toml`` and the own scripts, built and checked the ECO
database beside them, and ran ``signoff/vdec_eco.toml``. Each step wrote its
own log in ``build/signoff-steps``.

Frozen database::

   SIGNOFF PASS vdec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: bench_samples_per_kcycle=3990 bench_dpcm_samples_per_kcycle=3987 synth_cells=1.0728e+05 die_area_um2=66626 core_area_um2=58431 cell_area_um2=25507 wire_length_um=8.1815e+05 power_mw=79.02 period_ns=1.176 setup_slack_ns=0.027844 hold_slack_ns=0.015042 timed_endpoints=2.5172e+05 exceptions=15 excepted_endpoints=1.062e+05 max_delays_ns=11.176

ECO database::

   SIGNOFF PASS vdec_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: bench_samples_per_kcycle=3990 bench_dpcm_samples_per_kcycle=3987 synth_cells=1.0732e+05 die_area_um2=66626 core_area_um2=58431 cell_area_um2=25509 wire_length_um=8.1821e+05 power_mw=79.299 period_ns=1.176 setup_slack_ns=0.02544 hold_slack_ns=0.016834 timed_endpoints=2.5172e+05 exceptions=15 excepted_endpoints=1.062e+05 max_delays_ns=11.176 eco_added_share=0.00084383 eco_moved_share=8.2729e-06


Every step of ``make signoff`` passed and wrote ``signoff: STEP passed``,
but ``make`` ended with ``make exit 2``: the recipe's last line, which
gathers the failed steps from ``build/signoff-steps/*.failed``, ran ``cat``
on no file under ``pipefail`` and stopped the shell. The line now loops over
the files instead; the run did not go through it again.

Setup is +27.8 ps at SS (lane 0's code loop), hold +15.0 ps at FF (a slice
buffer's write data), +27.7 ps at TT and +45.8 ps at SS. Shift setup is
+5.77 ns with ``scan_en`` timed. Port skew at SS is 11.1 ps in ``func`` and
28.7 ps in ``shift``, the sign-off figure. IR drop is
0.69% (4.82 mV) on ``VDD`` and 0.80% (5.62 mV) on ``VSS`` at 79.0 mW on
the workload at TT. Coverage is 99.6% of lines and 99.7% of branches, the
mutants 28 of 30 and 19 of 20, and the bench passes on the synthesized and
the final netlist from three random starts and from all ones (24 of 24).

The own scripts passed: ``make check``, ``make equiv`` (placed netlist) and
``make equiv-final`` (routed netlist), the feed points and their self-test,
the scan flush of all nine chains on the routed netlist, the SLVT share of
the routed netlist (3.12%), ``make check-clock-tree`` (below), ``make
exception-endpoints`` (15 exceptions and 106,200 endpoints, equal to the
sign-off figures), ``make hold-buffers`` and ``make hold-selftest``, ``make
power-split``, ``make dpcm-rate`` (3,987 to 4,000 on five cases) and ``make
unit`` (5 of 5). On the ECO database ``make eco`` replaced 51 banned
instances by 102 allowed cells, resized 15 and moved one, and ``make
eco-check`` (no banned instance, macros, die, rows and pins equal to the
frozen database's, all nine chains flushing), ``make eco-equiv``, ``make
eco-gds``, ``make eco-views`` and ``make eco-clock-check`` (429.3 ps of
insertion, 42.3 ps of skew and 48.7 ps of slew at SS) passed.

.. table:: Release 1.2 candidate against release 1.1.1, frozen database

   ========================================== ============== ============== ===============
   item                                       1.1.1          1.2 candidate  target
   ========================================== ============== ============== ===============
   hold buffers                               52,967         2,838          at most 5,000
   placed instances                           172,028        120,826        at most 125,000
   standard-cell area (``cell_area_um2``)     29,460 um2     25,507 um2     at most 27,000
   power on the workload at TT (``power_mw``) 81.5 mW        79.0 mW        below 81.5 mW
   synthesized cells                          106,791        107,278        ceiling 150,000
   setup at SS                                +31.0 ps       +27.8 ps       met
   hold at FF / TT / SS                       +14.3 / +23.4  +15.0 / +27.7  met
                                              / +38.7 ps     / +45.8 ps
   IR drop VDD / VSS                          0.70% / 0.92%  0.69% / 0.80%  3%
   clock tree at SS: insertion, skew, slew    427.4, 46.8,   428.8, 42.7,   450, 60, 60 ps
                                              55.1 ps        46.8 ps
   SLVT share, routed netlist                 --             3.12%          at most 35%
   workload, ``dpcm`` run, ``dpcm-rate``      3,990, 3,987,  3,990, 3,987,  3,980 or more
                                              3,987-4,000    3,987-4,000
   ========================================== ============== ============== ===============

The hold buffers of the candidate sit on the store's scan links from one
bit's last stage to the next bit's first (1,097), at SRAM inputs (241) and in
the rest of the block (1,500, mostly buffers into logic and on scan links
that cross from one leaf to another). No stage-to-stage path of the store
has one. Placed instances are the sign-off's count without the eight macros.

.. table:: Power at TT on the workload's activity by part (make power-split, mW)

   ============================ ========= ===============
   part                         1.1.1     1.2 candidate
   ============================ ========= ===============
   clock tree buffers           12.863    11.906
   clock gates of the store     0.722     0.588
   other clock gates            0.204     0.203
   store flip-flops             0.495     0.395
   hold buffers                 0.549     0.164
   rest of the block            47.143    46.199
   standard cells in all        61.977    59.455
   ============================ ========= ===============

The split is the layout tool's report on each database with its typical
parasitics and the switching activity of that run's sign-off workload
(release 1.1.1: the record run at ``fa8387d``, split run in this session
with ``scripts/power_split.tcl``). The clock tree (buffers and gates) falls
from 13.79 to 12.70 mW and the store's gates and flip-flops from 1.22 to
0.98 mW. The store's multiplexers carry no hierarchical name in the flat
netlist and count with the rest. The sign-off figure adds the macros'
powers of the specification (20 mW).

The clock tree at each corner in functional mode (``make
check-clock-tree``, extracted parasitics)::

   func slow:    insertion 428.8 ps, earliest 386.1 ps, skew 42.7 ps, worst slew 46.8 ps
   func typical: insertion 332.3 ps, earliest 298.7 ps, skew 33.6 ps, worst slew 38.3 ps
   func fast:    insertion 278.1 ps, earliest 249.2 ps, skew 28.8 ps, worst slew 37.5 ps

The ``--record`` flag wrote the candidate's figures to the clone's
``runs/signoff.csv``. That file is not committed: it keeps release 1.1.1's
figures until the record run of the release.

Boundary fix, commit 9d3aae9
----------------------------

``flow/boundary.tcl`` holds release 1.1.1's die, macro places and signal
pin shapes, generated by ``scripts/boundary.py`` from the final DEF of
commit ``fa8387d``. The floorplan takes the die, places each macro and draws
each pin from it, and ``make check-boundary`` compares the final DEF with it
to the database unit (it fails on a pin moved by 144 database units, its
self-test). Trial P built the layout of this commit from the candidate's
synthesized netlist:

* ``make check-boundary``: die, 8 macros and 345 signal pins equal,
* ``make check-floorplan``: passed, chains of 6,073 flip-flops,
* ``make check-store-gates``: every store gate clocks its own bit's 16
  stages,
* the routed netlist proved equal (``make equiv`` on ``final.v``),
* 2,889 hold buffers (store scan links 1,124, SRAM inputs 330, rest
  1,435), 122,559 placed instances, 25,636 um2 of standard cells,
* the layout tool's final report: +53.4 ps of setup at SS and +17.9 ps of
  hold at FF.

Trial P ran no sign-off, ECO, gate-level run, power or IR analysis. The
record run of commit ``e6c063f`` (above), whose RTL, constraints and flow
scripts are this commit's (since then only the pool unit bench, the
sign-off recipe's last line and documents changed), built the same layout from
a clean checkout: its hold buffers, placed instances and cell area equal
trial P's.
