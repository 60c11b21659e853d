==================
First layouts
==================

run3 and run4: floorplan to global route
========================================

run3 placed the 12-walker netlist on a 610.4 x 113.9 um die, run4 the
16-walker one on 647.6 x 113.9 um, both at 62.1% placed utilization with the
stacks as the plan lays them out. Placed timing was -45.6 ps (run3) and
-0.1 ps (run4) at SS; at global route run4 read -51.4 ps, TNS -216 ps, on 35
endpoints. The worst path ran from a walker's pending bits into
``g_fill_arb[0].fill_data[106]``: the placer had pulled that fill-bus
register to x = 177 um, halfway to bank 0, while its arbiter logic sat in the
centre at x = 284 um.

The die came out 5.7:1, not 5:1, because the height was held at the plan's
114 um while 16 walkers widened the centre. The outline is now derived from
the area at 5:1.

Review row 8: the M6 use at the cut beside the centre (run4,
``groute.m6_cut.rpt``):

===========  ======  =======  ======
region       nets    tracks   use
===========  ======  =======  ======
M6 stack     356     1,541    23.1%
M6 strips    131     205      63.9%
all layers   1,105
===========  ======  =======  ======

M6 over the stacks has room; the crowding is in the strips above and below
them and on M2 and M4 in the centre and beside the prefetch-buffer macros.
1,105 nets cross the west cut, against the plan's estimate of about 480 bits
for two banks: the estimate counted buses only.

route-pass1: the first routed layout
====================================

On the 12-walker placement of 08:35 the clock tree, routing and finish
stages ran end to end (cts 132 s, route 161 s, finish 133 s). Setup failed
on one endpoint, ``axi_aresetn`` into its synchroniser on ``clk``
(-97.6 ps), the finding that moved that synchroniser to ``clk_axi``. The
router left 1,182 violations, 99% of them on M4 at the pin edges of the
prefetch-buffer macros of banks 1 and 3, whose x positions are off the phase
of the vertical tracks. Clock insertion was 422 to 474 ps against the
specification's 380 ps.

clone-1: the committed flow from a clean clone
==============================================

A clean clone at commit 046b9ba ran synthesis to GDS in 9 min 32 s. The
final checks (``final.checks.rpt``):

::

  macros 26
  illegal_macros 0
  unconnected_supply_pins 0
  unrouted_nets 0
  router_violations 695
  unmatched_constraints 0
  unconstrained_or_unclocked 0
  slack:setup/func/SS 35.58
  slack:hold/func/FF 6.15

Hold repair inserted 15,207 buffers at the clock tree, which took the
utilization from 62% to 65%. Shift mode was not timed in the flow.
