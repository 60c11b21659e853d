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
   netlist of the patched RTL (``flow/eco_netlist.py``). Both are simulated on
   the same random values at the ports, register outputs and macro outputs,
   and the endpoints whose values differ are the changed logic. Vectors come in
   slices of one bias each, so that wide compares and rare enables toggle too.
   Registers are matched by name when both syntheses kept them all. Otherwise
   registers that hold equal values from reset share a value, and a register
   that only the patched netlist has keeps a value of its own.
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

Figures come from the ECO script on the routed base database of the flow at
revision 046b9ba (the database before the 5:1 outline), with the patched
synthesis of 77,778 cells.

================================  ==========================================
figure                            value
================================  ==========================================
bench, patched RTL                15 of 15 items pass
fill priority, conflict run       116 cycles at threshold 1, 156 at 3
endpoints that differ             311
routed nets whose loads move      6
cells added                       52 (2 of them scan flops)
cells removed                     9
nets rerouted                     118
router violations                 682 (base 695)
violations not at a base one      11, more than 2 um from any base violation
setup at SS after the ECO         WNS -368 ps, TNS -101.8 ns (base +35.6 ps)
hold after the ECO                worst +3.4 ps
equivalence                       not decided (see below)
================================  ==========================================

Not run or not met
==================

- Equivalence is not proved. On the two earlier layouts of this round the
  checker found the ECO'd netlist different from the patched RTL, first at
  ``axi_rdata[5]`` (a new register took the D net of ``prefetch_enable``,
  because held control registers shared one class) and then at
  ``axi_rdata[4]`` (the CTRL read-back, with registers in classes of their
  own). The edit search accepts a routed-net substitution that is wrong only
  in states that random simulation rarely reaches. The check of the last
  layout, with registers matched by name, had not ended after 10 minutes.
- Setup fails by 368 ps. ``fill_first`` adds the 16-input population count
  and its compare to the path from the walkers' ``fill_pending`` registers
  through the S1 grant to the bank request clock gates. The count must be
  registered ahead of the arbiter (one more flop, ``fill_first`` one cycle
  later), and the bench and the specification brought to that.
- Eleven router violations lie away from every violation of the base, in a
  group near (324, 85) um around new cells on M2 to M6, and two single cut
  spacing faults on V6 near x = 162 and 168 um.
- The sign-off items frozen, equiv, structure, design and bench have not been
  run on this layout, because the netlist is not yet equivalent.
