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
       register. A walk response takes any empty slot, and on the first cycle
       that it finds its slot taken the arbiter withholds one grant of that
       port.
     - ``test=conflict``: bank conflicts, fills and walk completions on one
       port at full rate
     - passes, ``test=conflict`` (bench, commit c42f22b)
   * - 2
     - The miss-queue stop rule counted only S1 to S4 against eight entries. At
       two misses a cycle behind a blocked head, up to 14 lookups can still
       miss into 3 to 8 free entries, so misses are dropped.
     - high
     - 16 entries. The arbiter grants only while the free entries cover the
       lookups in S2 to S4, the misses being pushed from S5 and the grants of
       the cycle, and the port queues absorb the stall.
     - ``test=walkers``: every walker busy and misses on both ports until the
       ports push back, each accepted lookup answered. The Murphi pipeline
       model also covers it.
     - passes, ``test=walkers`` (bench, commit c42f22b), and the pipeline
       model finds no error (``make model``)
   * - 3
     - Walks latched the live ROOT register. A walk that starts between the
       ROOT_LO and ROOT_HI writes uses a mixed root, and a control reset alone
       sets ROOT to 0 for queued walks, which fills wrong translations under a
       live ASID.
     - high
     - ROOT_LO is staged and the ROOT_HI write commits both halves into a
       core-domain register that the control reset leaves alone. STATUS.idle
       and a context-switch sequence are specified.
     - ``test=root``: ROOT rewritten in mid-traffic, then a control reset in
       mid-traffic
     - passes, ``test=root`` (bench, commit c42f22b)
   * - 4
     - A core reset alone left the L2 side holding credits and outstanding
       reads. After the reset the MMU has no credits and hangs, or a stale line
       arrives with a reused walker number and is taken as the data of the new
       walk.
     - high
     - New output ``l2_link_up``, low through the core reset and the sweep.
       The L2 side drops reads and credits when it falls, and the MMU ignores
       credits and beats while it is low.
     - ``test=core_reset`` (core reset during outstanding walks, a single
       credit in the first cycle after the link rises) and ``test=resets``
       (resets of minimum length)
     - passes, ``test=core_reset`` and ``test=resets`` (bench, commit c42f22b)
   * - 5
     - ``clk_axi`` took its phase from a synchronised reset release. If the
       master and the MMU resolve the release one core cycle apart, every
       AXI4-Lite path gets 952 ps instead of 1,904 ps and fails by about
       60 ps. The port would also not get its clock phase at the boundary.
     - high
     - New timed input ``clk_axi_phase``, flopped once as the enable of the
       divider gate. The divider has no reset and runs through both resets.
     - ``test=resets`` (both resets at minimum length in each cycle of an
       AXI4-Lite transfer) and ``test=root`` (control reset in mid-traffic),
       and sign-off timing of the AXI4-Lite ports against ``clk_axi``
     - passes, ``test=resets`` and ``test=root`` (bench, commit c42f22b),
       and the sign-off slack, sdc and constrained checks pass (clone-9,
       whole run)
   * - 6
     - The victim order took an invalid way before the way holding the same
       page. A late miss that starts a second walk for a page already present,
       or two overlapping fills, put one page in two ways. In the walk cache
       this happens in plain traffic.
     - medium
     - Same page first, then invalid or parity-failed, then round-robin. No
       fill read starts in a bank or the walk cache while an earlier fill
       write there is pending.
     - ``test=duplicate``: a second walk to a page already in its set, then
       every page of the full set must hit. The Murphi message model also
       covers it.
     - passes, ``test=duplicate`` (bench, commit c42f22b), and the message
       model finds no error (``make model``)
   * - 7
     - Halving the predictor counters leaves every distance below 4 for good,
       so a downward sweep after an upward one is never prefetched again.
     - medium
     - A forced leaf harvests every valid neighbour. The plan forced one leaf
       in 16, and the RTL forces one in 15 (row D).
     - ``test=predictor``: upward then downward sweep, prefetch hits must
       recover
     - passes, ``test=predictor`` (bench, commit c42f22b)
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
     - done, run4 (``runs/first_layouts.rst``): M6 over the stacks 23%
       used at the west cut (356 of 1,541 tracks); the strips above and below
       are at 64%, and 1,105 nets cross the cut, not 480
   * - 9
     - The read-modify-write TLB fill took two bank slots, and the
       requirements give a fill one write slot.
     - medium
     - The fill read goes to the half of the bank that no lookup reads in that
       cycle, so only the write takes the slot. It displaces a lookup only
       after 16 cycles of waiting.
     - ``test=workload``: lookup slots lost per fill in the sustained run
     - passes, ``test=workload`` (bench, commit c42f22b), 109 lookup slots
       lost for 580 fills
   * - 10
     - 600 by 120 um gives about 56% utilization, not 62%.
     - medium
     - About 570 by 114 um, halos of about 2 um and a tap gap between stacked
       macros. The outline is fixed at freeze from the area of the scan
       netlist.
     - utilization of the placed design, from the utilization script
     - done, clone-2 (``runs/clone2.rst``): 607.5 by 121.5 um, 5:1, 61.9%
       placed utilization from the floorplan script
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
     - passes, clone-2: routed setup +48.3 ps at SS with scan flops, and the
       sign-off slack check passes in both modes

Not proved but noted: the insertion delay to the far banks was estimated at
350 to 370 ps against 380 ps, and static IR drop could not be judged before
the M7 and chip M8 pitches were set. Both failed on clone-2 (insertion
459 ps, IR drop 31% on VDD at the prefetch-buffer macros) and both are met on
clone-9: insertion 365 ps at most on the SS extraction (the project's
insertion script), and IR drop 2.43% on VDD and 2.53% on VSS (sign-off's ir
check). ``runs/clone6.rst`` and ``runs/clone9.rst`` give the changes.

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
     - ``test=root`` (core reset alone with enable set, lookups offered before
       ROOT is written) and ``test=core_reset``
     - passes, ``test=root`` and ``test=core_reset`` (bench, commit c42f22b)
   * - B
     - A flush dropped ``l2_link_up`` for the sweep, and the L2 side dropped
       its credits, but the MMU kept its own count. After the flush it sent
       requests on credits that no longer existed.
     - high
     - The credit count is held at zero whenever ``l2_link_up`` is low, for a
       flush sweep as for a reset.
     - ``test=flush`` (a burst of misses after a flush, with fewer L2 buffers
       than walkers)
     - passes, ``test=flush`` (bench, commit c42f22b)
   * - C
     - Neighbour PTEs that a demand walk must fault on (invalid, reserved or
       pointer) could be harvested into the prefetch buffer and returned as
       hits.
     - high
     - A neighbour is harvested only if its demand walk would return a
       translation without a fault.
     - ``test=faults``
     - passes, ``test=faults`` (bench, commit c42f22b)

Findings on the RTL
===================

Two more findings came from the bench and from timing of the RTL. Both are
fixed in the RTL and in *Mayon-MMU specification*.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 7 28 15 8

   * - row
     - found by
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D
     - bench
     - With one forced leaf in 16, the forced leaf of a downward sweep always
       fell on the same page of each line, whose neighbours were already
       present. The negative distances never trained again, and
       ``test=predictor`` saw 0 prefetch hits in the last 8 lines.
     - medium
     - One leaf in 15 is forced, so the forced page moves along the lines.
       The leaf count is cleared by the core reset and by
       ``predictor_reset``. The sweep recovers to 34 of 56 prefetch hits in
       its last 8 lines. Halving every counter when one saturates keeps the
       other distances below 4, and the specification states this limit.
     - ``test=predictor``: at least 4 prefetch hits a line in the last 8
       lines, and three times those of the first 8
     - passes, ``test=predictor`` (bench, commit c42f22b)
   * - E
     - timing
     - The control reset was synchronised on ``clk``, but ``axi_aresetn`` is
       budgeted at 950 ps against ``clk_axi``, the clock of the master that
       drives it. In synthesis of the RTL at commit ef08da7 the synchroniser
       on ``clk`` left 2 ps.
     - high
     - Fixed. ``axi_aresetn`` passes a two-flop synchroniser on ``clk_axi``
       and needs no timing exception. The minimum length stays 8 ``clk``
       cycles (4 ``clk_axi`` cycles).
     - ``test=resets`` and ``test=root`` at minimum length, and sign-off
       timing of ``axi_aresetn`` against ``clk_axi``
     - passes, ``test=resets`` and ``test=root`` (bench, commit c42f22b),
       and the sign-off slack, sdc and constrained checks pass (clone-9,
       whole run)
