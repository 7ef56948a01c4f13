Lane count sizing
=================

The top parameter ``N_LANES`` sets the number of entropy-decoding lanes and
slice buffers. The statement of work plans on four lanes and accepts three to
five after trial synthesis. The rule is to keep four lanes unless another
count meets the throughput goal and lies nearer 50,000 cells.

Run
---

``make sizing`` synthesizes the same RTL at three, four and five lanes, with
the functional constraints at the slow corner and the settings of
``make synth`` (``tools/README.rst`` names the tool). Each count has its own
folder under ``build/sizing/``.

.. table:: Trial synthesis by lane count

   ======= ======== ========== ============ ============ ========== =============
   lanes   cells    registers  area (um2)   slack (ps)   SLVT (%)   slice buffers
   ======= ======== ========== ============ ============ ========== =============
   3       63,402   18,136     16,981       +2           5.0        3
   4       73,676   21,679     20,114       +4           5.2        4
   5       83,784   25,236     23,219       +3           4.8        5
   ======= ======== ========== ============ ============ ========== =============

Area counts standard cells only. The slack is synthesis' own estimate of the
layout, before placement. Each lane adds about 10,200 cells, of which about
3,550 are registers, most of them in the two staging buffers. The four-lane
run gives the same netlist, byte for byte, as ``make synth``.

Decision
--------

Four lanes are kept. Three lanes lie nearest 50,000 cells, but they deliver
three codes a cycle against the four that the back end takes on the
throughput workload, so that run would reach about 3,000 samples per 1,000
cycles against the goal of 3,980. Five lanes meet the rate but lie further
from 50,000 cells and thin the pool to about six slots a lane.

Four lanes give 73,676 cells, 47% over the planned 50,000 and under the
locked ceiling of 100,000. Following the plan, the planned size is corrected
and the function is kept. The floorplan is sized from this netlist.

Not checked
-----------

The rates at three and five lanes rest on the specification's rate analysis,
not on bench runs at those counts.
