Release 1.2.2
=============

Release 1.2.2 is release 1.2.1's RTL, constraints and flow with its
verification brought back to the locked top-level testbench. It is the
design and flow of commit ``5bb2947``.

Why
---

The top-level testbench ``tb/vdec_tb.sv`` is a locked file: the sign-off
command's ``lock`` check requires it to equal its locked copy. Release 1.2.1
had added three things to it: the ``enable_clear`` test, a comma-separated
``+test`` list (the sign-off command takes at most twelve bench runs, so the
enable test ran inside the ``random_a`` run) and the ``+valid_percent``
option used by ``make dpcm-rate``. The continuous-integration run of release
1.2.1's last commit failed on it::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 6 locked files are missing or changed: tb/vdec_tb.sv

Release 1.2.1's record run had not shown this: it ran in a clone that had
no locked files beside it, and the sign-off command then reports ``lock`` as
not applicable. The record run of release 1.2.2 ran in a clone beside the
locked files, and ``lock`` passed there (3 of 3).

Changes
-------

- ``tb/vdec_tb.sv`` is the locked copy again, byte for byte; the bench run
  list in ``design.json`` is release 1.2's (``+test=random +case=random_a
  +seed=11`` again).
- The three additions, less the comma-separated list, are the patch
  ``tb/more/vdec_tb_more.patch``. Make applies it with no fuzz to the locked
  bench and writes ``build/bench/more/vdec_tb_more.sv`` (module
  ``vdec_tb_more``), which is not committed. A change of the locked bench
  inside a hunk's context stops the build: with one dispatch line of the
  bench changed, patch reported ``Hunk #8 FAILED at 2232`` and exited 1.
- Both sign-off configurations run it as an extra bench with the one run
  ``+test=enable_clear +case=random_a +seed=11``. The sign-off command
  counts an extra bench for coverage and mutants, but not for the ``bench``
  and ``gatesim`` checks and not at a release. ``make dpcm-rate`` runs the
  extended bench, which has ``+valid_percent``.
- The stream input unit bench now checks ``header_pending``: it must be 1
  from the second cycle after the edge that takes a good header until the
  cycle after the header's accept event. This catches mutant 107 of the
  sign-off command's draw (``push`` inverted in the write of
  ``skid_start``), which both top-level benches let survive: 519 errors on a
  copy of the RTL with the mutant written in by hand, none on the RTL.

The RTL, the constraints and the flow are release 1.2.1's. The frozen
database's DEF and the synthesized netlist of this run are byte for byte
those of release 1.2.1's record run; the GDS differs in its bytes, and its
checks gave the same results.

Record run, commit 5bb2947
--------------------------

A ``make ci`` on a clean clone of ``5bb2947`` with an empty home passed
first (06:11 to 06:33 UTC, ``ci: PASS``). Then one ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` on a clean clone of ``5bb2947``
beside the locked files, with an empty home, started at 06:33 (UTC). It
rebuilt synthesis, the layout, the GDS and the views (done 10 minutes in),
ran the unit benches and the rate script beside the layout, ran
``signoff/vdec.toml`` and the own scripts, built and checked the ECO
database beside them, and then ran ``signoff/vdec_eco.toml``. ``make``
ended with ``signoff: every step passed`` and exit 0 at 09:22 (UTC), 2 hours 49 minutes after the start. The ECO database
reads the same figures as in release 1.2.1's record run: +26.3 ps of setup
at SS, +15.8 ps of hold at FF, 82.2 mW, 109,859 cells after the patch.

Frozen database::

   SIGNOFF PASS vdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_samples_per_kcycle=3990 bench_dpcm_samples_per_kcycle=3987 synth_cells=1.0982e+05 die_area_um2=66626 core_area_um2=58431 cell_area_um2=26224 wire_length_um=8.2984e+05 power_mw=81.924 period_ns=1.176 setup_slack_ns=0.028224 hold_slack_ns=0.015123 timed_endpoints=2.5711e+05 exceptions=15 excepted_endpoints=1.0836e+05 max_delays_ns=11.176

ECO database::

   SIGNOFF PASS vdec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_samples_per_kcycle=3990 bench_dpcm_samples_per_kcycle=3987 synth_cells=1.0986e+05 die_area_um2=66626 core_area_um2=58431 cell_area_um2=26225 wire_length_um=8.2988e+05 power_mw=82.216 period_ns=1.176 setup_slack_ns=0.026305 hold_slack_ns=0.015839 timed_endpoints=2.5711e+05 exceptions=15 excepted_endpoints=1.0836e+05 max_delays_ns=11.176 eco_added_share=0.00075159 eco_moved_share=7.9956e-06

Every figure equals release 1.2.1's record run: setup +28.2 ps at SS, hold
+15.1 ps at FF, +27.3 ps at TT and +42.6 ps at SS, IR drop 0.77% on ``VDD``
and 0.89% on ``VSS`` at 81.9 mW, 109,816 synthesized cells, coverage 99.7% of
lines and of branches (the same by the top-level bench alone), mutants 28 of
30 and 18 of 20 (93.3% and 90.0% by the top-level bench alone, the same four
survivors), gate-level runs 24 of 24. ``runs/signoff.csv`` as written by the
run is unchanged. The own steps gave the same results as in release 1.2.1's
record run, line for line apart from times and the order in which the rate
script's parallel cases printed: unit benches 5 of 5, ``make dpcm-rate``
12 of 12 (3,987 to 4,000), the scan flush of all nine chains, clock tree
425.2 ps of insertion, 36.0 ps of skew and 47.9 ps of slew at SS, 15
exceptions over 108,358 endpoints, and the boundary equal to release
1.1.1's.

Release bars
------------

After the record run, ``signoff run signoff/vdec.toml -j 14 --release
--out build/signoff/release`` ran on the frozen database in the same clone
(09:29 to 10:45 UTC). At a release the extra bench does not count, and
nothing may be open::

   SIGNOFF PASS vdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check compared 17 figures with ``runs/signoff.csv`` and
passed. The release bars were not run on the ECO database.
