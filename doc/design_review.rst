=======================
Mayon-MMU design review
=======================

The architecture plan was reviewed against the requirements in three
independent passes, each on one kind of failure: ordinary operation, limits,
errors and mode changes, and budgets. Each finding came with a failing case,
and the plan was corrected for each before design work started. The fixes are
part of *Mayon-MMU specification*.

Bench runs are selected with the ``+test=`` plusarg of the top-level
testbench. Each run checks that an accepted tag gets one response, with the
value of the reference model.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 17 8

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - Walk responses got a slot by skipping one acceptance. A hit accepted
       before the bubble but held one cycle by a bank conflict lands in the
       freed S5 slot together with the walk response. The response channel has
       no ready, so one answer is lost.
     - high
     - The S5 slot is owned from the S1 grant through a per-port occupancy
       register. A walk response takes any empty slot, and once it has waited
       the arbiter withholds the next grant of that port.
     - ``+test=conflicts``: bank conflicts, fills and walk completions on one
       port at full rate
     - test written, result pending
   * - 2
     - The miss-queue stop rule counted only S1 to S4 against eight entries. At
       two misses a cycle behind a blocked head, up to 14 lookups can still
       miss into 3 to 8 free entries, so misses are dropped.
     - high
     - 16 entries. The arbiter grants only while the free entries cover S1 to
       S4 plus the grants of the cycle, and the port queues absorb the stall.
     - ``+test=missflood`` with the queue-never-overflows assertion, and the
       Murphi pipeline model
     - test written, result pending
   * - 3
     - Walks latched the live ROOT register. A walk that starts between the
       ROOT_LO and ROOT_HI writes uses a mixed root, and a control reset alone
       sets ROOT to 0 for queued walks, which fills wrong translations under a
       live ASID.
     - high
     - ROOT_LO is staged and the ROOT_HI write commits both halves into a
       core-domain register that the control reset leaves alone. STATUS.idle
       and a context-switch sequence are specified.
     - ``+test=root`` (ROOT rewritten in mid-traffic) and ``+test=axireset``
       (control reset in mid-traffic)
     - test written, result pending
   * - 4
     - A core reset alone left the L2 side holding credits and outstanding
       reads. After the reset the MMU has no credits and hangs, or a stale line
       arrives with a reused walker number and is taken as the data of the new
       walk.
     - high
     - New output ``l2_link_up``, low through the core reset and the sweep.
       The L2 side drops reads and credits when it falls, and the MMU ignores
       credits and beats while it is low.
     - ``+test=resets`` (core reset during outstanding walks, credit in the
       first cycle after the link rises) and ``+test=minreset``
     - test written, result pending
   * - 5
     - ``clk_axi`` took its phase from a synchronised reset release. If the
       master and the MMU resolve the release one core cycle apart, every
       AXI4-Lite path gets 952 ps instead of 1,904 ps and fails by about
       60 ps. The port would also not get its clock phase at the boundary.
     - high
     - New timed input ``clk_axi_phase``, flopped once as the enable of the
       divider gate. The divider has no reset and runs through both resets.
     - ``+test=axireset`` and ``+test=minreset`` with AXI4-Lite traffic, and
       sign-off timing of the AXI4-Lite ports against ``clk_axi``
     - test written, result pending
   * - 6
     - The victim order took an invalid way before the way holding the same
       page. A late miss that starts a second walk for a page already present,
       or two overlapping fills, put one page in two ways. In the walk cache
       this happens in plain traffic.
     - medium
     - Same page first, then invalid or parity-failed, then round-robin. No
       fill read starts in a bank or the walk cache while an earlier fill
       write there is pending.
     - no-duplicate assertion on each fill in ``+test=workload`` and
       ``+test=missflood``, and the Murphi message model
     - test written, result pending
   * - 7
     - Halving the predictor counters leaves every distance below 4 for good,
       so a downward sweep after an upward one is never prefetched again.
     - medium
     - One leaf line in 16 harvests every valid neighbour.
     - ``+test=predictor``: upward then downward sweep, prefetch hits must
       recover
     - test written, result pending
   * - 8
     - M5 and M7 are vertical, so M6 is the only east-west layer over the
       93.6 um macro stacks. The buses at the cut beside the centre needed
       about 630 bits against about 950 usable M6 tracks.
     - high
     - Requests stay on the north side and only hit, miss and the entry come
       back, which cuts the buses to about 480 bits. No M6 power straps over
       the stacks. The floorplan is global-routed with the buses before
       freeze.
     - global-route run of the first floorplan in runs/, with its congestion
       report and the M6 track count at the cut
     - test written, result pending
   * - 9
     - The read-modify-write TLB fill took two bank slots, and the
       requirements give a fill one write slot.
     - medium
     - The fill read goes to the half of the bank that no lookup reads in that
       cycle, so only the write takes the slot. It displaces a lookup only
       after 16 cycles of waiting.
     - ``+test=workload``: lookup slots lost per fill in the sustained run
     - test written, result pending
   * - 10
     - 600 by 120 um gives about 56% utilization, not 62%.
     - medium
     - About 570 by 114 um, halos of about 2 um and a tap gap between stacked
       macros. The outline is fixed at freeze from the area of the scan
       netlist.
     - utilization of the placed design, from the utilization script
     - test written, result pending
   * - 11
     - The plan allowed 70 ps of flop overhead. The ASAP7 scan flop at SS has
       about 90 ps clock to QN, an inverter and about 25 ps setup, so a stage
       gets about 750 ps, not 800 ps.
     - medium
     - The budget is 750 ps per stage. The finding that the L2 outputs were
       16 ps short counted the whole insertion delay. Port budgets count from
       the mean clock arrival, so only the derated share counts, and that part
       does not hold.
     - placed and routed timing at SS with scan flops
     - test written, result pending

Not proved but noted: the insertion delay to the far banks is estimated at
350 to 370 ps against 380 ps, and static IR drop cannot be judged before the
M7 and chip M8 pitches are set. The insertion-delay script of the project and
the IR check of sign-off cover both.

Second review
=============

A second round on the corrected plan gave three more findings, each fixed in
the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 17 8

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - A
     - After a core reset alone, ``enable`` survives in the control domain
       while the root register is cleared, so lookups were accepted and
       translated from table root 0.
     - high
     - A core-domain ``root_valid``, cleared by the core reset and set by the
       ROOT_HI commit. Lookups are accepted only while ``enable`` and
       ``root_valid`` are set.
     - ``+test=resets`` (core-only reset, lookups offered before ROOT is
       written) and ``+test=root``
     - test written, result pending
   * - B
     - A flush dropped ``l2_link_up`` for the sweep, and the L2 side dropped
       its credits, but the MMU kept its own count. After the flush it sent
       requests on credits that no longer existed.
     - high
     - The credit count is held at zero whenever ``l2_link_up`` is low, for a
       flush sweep as for a reset.
     - ``+test=flush``
     - test written, result pending
   * - C
     - Neighbour PTEs that a demand walk must fault on (invalid, reserved or
       pointer) could be harvested into the prefetch buffer and returned as
       hits.
     - high
     - A neighbour is harvested only if its demand walk would return a
       translation without a fault.
     - ``+test=faults``
     - test written, result pending
