Code loop
=========

The code loop of each lane decodes one code per cycle and cannot be
pipelined, because the next code's bit position depends on it. A first,
uncommitted version of the loop selected the next 256-bit window word from
the bit position in the same cycle. Synthesis of the whole block at that
stage estimated -161 ps on it::

   Endpoint g_lane[2].u_lane.u_loop.win_lo[15]$_DFFE_PP_/D, slack -161.0925
   Startpoint g_lane[2].u_lane.u_loop.offset[4]$_DFFE_PP_/CLK, rising edge of clk
     169.5670  1072.9293 ^     90    72.0377   361.2787  _125740_/A -> Y (INVx2_ASAP7_75t_SL) _073847_

The path ended in a select net with a fanout of 90 and a slew of 361 ps,
which steered every bit of the window. The fix keeps the window in place
when it shifts: a pointer flips and the word that was freed is refilled a
cycle later, off the loop. A new slice is decoded straight from its two
prefetched words for one cycle while they are copied into the window.

.. table:: Code loop slack at 1,176 ps, slow corner

   ========================================= =========== ==========
   netlist                                   before      after
   ========================================= =========== ==========
   whole block, synthesis estimate           -161 ps     +4 ps
   lane alone, synthesized, timed in STA     --          +154 ps
   ========================================= =========== ==========

The lane-alone figure has ideal clocks and no wire parasitics. After
placement the loop is no longer among the worst paths (see the placement
record).
