First full sign-off
===================

The first whole run of the sign-off command, ``signoff run signoff/vdec.toml``
with both modes and all corners, was made on the routed layout of commit
``602bc59`` (clock tree, routing, one ECO round, GDS). It took 30 minutes at
``-j 8``. Its verdict was SIGNOFF FAIL: 23 checks passed and six failed.

.. table:: Checks

   ============ ======= ==============================================================
   check        result  lines or figures
   ============ ======= ==============================================================
   lock         pass
   design       pass
   bench        pass    3,990 samples per 1,000 cycles, DPCM 971
   coverage     pass    99.6% of lines, 99.8% of branches
   mutants      pass    29 of 30, 19 of 20 in control logic
   gatesim      pass    every run on both netlists, three random starts and all ones
   size         pass    73,493 logic cells against a ceiling of 150,000
   equiv, rtl   pass
   structure    fail    ``htrans[0]`` is an unread input
   crossings    fail    the shift-mode reset entry matches no crossing
   slack        pass    setup +25.6 ps (func, SS), hold +15.5 ps (FF)
   clocks       pass    skew 51 ps, latency 380 ps at SS, clock slew 36 ps
   electrical   fail    11 pins over the 320 ps slew limit at SS, worst 335 ps
   power        pass    75.3 mW on the workload (macros 39.4 mW, estimate)
   ir           fail    VDD 12.0% (84 mV), VSS 6.9% (49 mV), limit 3%
   routing      pass    no router marker, no open or short
   lvs          pass    pins and ports on their nets (no device extraction on ASAP7)
   drc          fail    70,805 markers in the power grid's via stacks
   record       fail    runs/signoff.csv does not exist yet
   ============ ======= ==============================================================

The DRC markers were all in the supply grid::

   fail rule/M7.W.2: 3221 of 'Max. horizontal width of M7 : 640nm'
   fail rule/V6.S.1-2-3: 67561 of 'Min. spacing between V6 : 45nm'
   fail rule/M6.W.2: 23 of 'Max. vertical width of M6 : 640nm'

Causes and fixes
----------------

- ``htrans[0]`` is not read because the slave serves SEQ like NONSEQ and BUSY
  like IDLE. It is now listed as an allowed unread input with that reason.
- In shift mode ``test_mode`` holds both resets released, so the reset
  crossing disappears and the entry written for shift mode matched nothing.
  The entry is removed.
- The layout tool read the routed slews under the limit where the sign-off
  extraction read them up to 5% higher. The ECO now repairs to 288 ps, 10%
  under the library's 320 ps.
- The via stacks from the rails to the M9 straps took the M9 strap's width
  of 1.6 um on M7, and the wide power via rule spaced V6 cuts 34 nm apart. The
  stacks now keep to seven cuts across (522 nm) and leave the wide power
  rule out.
- The IR drop is highest in the logic strips beside the SRAM columns,
  above all east of the tile buffers (about 70 mV over the whole strip),
  because no supply layer crosses a macro column horizontally: the M8 straps
  of the macro grids end at the macro, the core straps stop at the macro
  grids, and the feed points of one rail lie 50 um apart. Horizontal M5 and
  M6 straps in the core, tried as a first fix, moved the drop only from 12.0%
  to 11.4%. The planned fix is a horizontal M8 mesh that runs over the macros
  as part of the core grid, with the macro grids joining it.

Not run in this pass: the kit-update ECO, and any check of the scan paths in
shift mode beyond the sign-off timing of that mode.
