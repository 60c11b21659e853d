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
includes the same limits file as the base and freezes the pins, the outline
and the clock tree against ``build/mayon_mmu/final.def``.

============================  =========================================================
target                        result
============================  =========================================================
``make eco-bench``            bench runs of stepping B through the sign-off command
``make eco-synth``            the patched RTL synthesized with the base script, in ``build/eco/synth``
``make eco-layout``           ``flow/mayon_mmu/eco.tcl`` on ``build/mayon_mmu/final.odb``, into ``build/mayon_mmu_b``
``make equivalence-eco``      the ECO'd netlist against the patched RTL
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

Figures come from ``make stepping-b`` (the ECO script and the equivalence
check) on the routed base database of clone-10 (commit cdf5bf8's layout, at
commit 5a5802d), with the patched RTL of this page (the at-least tree into
``fill_first_q``). The clone-9 base gave the same figures.

====================================  ==============================================================
figure                                value
====================================  ==============================================================
endpoints that differ in simulation   241 before substitution, 2 after
substitutions                         4 taken (``urgent_fill`` of each bank), 18 refused
routed nets paired by proof           51,507 of 89,281
endpoints copied from the new cones   2 (``u_axi.rdata_q[4]``, ``rdata_q[5]``)
cells added                           114, of which 3 scan flops, 75 copied cells, 35 repair buffers
cells resized, moved, removed         19, 23, 24
farthest legalisation move            67.7 um
nets rerouted                         282
setup on extracted wires              +0.1 ps after the reroute, +10.4 ps after one cell is resized
hold after the ECO                    worst +15.0 ps
router violations                     0
``make equivalence-eco``              EQUIVALENT
====================================  ==============================================================

The whole run of stepping B on clone-9's base (``signoff run
signoff/mayon_mmu_b.toml -j 4``) passed lock, size, structure, design,
crossings, coverage and frozen (6 of 6, with the three added flops under
``except``), and then ran out of memory, because it ran beside the base's
whole run.

The first whole run on clone-10's base passed 17 items and failed
parasitics: the 7 nets of the two ``fill_threshold`` flops had no parasitics
in sign-off timing, because the script created the flops with bare brackets
in their names, which the database keeps escaped for registers read from a
netlist. Commit 5a5802d creates them escaped; the netlist and the figures
above did not change. The whole run on the corrected database passed 16
items, parasitics (3 of 3) and slack (36 of 36, setup +23.1 ps at SS, hold
+10.7 ps at FF) among them, with none failed, and was stopped before it ended
(``runs/clone10.rst``).

The next whole run (at commit e2bc128, on the same database rebuilt by ``make
stepping-b`` with the same SHA-256) was stopped after ir failed at 27.2% and
30.5% drop, because the configuration of stepping B fed the grid at the M7
pin shapes: it did not include the base's feed points
(``signoff/mayon_mmu.power.toml``). Commit 60960d4 includes them, since the
ECO changes no strap. The whole run after that (started 20:19, 9,539 s)
passed 29 checks and failed only record, because stepping B has no row in
``runs/signoff.csv`` yet and the run was not made with ``--record``. Setup
+23.1 ps at SS, hold +10.7 ps at FF, IR drop 2.43% on VDD and 2.52% on VSS,
power 195.6 mW, worst slew 301.1 ps, mutants 29 of 30 and 18 of 20. The fifth run,
with ``--record`` at commit 2153c9d, wrote B's figures to
``runs/signoff.csv`` and failed record only because the pending row had
nothing left failing under it. Commit 37356e1 committed the figures and
removed the row. The sixth whole run, ``signoff run signoff/mayon_mmu_b.toml
-j 4 --record`` at commit 3eddf71 (8,387 s), ended ``SIGNOFF PASS
mayon_mmu_b: 29 passed`` with the same figures. Stepping B is signed off.

Paths that touch the TLB and prefetch-buffer macros are estimates, because
their timing views are typical only.

Setup closure
-------------

On the base of 6753565 the ECO missed setup at ``fill_first_q`` by 71.4 ps in
sign-off timing. The synthesized compare was a chain of full adders, and its
copied cells drove long wires at 276 ps to 298 ps of slew.

Two changes close it. The RTL counts the walkers in a balanced tree of
at-least flags, and the script moves every new cell to the median of its pins
and repairs the nets of new cells first. An intermediate run on clone-4 had
the tree but placed by the mean of the pins, and its first repair also
buffered the routed nets that new cells read, with a wire limit of 50 um. It
still missed by 79.1 ps at ``fill_first_q``. The one threshold input had
pulled the last stages of the tree to x = 211 um, so the path ran from the
walkers (x about 350 um) there and back to the arbiter at 339 um. Another 18
endpoints of port 1 missed by up to 38.2 ps behind buffers added on a routed
net into an ``urgent_fill`` gate. The final run reads, on extracted
wires at SS on the clone-4 base:

::

    u_miss.g_walker[8].u_walker.fill_pending_q$_DFF_P_/QN  178.24 137.63  570.16 v
    eco_095223/Y (AO32x1_ASAP7_75t_L)                        99.11  78.56  742.50 v
    eco_095231/Y (OA211x2_ASAP7_75t_L)                       32.78  83.94  826.44 v
    eco_110099/Y (AND3x1_ASAP7_75t_L)                        87.40  62.97 1055.69 ^
    u_lookup.u_arbiter.fill_first_q$_DFF_P_/D                              1057.96 ^
    slack (MET)                                                             246.67

The worst slew at an output of a new cell is 179.4 ps, at ``fill_first_q``
itself, which drives the four ``urgent_fill`` gates, and at most 131.0 ps at a
copied gate. The grant paths through ``urgent_fill`` meet with at least
40.7 ps. These figures come from ``report_checks`` in a separate timing
session on the ECO's ``final.odb``, extracted as in the script.

Not run or not met
==================

- Stepping B has no complete whole sign-off run. The items that its runs on
  the clone-9 and clone-10 bases reached are listed under Results.
- The clock-tree item of ``frozen`` needs the three added flops under
  ``except``, because the plan freezes the tree and the ECO adds sinks to it.
  The sign-off configuration names them with the reason.
- Legalisation with every routed cell locked still moves some new cells far
  from their anchors when no site is free nearby (67.7 um on the clone-9 and clone-10 bases).
  The script reports the farthest move but does not act on it.
- The local proofs pair 51,507 of 89,281 routed nets. Placement and repair
  rebuilt the base's logic after synthesis, so 7,978 endpoints are alike in
  simulation but not proved by the script. They are left unchanged, and only
  the equivalence checker proves them.
- The sign-off items design and bench run on the patched RTL, not on a
  simulation of the ECO'd netlist. The at-least tree was compared with the
  count over all 65,536 pending patterns at every threshold in a separate
  simulation, which is not part of the bench.
