Third full sign-off: the M8/M9 supply mesh
==========================================

The whole sign-off ran on the layout of commit ``56baf0a`` (RTL as frozen,
the supply mesh of the grid trials with four-cut rail stacks), with
``signoff run signoff/vdec.toml -j 8``, run folder ``so-full4``. It passed
all 29 checks that apply::

   PASS  ir           2 of 2 items passed, 1308 s
   PASS  drc          3 of 3 items passed, 1607 s
   PASS  slack        36 of 36 items passed, 826 s
   SIGNOFF PASS vdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Second and third sign-off
   :header-rows: 1

   * - figure
     - second (6b1f578)
     - third (56baf0a)
   * - setup slack, func, SS
     - +29.1 ps
     - +39.9 ps
   * - hold slack, FF
     - +15.3 ps
     - +15.1 ps
   * - IR drop ``VDD``
     - 14.5%
     - 0.69% (4.85 mV)
   * - IR drop ``VSS``
     - 8.7%
     - 0.75% (5.23 mV)
   * - power, workload, TT
     - 74.8 mW
     - 75.4 mW
   * - DRC, routing violations
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 99.6%, 99.8%
     - 99.6%, 99.8%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The first DRC run of the mesh (run folder ``so-drc-g3``, commit
``4fde5e2``) failed rule M5.W.3 twelve times in the sampled windows: where a
rail ends under the edge of an M9 strap, the grid generator made a five-cut
via stack, whose M5 pad of 0.336 um is an even multiple of M5's minimum
width. Keeping the rail stacks to four cuts (commit ``56baf0a``) cleared it.

The worst drop now sits at clock buffers near macro edges, where a rail
carries a buffer's current to the nearest stack. The DPCM content still runs
at 971 samples per 1,000 cycles (``bench_dpcm_samples_per_kcycle``), listed as
pending. The project's own scan, reset, clock-tree and exception scripts were
not run on this layout; they run on the final one. This run was not made
with ``--record``.

Final run
---------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ``9ce7f56`` (the same flow and RTL, with documents and the stage
hashes changed) rebuilt synthesis, the layout, the GDS and the views, and
gave the same figures to the last digit::

   figures: bench_samples_per_kcycle=3990 bench_dpcm_samples_per_kcycle=971 synth_cells=73668
     die_area_um2=47264 core_area_um2=40570 cell_area_um2=15467 power_mw=75.412
     setup_slack_ns=0.039941 hold_slack_ns=0.015108 exceptions=16 excepted_endpoints=4496
   SIGNOFF PASS vdec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own scripts that ``make signoff`` runs after it all passed: the feed
points and their self-test, the scan flush of all nine chains on the routed
netlist, the four-state reset check on the RTL and the synthesized netlist,
the clock tree at every corner and mode (skew 37.2 ps at SS, 22.5 ps at FF in
``func``; worst clock slew 46.4 ps against 60), and the exception count
(16 exceptions, 4,496 endpoints, matching sign-off). ``runs/signoff.csv``
holds this run's figures.

Release run
-----------

``signoff run signoff/vdec.toml --release`` on the same database at commit
``118b24a`` (the frozen design's files unchanged since ``9ce7f56``) applied
the release bars and compared the figures with the record::

   SIGNOFF PASS vdec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` did not apply because the clean checkout stood outside the project's
folder, where the locked limits are compared; the limits in ``signoff/`` are
the locked ones. The DPCM rate is one of the project's own pending keys and
is not judged by the release bars; it stays open.
