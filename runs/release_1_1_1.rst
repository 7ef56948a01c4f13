Release 1.1.1
=============

Release 1.1.1 is release 1.1 with the clock tree rebuilt (run record
clock_tree.rst, section Release 1.1 die) and with both databases taken
through sign-off in one run. The RTL, the netlist, the die, the pins and the
constraints are release 1.1's; only the layout from the clock tree on
differs.

Its figures come from the record run: one ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` on a clean checkout of commit
``fa8387d`` (tag ``v1.1.1``), with an empty home and nothing else running
beside it, which rebuilt synthesis, the layout, the GDS and the views, ran
``signoff/vdec.toml`` and the own scripts, applied the kit-update ECO to the
new database, checked it and ran ``signoff/vdec_eco.toml``. The release bars
(``--release``) then ran on the same build, each configuration into a folder
of its own (section Release bars).

An earlier run of the same command at commit ``b22eff9`` is kept below as
the first run. Between the two commits only documents and one entry of
``signoff/vdec_eco.toml`` (the shift-mode budget of ``scan_en``, commit
``16220ce``) changed; the flow's inputs are the same, and the record run
rebuilt the layout with the same figures to the last digit (the committed
``runs/signoff.csv`` was unchanged by its ``--record``).

Record run, commit fa8387d
--------------------------

``make signoff`` ended with ``make exit 0``: every step passed.

Frozen database::

   SIGNOFF PASS vdec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: bench_samples_per_kcycle=3990 bench_dpcm_samples_per_kcycle=3987 synth_cells=1.0679e+05 die_area_um2=66626 core_area_um2=58431 cell_area_um2=29460 wire_length_um=8.6114e+05 power_mw=81.523 period_ns=1.176 setup_slack_ns=0.030972 hold_slack_ns=0.014296 timed_endpoints=2.5287e+05 exceptions=15 excepted_endpoints=1.0697e+05 max_delays_ns=11.176

ECO database::

   SIGNOFF PASS vdec_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: bench_samples_per_kcycle=3990 bench_dpcm_samples_per_kcycle=3987 synth_cells=1.0683e+05 die_area_um2=66626 core_area_um2=58431 cell_area_um2=29461 wire_length_um=8.612e+05 power_mw=81.817 period_ns=1.176 setup_slack_ns=0.028664 hold_slack_ns=0.014471 timed_endpoints=2.5287e+05 exceptions=15 excepted_endpoints=1.0697e+05 max_delays_ns=11.176 eco_added_share=0.00048817 eco_moved_share=0

Both databases' figures equal the first run's (sections below): frozen
setup +31.0 ps at SS, hold +14.3 ps at FF, +23.4 ps at TT and +38.7 ps at
SS, shift setup +5.97 ns, port skew 25.9 ps, IR drop 0.70% (4.92 mV) on VDD
and 0.92% (6.41 mV) on VSS, 81.5 mW; ECO setup +28.7 ps, hold +14.5 ps at
FF, +23.6 ps at TT and +39.8 ps at SS, shift setup +5.93 ns, port skew
26.2 ps, IR drop 0.70% (4.93 mV) and 0.92% (6.44 mV), 81.8 mW. Coverage is
99.6% of lines and 99.7% of branches and the mutants 28 of 30 and 19 of 20
on both.

The own scripts gave the figures of the tables below, as in the first run:
``make check``, ``make equiv``, the feed points and their self-test (which
fails a moved and a missing rail, as it should), the scan flush of 9 chains,
``make check-clock-tree`` (427.4 ps of insertion, 46.8 ps of skew and
55.1 ps of slew at SS), ``make exception-endpoints``, ``make dpcm-rate``
(3,987 to 4,000 on five cases) and ``make unit`` (5 of 5) on the frozen
database; ``make eco`` (42 banned instances replaced by 84 cells, 2 resized,
none moved), ``make eco-check`` with the flush of all 9 chains, ``make
eco-equiv`` and ``make eco-clock-check`` (427.9 ps, 46.5 ps, 55.9 ps at SS)
on the ECO database.

The ECO database's ``gatesim`` passed all 24 items in this run, among them
``final/test=reset_handshake``, whose time-out failed the first run. Before
the record run, that item's bench, built by the first run, was started by
hand with the sign-off command's own command line (all registers at one)
on a quiet machine: it printed BENCH PASS after 97 s of wall time. The
``sdc`` check passed all 21 items with the ``scan_en`` budget of commit
``16220ce``.

First run, commit b22eff9
-------------------------

The rest of this record is the first run, ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` on a clean checkout of commit
``b22eff9``. Its frozen database's figures equal the record run's; its ECO
database's sign-off failed two checks, both settled by the record run.

Frozen database, first run
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   SIGNOFF PASS vdec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: bench_samples_per_kcycle=3990 bench_dpcm_samples_per_kcycle=3987 synth_cells=1.0679e+05 die_area_um2=66626 core_area_um2=58431 cell_area_um2=29460 wire_length_um=8.6114e+05 power_mw=81.523 period_ns=1.176 setup_slack_ns=0.030972 hold_slack_ns=0.014296 timed_endpoints=2.5287e+05 exceptions=15 excepted_endpoints=1.0697e+05 max_delays_ns=11.176

The lock check is not applicable in a checkout outside the project's home.
The worst setup path is lane 1's code loop at +31.0 ps at SS; hold is
+14.3 ps at FF, +23.4 ps at TT and +38.7 ps at SS, each on a shift path
inside the DPCM store. IR drop is 0.70% (4.92 mV) on VDD and 0.92%
(6.41 mV) on VSS; power on the workload is 81.5 mW at TT. The port skew of
``clk`` is 25.9 ps at SS against 58.8 ps. Coverage is 99.6% of lines and
99.7% of branches, and the mutants 28 of 30 and 19 of 20, with the three
survivors of release 1.1 (7, 31 and 98; run record release_1_1.rst).
Synthesis gives 106,791 cells and the layout 172,028 placed cells.

.. table:: Own scripts, frozen database

   ============================= ======== ==============================================
   script                        result   figure
   ============================= ======== ==============================================
   ``make check``                pass     flow log, floorplan (4:1, pins on the short
                                          edges), SLVT 3.66% and 3.11%
   ``make equiv``                pass
   ``make check-feed-points``    pass     80 VDD and 60 VSS feed points match the layout;
                                          its self-test fails a moved and a missing rail
   ``make dft-check``            pass     9 chains flush (8 of 6,073 on clk, 1 of 92);
                                          no control output unknown after reset, RTL and
                                          netlist
   ``make check-clock-tree``     pass     SS: insertion 427.4 ps, skew 46.8 ps, slew
                                          55.1 ps; TT: 329.5, 34.4, 43.1 ps; FF: 275.4,
                                          28.5, 39.6 ps; both modes alike
   ``make exception-endpoints``  pass     15 exceptions, 106,968 endpoints, as sign-off
   ``make dpcm-rate``            pass     3,987 to 4,000 on five cases
   ``make unit``                 pass     5 of 5 benches (back end, control, lane,
                                          pool, store); every planted fault caught
   ============================= ======== ==============================================

ECO database, first run
~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` found 42 banned instances (the layout from the clock tree on is
new, so the count differs from release 1.1's 41) and replaced them by 84
allowed cells; it resized 2 cells and moved none. The layout tool read
+12.2 ps of setup at SS on the frozen database with the new kit and +16.5 ps
after the ECO, and +15.4 ps of hold at FF and +40.4 ps at SS. ``make
eco-check`` passed (no banned cell, 8 macros, die, 2,416 rows and 347 pins
unchanged, all 9 chains flush), ``make eco-equiv`` proved the ECO netlist
equal to the RTL, and ``make eco-clock-check`` passed in both modes at every
corner: insertion 427.9 ps, skew 46.5 ps and worst slew 55.9 ps at SS.

Out-of-memory kills, first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The machine has 47 GB. Four sign-off processes were killed by its
out-of-memory killer in this run and a fifth was stopped by hand:

* the ECO database's sign-off inside ``make signoff`` (``make
  eco-signoff``), after 4 of its checks had passed, while
  ``signoff run signoff/vdec.toml --release`` and ``make supply-pictures``
  ran beside it. ``make signoff`` therefore ended with ``signoff: failed:
  eco-signoff``; every other step of it passed.
* the first ``--release`` run of ``signoff/vdec.toml``, after its checks
  up to ``power`` had passed and none had failed, while the ECO sign-off was repeated beside it and the
  killed run's own timing sessions (14 GB) were still running without their
  parent. Those orphans were then stopped.
* a ``--release`` run of ``signoff/vdec_eco.toml`` that a watcher script
  started too early, stopped by hand after 2 checks had passed.

* the second ``--release`` run of ``signoff/vdec.toml``, started beside the
  repeated ECO sign-off with the release-bar run made the first candidate
  for the killer, after 6 of its checks had passed. The ECO sign-off alone
  held 30 GB at that point (15 GB in the sign-off command's own process),
  so two sign-off runs of this design do not fit the machine side by side.

* the third ``--release`` run of ``signoff/vdec.toml``, started beside the
  repeated ECO sign-off in its last half hour, after 6 of its checks had
  passed.

``make eco-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` was run again in
the same checkout on the same build, and ran to its end. Its result:

::

   SIGNOFF FAIL vdec_eco (not signed off): 26 passed; failed: gatesim, sdc; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: bench_samples_per_kcycle=3990 bench_dpcm_samples_per_kcycle=3987 synth_cells=1.0683e+05 die_area_um2=66626 core_area_um2=58431 cell_area_um2=29461 wire_length_um=8.612e+05 power_mw=81.817 period_ns=1.176 setup_slack_ns=0.028664 hold_slack_ns=0.014471 timed_endpoints=2.5287e+05 exceptions=15 excepted_endpoints=1.0697e+05 max_delays_ns=11.176 eco_added_share=0.00048817 eco_moved_share=0

The two failures::

   FAIL  gatesim      23 of 24 items passed, 7217 s
           fail final/test=reset_handshake: fails from ones: no verdict after 20 minutes; see build/eco/signoff/gatesim/final/run.test=reset_handshake.ones.log
   FAIL  sdc          20 of 21 items passed, 7597 s
           fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns (the SDC has [0, 2] ns against the mean clock arrival at SS)

* ``gatesim``: the item is a time-out, not a wrong output. The run took
  7,217 s to reach it, while the machine had no free memory for long
  stretches (two release-bar runs and their orphaned sessions beside it);
  the frozen database's 24 gate-level items passed in the record run in
  about 140 s. A run of the ``gatesim``
  check alone on the same build (``--only gatesim``, its own folder) was
  started afterwards and had not ended when this record was written, so it
  is not known yet whether the item passes on a quiet machine.
* ``sdc``: ``signoff/vdec_eco.toml`` lacked the ``[[timing.port]]`` entry of
  ``scan_en`` in shift mode that ``signoff/vdec.toml`` has, as release 1.1's
  crossing entry did. Commit ``16220ce`` adds it; it was not run through
  sign-off again in this session.

Every figure of the ECO database met its target: setup +28.7 ps at SS, hold
+14.5 ps at FF, +23.6 ps at TT and +39.8 ps at SS, shift setup +5.93 ns,
port skew 26.2 ps, IR drop 0.70% (4.93 mV) on VDD and 0.92% (6.44 mV) on
VSS, power 81.8 mW, coverage 99.6% and 99.7%, mutants 28 of 30 and 19 of
20, DRC and LVS clean, 0.05% of the placed cells added by the ECO and none
moved. ``--record`` wrote both configurations' figures to runs/signoff.csv.
The ECO database is not signed off in this release.

Release bars
------------

In the first run no release-bar run of either configuration ran to its end:
each ``--release`` run of ``signoff/vdec.toml`` was killed by the machine's
out-of-memory killer beside the ECO sign-off (above), and the run of
``signoff/vdec_eco.toml`` was stopped by hand after 2 checks.

In the record run, ``signoff run signoff/vdec.toml -j 8 --release --out
build/signoff/vdec_release`` was started once the frozen sign-off had ended,
beside the own scripts, with the highest out-of-memory score. It passed
every check up to ``power`` (size, design, structure, bench, placement,
equiv, coverage, crossings, lvs, rtl, grid, electrical, parasitics, corners,
slack, power; none failed) and was killed by the out-of-memory killer after
3,733 s, 12 minutes after the ECO sign-off had started beside it. The
remaining tools of the killed run were stopped at once. The release-bar runs
were then made one after the other once ``make signoff`` had ended:

* ``signoff run signoff/vdec_eco.toml -j 14 --release --out
  build/eco/signoff_release``, from 20:51 to 22:03 (UTC), alone on the
  machine::

     SIGNOFF PASS vdec_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

  with the same figures as the record run; its ``record`` check compared
  19 figures with runs/signoff.csv and passed.
* ``signoff run signoff/vdec.toml -j 14 --release --out
  build/signoff/vdec_release``, from 22:03 (UTC), alone on the machine::

     SIGNOFF PASS vdec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  with the same figures as the record run.
