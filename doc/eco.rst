========================
Mayon-MMU stepping B ECO
========================

Stepping B is the routed base database after one functional ECO. When
``fill_threshold`` or more walkers (CTRL[5:4], reset value 3) hold lines with
fills pending, every bank with a fill waiting gives its write slot to the fill,
and the arbiter grants no lookup to that bank in that cycle. The register and
its behaviour at the ports are in *Mayon-MMU interface*, section "Stepping B".

Change
======

The RTL change is ``eco/rtl.patch``. It touches four files:

====================  ==================================================================================================
file                  change
====================  ==================================================================================================
``axi_slave.sv``      ``fill_threshold`` register at CTRL[5:4], reset 3, and its read-back
``mayon_mmu.sv``      the field from the AXI slave to the lookup unit
``lookup_unit.sv``    the field on to the bank arbiter
``bank_arbiter.sv``   ``fill_first_q`` registers whether at least ``fill_threshold`` walkers have fills pending,
                      and ``urgent_fill`` takes every requesting bank while it is set
====================  ==================================================================================================

The compare reads the same registered ``fill_pending`` bits as the
fill-backlog event, so no new path starts outside the arbiter. Because the
threshold is at most 3, it does not need the full count. A balanced tree
merges the walkers in pairs into three flags (at least one, two and three
pending), and the field selects one of them. This keeps the cone four merge
levels deep for 16 walkers, where a copy of the 5-bit count was a chain of
full adders. The fill-backlog event keeps its own count and its fixed
threshold of 3. The two ``fill_threshold`` flops are on ``clk_axi``, like the
other CTRL fields, and reach the arbiter through ordinary synchronous paths.

The plan has two new flops. We add a third, ``fill_first_q`` on ``clk`` with
the arbiter's synchronous reset, to meet the clock: unregistered, the 16-input
population count and its compare sat on the path from the walkers'
``fill_pending`` registers through the S1 grant and missed setup by 368 ps.
Fill priority therefore follows the pending-walker count one cycle later,
which changes when fills win a slot but never an answer.

The bench change is ``eco/bench.patch``. Every expected CTRL value after a
reset carries the threshold's 3, and the ``conflict`` run gains two phases:

- A burst of six misses on port 0 fills one half of bank 0 while port 1
  streams hits to the other half, so only the fill writes wait for a slot.
  The walker-holding bit of a walker clears once the bank takes its fill, so
  at a threshold of 1 every fill but the last goes ahead of the lookups, and
  at 3 the last two wait for the urgent slot. The burst must drain at least
  16 cycles (one urgent wait) sooner at 1 than at 3. The hot pages of port 1
  are warmed first, because a miss of port 1 adds fills of its own.
- A fill backlog at a threshold of 0, with both ports on bank 0, where every
  answer is checked against the reference model and the fill-backlog counter
  must be nonzero.

The bench stays at 12 runs.

Build
=====

``make eco-src`` copies ``rtl/`` and ``tb/`` to ``build/eco/src`` and applies
both patches there, so the base RTL and its database stay as they are.
``designs/mayon_mmu_b.json`` lists the patched copies, and
``signoff/mayon_mmu_b.toml`` is the sign-off configuration of stepping B. It
includes the stepping B limits, which are the base's limits with two goals on
the ECO's disturbance (at most 300 cells added and 1,500 moved), and freezes
the pins, the outline and the clock tree against ``build/mayon_mmu/final.def``.
``make signoff`` runs the same own checks on stepping B as on the base: the
floorplan, Vt, insertion-delay and scan-shift checks on its routed database
and netlist, and the four-state run on the patched RTL. The floorplan check
reports B's utilization without judging it, because the ECO has no placement
of its own and the target holds at placement.

============================  =========================================================
target                        result
============================  =========================================================
``make eco-bench``            bench runs of stepping B through the sign-off command
``make eco-synth``            the patched RTL synthesized with the base script, in ``build/eco/synth``
``make eco-layout``           ``flow/mayon_mmu/eco.tcl`` on ``build/mayon_mmu/final.odb``, into ``build/mayon_mmu_b``
``make equivalence-eco``      the ECO'd netlist against the patched RTL
``make handoff-b``            stepping B's views, in ``build/handoff/mayon_mmu_b``
``make checks-b``             the own checks on stepping B's database and netlist
``make xcheck-b``             the four-state run on the patched RTL
============================  =========================================================

ECO script
==========

The script works on the routed database and finds every object by name or
connection, never by place, so it runs again on a rebuilt base.

#. It writes the database's netlist and compares it with the synthesized
   netlist of the patched RTL (``flow/eco_netlist.py``). Both come from the
   same synthesis script, so registers, ports and macro pins are matched by
   name, and the script stops if a routed register is missing from the new
   netlist. Both netlists are simulated on the same random values at those
   leaves, in slices of one bias each so that wide compares and rare enables
   toggle too.
#. Simulation proposes routed nets whose loads should move to a net of the new
   netlist. A proposal is taken only if the new net, with the new registers in
   its support fixed at some value, has exactly the routed net's function over
   every value of its registers, ports and macro outputs (an exhaustive check
   on at most 20 leaves). The new net then extends the routed one and cannot
   stand in for an unrelated net. On this ECO that keeps the four
   ``urgent_fill`` nets and refuses the 18 read-back nets that simulation also
   offered.
#. Routed nets are paired with new nets of the same value, and a pair counts
   only once the two cones, cut at nets already paired, agree on every value of
   the cut (at most 20 cut nets). Buffers, inverters and ties join the class of
   the net they pass on.
#. An endpoint that still differs, or that reads a new register and is
   neither paired nor downstream of a taken substitution, gets the whole cone of
   the new netlist, copied down to paired nets, registers, ports and macro
   outputs. The new registers are copied with their cones too.
#. The new registers are scan flops on the clock leaf, scan enable and chain
   position of a register of the same clock and the closest name (the
   ``fill_threshold`` bits beside ``u_axi.flush_toggle``, ``fill_first_q``
   beside the arbiter's registers). Each is stitched in ahead of that
   register.
#. Cells left driving nothing are removed, back to registers, macros and
   ports. Each new cell starts at the mean of its loads and of the routed nets
   it reads. Fifty rounds then move every new cell to the median of all the
   pins it connects to, routed pins fixed, so a copied tree settles between
   its sources and its load. It is legalised with every other cell locked.
#. The nets that new cells drive are repaired first and alone, for slew and
   load with margins of 40% and 20%, while every other net is marked
   don't-touch. Then slew, load and setup are repaired on placement
   estimates by sizing and buffering only, on the failing paths alone. Every
   net of a new, resized or moved cell loses its wires, the global router
   updates the guides in one incremental session, and the detailed router
   finishes them.
#. Fill goes back in, timing is reported on extracted wires, and
   ``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` are written.

Simulation and the local proofs only choose the edits. The equivalence checker
then proves the ECO'd netlist equal to the patched RTL.

Results
=======

Figures come from ``make stepping-b`` on clone-13, on the routed base database
of commit f88a457, and from the whole sign-off run of stepping B at that
commit (``runs/clone13.rst``).

====================================  ==============================================================
figure                                value
====================================  ==============================================================
endpoints that differ in simulation   241 before substitution, 2 after
substitutions                         4 taken (``urgent_fill`` of each bank), 18 refused
routed nets paired by proof           50,284 of 88,324
endpoints copied from the new cones   2 (``u_axi.rdata_q[4]``, ``rdata_q[5]``)
cells added                           105, the 3 scan flops among them
cells resized, moved, removed         13, 5, 23
farthest legalisation move            44.9 um
nets rerouted                         235
setup on extracted wires              +11.6 ps in the ECO script
router violations                     0
``make equivalence-eco``              EQUIVALENT
whole sign-off run                    ``SIGNOFF PASS mayon_mmu_b: 29 passed``, goals 105 added and 5 moved
====================================  ==============================================================

Paths that touch the TLB and prefetch-buffer macros are estimates, because
their timing views are typical only.

Setup closure
-------------

The compare into ``fill_first_q`` and the grant paths through
``urgent_fill`` set the ECO's timing. Synthesized as a count and a compare,
the cone was a chain of full adders whose copied cells drove long wires, and
a new cell placed at the mean of its pins was pulled far off by the one
threshold input in the AXI slave. The RTL therefore counts the walkers in a
balanced tree of at-least flags, and the script moves every new cell to the
median of its pins and repairs the nets of new cells first.

In the sign-off run of stepping B the worst setup path at SS runs from
``fill_first_q`` through the ``urgent_fill`` gate of bank 3 into its
``s2_vpn_q`` register, at +5.2 ps. The five worst paths of ``clk`` all start
at ``fill_first_q``, and the compare into it is not among them.

Not run or not met
==================

- Stepping B misses the specification's ``clk`` insertion delay by 1 ps:
  ``u_lookup.u_bank_2.fill_vpn_q[17]`` reads 381 ps on B's SS extraction,
  against 380 ps in the base. The ECO adds no sink on that register's leaf
  and keeps the base's clock tree frozen, so the margin has to come from the
  base's tree. The miss stands in ``signoff/pending``.
- The clock-tree item of ``frozen`` needs the three added flops under
  ``except``, because the plan freezes the tree and the ECO adds sinks to it.
  The sign-off configuration names them with the reason.
- Legalisation with every routed cell locked still moves some new cells far
  from their anchors when no site is free nearby (44.9 um on the clone-13
  base). The script reports the farthest move but does not act on it.
- The local proofs pair 50,284 of 88,324 routed nets. Placement and repair
  rebuilt the base's logic after synthesis, so 8,057 endpoints are alike in
  simulation but not proved by the script. They are left unchanged, and only
  the equivalence checker proves them.
- The floorplan check reads stepping B's routed database, so it reports
  utilization (64.2%) without judging it against the placement target.
- The at-least tree was compared with the count over all 65,536 pending
  patterns at every threshold in a separate simulation, which is not part of
  the bench.
