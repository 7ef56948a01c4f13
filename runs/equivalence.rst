Equivalence of the synthesized netlist
======================================

The first proofs of the synthesized netlist (74,083 cells, four lanes)
against the RTL ended without an answer. A register-by-register proof
against the word-level reference that synthesis writes from the RTL then
passed in about a minute, on the synthesized and on the placed netlist.
``tools/README.rst`` names the checker and gives the job that ``make equiv``
writes.

Runs
----

.. table:: Proof attempts on the synthesized netlist

   ===== =========================================== ========= ==========================================
   run   job                                         time (s)  outcome
   ===== =========================================== ========= ==========================================
   1     registers free, no reset named              935       no answer: no relation between registers
   2     registers paired by name                    87        no answer: 40,533 registers without partner
   3     registers free, both resets for 10 ticks    1,401     no answer: budget used up
   4     run 3, with ``test_mode`` and ``scan_en``   1,357     no answer: budget used up
         held at 0, unset registers chosen after
         the reset
   5     word-level reference, registers paired,     23        proved (synthesized netlist)
         ``test_mode`` and ``scan_en`` held at 0
   6     run 5 on the placed netlist, scan chains    83        proved (placed netlist)
         stitched, scan outputs removed
   7     run 5 with one AND2x2 changed to OR2x2      19        not equivalent, as intended
   ===== =========================================== ========= ==========================================

Cause
-----

Run 1 reported that 12,466 registers of the reference stayed unknown, and
asked for the reset. Run 3 named it, but the reset bypass of scan mode was
left free, so the reset reached almost nothing. The checker's own list of
what the reset sets showed it:

::

   90 set, 1250 unset, and 21037 unset that a port may show within 32 ticks

With ``test_mode`` held at 0 the same list reads:

::

   2879 set, 18515 unset, and 983 unset that a port may show within 32 ticks

The 2,879 registers are the control registers with a synchronous reset. The
983 that a port may show are data registers without reset on the output
paths, as the RTL rules intend.

Holding the reset bypass off was needed but not enough: run 4 also used up
its budget. The checker found no relation between the free registers, and
48 register bits that synthesis had removed as unused
(``u_coef_pool.queue_tag``, bit 27 of each entry) had no partner.

Fix
---

Synthesis now writes a word-level copy of the design as read, with each
register under its netlist name, and reads values that the language leaves
open at once so that the copy and the netlist agree on them. ``make equiv``
proves the last netlist of the flow against that copy, register by register
(runs 5 to 7).

.. table:: Before and after

   =============================== ================= ===================
   figure                          RTL reference     word-level reference
   =============================== ================= ===================
   verdict                         no answer         proved
   time on the synthesized netlist 1,357 s           23 s
   time on the placed netlist      not run           83 s
   =============================== ================= ===================

Not checked
-----------

The proof trusts the synthesis run's record for register bits that have no
flip-flop. The RTL reference itself is not yet proved against the netlist.
Glitches and crossings are left to sign-off. ``tools/logs/equiv.txt`` holds
the checker's verdict lines.
