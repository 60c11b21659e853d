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
``bank_arbiter.sv``   ``fill_first_q`` registers the compare of the pending-walker count with the field, and
                      ``urgent_fill`` takes every requesting bank while it is set
====================  ==================================================================================================

The comparator reads the same registered ``fill_pending`` bits and the same
walker count as the fill-backlog event, so no new path starts outside the
arbiter. The fill-backlog counter keeps its fixed threshold of 3. The two
``fill_threshold`` flops are on ``clk_axi``, like the other CTRL fields, and
reach the arbiter through ordinary synchronous paths.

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
   it reads, and is legalised with every other cell locked.
#. Slew, load and setup are repaired on placement estimates by sizing and
   buffering only, on the failing paths alone. Every net of a new, resized or
   moved cell loses its wires, the global router updates the guides in one
   incremental session, and the detailed router finishes them.
#. Fill goes back in, timing is reported on extracted wires, and
   ``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` are written.

Simulation and the local proofs only choose the edits. The equivalence checker
then proves the ECO'd netlist equal to the patched RTL.

Results
=======

Figures come from ``make eco-layout`` on the routed base database of the flow
at commit 6753565, with the patched RTL of this page (``fill_first_q``
registered), and from the runs named in the table.

====================================  ==============================================================
figure                                value
====================================  ==============================================================
bench, ``make eco-bench``             design 14 of 14 items, bench 15 of 15 items pass
fill priority, ``conflict`` run       112 cycles at threshold 1, 152 at 3
endpoints that differ in simulation   241 before substitution, 2 after
substitutions                         4 taken (``urgent_fill`` of each bank), 18 refused
routed nets paired by proof           50,881 of 88,899
endpoints copied from the new cones   2 (``u_axi.rdata_q[4]``, ``rdata_q[5]``)
cells added                           105 (3 scan flops, 56 copied, 46 repair buffers)
cells resized, moved, removed         17, 17, 21
nets rerouted                         268
router violations                     0
setup at SS after the ECO             WNS -107.6 ps, TNS -107.6 ps, one endpoint
hold after the ECO                    worst +10.7 ps
``make equivalence-eco``              EQUIVALENT
====================================  ==============================================================

The sign-off items on the same database ran as ``signoff run
signoff/mayon_mmu_b.toml -j 4 --only frozen,equiv,structure,slack --out
build/signoff/b_part``:

====================  ======================================================================
item                  result
====================  ======================================================================
structure             PASS, 7 of 7
equiv                 PASS, 6 of 6 (scan_en held at 0)
frozen                FAIL, 4 of 5: clock_tree lists the three added flops; PASS, 6 of 6, in
                      ``--only frozen --out build/signoff/b_frozen`` once they are excepted
frozen figures        105 cells added, 21 removed, 16 resized, 17 moved, 330 nets rerouted
slack                 FAIL, 35 of 36: setup func SS -71.4 ps at ``fill_first_q``, 1 of 40,097
                      endpoints
setup, worst          func SS -71.4 ps, TT +224.9 ps, FF +287.9 ps, shift SS +6,260 ps
hold, worst           func SS +25.3 ps, TT +21.4 ps, FF +8.8 ps, shift FF +8.6 ps
====================  ======================================================================

Paths that touch the TLB and prefetch-buffer macros are estimates, because
their timing views are typical only.

The only setup miss is ``u_lookup.u_arbiter.fill_first_q`` itself. Its D cone
is the population count copied from the new netlist, whose full adders sit
between walkers spread over the die, and they drive long wires at 276 ps to
298 ps of slew:

::

    eco_091722/CON (FAx1_ASAP7_75t_L)           131.45  840.96 ^
    eco_101325/CON (FAx1_ASAP7_75t_L)           129.04 1154.55 ^
    eco_112109/Y (OA33x2_ASAP7_75t_L)            85.17 1373.58 v
    u_lookup.u_arbiter.fill_first_q$_DFF_P_/D            1389.20 v
    slack (VIOLATED)                                     -107.62

The grant paths from the ``urgent_fill`` nets meet with at least 17 ps.

Not run or not met
==================

- Setup fails at one endpoint, ``u_lookup.u_arbiter.fill_first_q``: WNS
  -107.6 ps at SS in the ECO script's report, and -71.4 ps in the sign-off
  timing of the same database (``signoff run ... --only
  frozen,equiv,structure,slack``, func mode at SS). Every other path meets, the
  next worst with +36.2 ps. The repair of the ECO, with sizing and buffering
  alone or with every move, leaves the miss unchanged. The count must reach
  the flop in fewer levels: a tree of saturating 2-bit sums (the compare only
  needs counts of 0 to 3) in place of the synthesized adder chain, or the ECO
  taking the routed ``fill_backlog`` logic for a count of 3 or more, are the
  next steps. Neither has been tried.
- The clock-tree item of ``frozen`` lists the three added flops as changes,
  because the plan freezes the tree and the ECO adds sinks to it. The sign-off
  configuration names them under ``except`` with the reason, and frozen then
  passes.
- The local proofs pair 50,881 of 88,899 routed nets. Placement and repair
  rebuilt the base's logic after synthesis, so 7,977 endpoints (347 of them
  downstream of the ``urgent_fill`` substitutions) are alike in simulation but
  not proved by the script. They are left unchanged, and only the equivalence
  checker proves them.
- The sign-off items design and bench ran on the patched RTL, not on a
  simulation of the ECO'd netlist. The items not listed here were not run on
  this layout.
