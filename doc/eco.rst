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
``bank_arbiter.sv``   ``fill_first`` compares the pending-walker count with the field, and ``urgent_fill`` takes every
                      requesting bank while it is set
====================  ==================================================================================================

The comparator reads the same registered ``fill_pending`` bits and the same
walker count as the fill-backlog event, so no new path starts outside the
arbiter. The fill-backlog counter keeps its fixed threshold of 3. The two new
flops are on ``clk_axi``, like the other CTRL fields, and reach the arbiter
through ordinary synchronous paths.

The bench change is ``eco/bench.patch``. Every expected CTRL value after a
reset carries the threshold's 3, and the ``conflict`` run gains two phases:

- One miss on port 0 fills bank 0 while port 1 streams hits to the other half
  of that bank. At a threshold of 1 the walker must go idle sooner after its
  response than at 3, where the fill waits for the urgent slot.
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
   netlist of the patched RTL (``flow/eco_netlist.py``). Both are simulated on
   the same random values at the ports, register outputs and macro outputs,
   and the endpoints whose values differ are the changed logic. Vectors come in
   slices of one bias each, so that wide compares and rare enables toggle too.
   Registers that hold equal values from reset share a value, so a register
   merged differently in the two syntheses is not taken for a change.
#. Routed nets whose loads must see a new function are found one at a time.
   A routed net is taken when moving its loads to the new function makes
   endpoints agree and breaks none. The new functions are copied from the
   patched netlist down to nets that the database already holds, and the new
   registers with their cones. Everything downstream of a replaced net is kept.
#. The new registers are scan flops on the clock leaf, scan enable and chain
   position of a register that shares their clock in the patched netlist. Each
   is stitched in ahead of that register, so the chain keeps its polarity.
#. Cells left driving nothing are removed, back to registers, macros and
   ports. The new cells start at the mean of their loads and are legalised with
   every other cell locked. The touched nets lose their wires, the global
   router updates their guides in one incremental session, and the detailed
   router finishes them.
#. Fill goes back in, timing is reported on extracted wires, and
   ``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` are written.

Simulation only chooses the edits. The equivalence checker then proves the
ECO'd netlist equal to the patched RTL, and a wrong choice fails there.

Results
=======

The netlist comparison on the base database of the flow at this revision
(``flow/eco_netlist.py`` against the patched synthesis) gives the edit below.
The layout, routing and equivalence figures are not yet measured.

================================  =====
figure                            value
================================  =====
endpoints that differ             338
routed nets whose loads move      7
cells added                       56
registers added (scan flops)      2
cells moved                       0
================================  =====

Not run or not met
==================

- The ECO script has not yet run to the end on the database: the first two
  runs stopped in its own bookkeeping before placement, so routing, timing,
  the equivalence proof and the sign-off items other than the bench are open.
- The bench of stepping B fails in its first run: the expected CTRL values of
  the base bench did not carry the threshold (since corrected), and the fill
  priority phase measured the same busy time at thresholds 1 and 3, because
  the hits of port 1 found no hot page in the other half of bank 0 (since
  corrected). Neither correction has been run.
- ``clock_tree`` is frozen while two flops join a clock leaf. Whether the
  frozen check counts new sinks on a leaf as a change is not yet known.
