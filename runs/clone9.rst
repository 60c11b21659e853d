==================================================================
clone-7 to clone-9: scan enable, clock insertion and routed setup
==================================================================

The whole run on clone-6 failed one sign-off item, the slew at the root of
the scan-enable tree, and the project's insertion script measured 453 ps on
``clk`` against 380 ps. Clone-7 to clone-9 close both. Clone-9 is a clean
checkout at commit ed43104 that ran ``make signoff`` from an empty build
folder, and then the layout again from the clock tree at commit f8e15e6
after its first whole run failed on a net name. ``make signoff`` was stopped
after its insertion step, which failed on the same SPEF, and its later steps
were run one by one on the new layout.

Scan enable
===========

On clone-6 repair took the root of the scan-enable tree down to a BUFx2
behind a slew buffer. It drove 344 um of wire, and the edge at SS was 0.55 ns
against the 0.32 ns limit. Under the functional constraints ``scan_en`` is a
constant, so repair sees no timing on the tree and sizes its cells for area.

``flow/mayon_mmu/place.tcl`` now holds the tree as it is built. Its buffers
and nets are ``dont_touch`` from then on. Above the buffers along the trunk,
each level pairs neighbouring buffers on BUFx12f and routes on M6 and M7, so
that no net of the tree runs more than about 150 um from its driver.

=============================================  =======  ===========================================
tree                                           run      sign-off electrical
=============================================  =======  ===========================================
built once, then repaired with the rest        clone-6  fail, 8 pins over, worst 0.549 ns
held as built (``dont_touch``)                 clone-7  fail, 3 pins over, worst 0.364 ns
held, upper levels paired on M6 and M7         clone-7b every slew item passes
=============================================  =======  ===========================================

Clone-7 and clone-7b ran only the electrical item, with ``--only``.

Insertion delay
===============

On clone-6 the latest ``clk`` sink arrived at 431 ps on the SS extraction
(453 ps on placement estimates). Reading the tree gave three causes:

- The taps stood in their regions, so each trunk net also carried the long
  wire out to its taps, and each of the six stops cost about 45 ps.
- Both halves of the centre had stops of their own, one more stop on the way
  to the east banks.
- A clock gate in LVT, as synthesis gives it, took 40 to 48 ps into its tree
  at SS even as ICGx2 in SLVT, and the gated branches set the latest arrival
  of the whole tree.

``flow/mayon_mmu/cts.tcl`` now places every tap beside its trunk stop, so the
tap drives the wire out to its region. The two halves of the centre share one
stop, the clock gates are ICGx4 in SLVT, and a gate whose registers arrive
early against the latest sink of its tap gets delay buffers ahead of its
clock pin (gate balance), which narrows the skew without adding to the
latest arrival.

Trial trees were built from clone-6's placement, each through the flow, and
measured with the insertion script on placement estimates and on extracted
wires:

==========================================  ===============  ==============
tree                                        estimated (ps)   extracted (ps)
==========================================  ===============  ==============
clone-6 tree, built again                   434              431
taps beside their stops, ICGx4 gates        390              390
plus express stops that skip a column       410              405
shared centre stop, gate balance            383              372
==========================================  ===============  ==============

A BUFx24 trunk was also tried and came later than the BUFx16f trunk. The last
row is the committed tree. Its trial met setup in sign-off's slack item
(+13.2 ps, hold +14.5 ps).

Setup on the routed database
============================

With the shorter tree the routed database missed setup by 4.3 ps at bank 2's
row registers once the wires were extracted, because repair had judged them
on global routes. A new stage, ``flow/mayon_mmu/fix.tcl``, runs between
detailed routing and fill. It extracts the wires, sizes and buffers only the
cells of failing paths, and routes their nets again. On clone-9 it resized
four cells and rerouted their nets, and setup ended at +11.5 ps.

Layout
======

Clone-9 ran synthesis to GDS in 26 minutes on 4 threads (``make finish``).
Final checks (``final.checks.rpt``)::

  router_violations 0
  unrouted_nets 0
  unmatched_constraints 0
  unconstrained_or_unclocked 0
  slack:setup/func/SS 11.51
  slack:hold/func/FF 15.35
  slack:setup/shift/SS 6276.08
  slack:hold/shift/FF 15.35

The global router ended with 7,220 tracks of overflow over its derated
capacity and no edge short of tracks. M6 over the macro stacks at the cuts
beside the centre is 16.1% used on the west (248 nets on 1,541 tracks) and
17.1% on the east. The design area is 46,439 um2, 64% of the core after hold
repair and fill.

Net names in the SPEF
=====================

The first whole run on clone-9 (commit ed43104, 93 minutes) passed 18 items
and failed the ten that read the extracted wires::

  ERROR parasitics   0 of 1 items passed, 1226 s
        error run: openroad exited with 1: [ERROR STA-1670]
        .../parasitics/SS.spef line 112372, syntax error

The line names one of the 12 delay nets that gate balance puts ahead of a
clock gate. The net took its name from the gate, brackets included
(``u_counters.g_counter[0].u_gate.u_icg``), the SPEF held the brackets as
escaped underscores, and the timer could not read the file back. The layout
flow extracts in memory and never reads a SPEF, so its own checks did not see
this. Commit f8e15e6 names these nets with letters, digits and underscores
only. The layout was run again from the clock tree, with the same figures as
before: 17 gate and 109 tap delay buffers, the same fix (four cells resized),
setup +11.51 ps and hold +15.35 ps.

Slew at a hold buffer
=====================

The second whole run on clone-9 (commit f8e15e6) failed one item::

  FAIL  electrical   11 of 13 items passed, 2957 s
        fail slew/func/SS: 1 pins over; worst hold34163/Y 0.3224 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst hold34163/Y 0.3224 ns (at most 0.32)

The pin is the output of a BUFx2 that hold repair placed. The flow's own
extraction put it under the limit, so no stage repaired it. Sign-off's
extraction writes a SPEF and reads it into a separate timer, and it reads this
net 2.4 ps slower. Commit cdf5bf8 adds a slew and load repair with a 5%
margin to the fix stage, on the extracted wires. On clone-9's routed database
it found one net over the margin, resized one cell, and routed its nets
again, with setup still +11.51 ps, hold +15.35 ps and no router violation.
This layout is clone-10.

Sign-off
========

The whole run on clone-9 at commit f8e15e6 (``signoff run
signoff/mayon_mmu.toml -j 4 --record``, 140 minutes beside other runs) ended::

  SIGNOFF FAIL mayon_mmu (not signed off): 27 passed; failed: electrical;
  not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  ir           2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       13 of 13 items passed
  PASS  sdc          20 of 20 items passed
  PASS  constrained  19 of 19 items passed
  PASS  drc          3 of 3 items passed
  N/A   record       23 figures were written to runs/signoff.csv, not compared

Every other item passed as well: lock, size, structure, design, crossings,
lvs, equiv, placement, coverage, grid, bench, rtl, macros, power (196.3 mW),
parasitics, corners, gatesim (24 of 24), exceptions, routing, mutants and
goals. Sign-off timing gives setup +25.7 ps and hold +11.0 ps, and the IR
check 2.43% on VDD and 2.53% on VSS. The kit has no antenna rules.

Own checks on the same layout (``make signoff``'s steps, run one by one):

========================  ===========================================================
check                     result
========================  ===========================================================
``make check-floorplan``  PASS, 61.9% placed, aspect 5.00, 0 cells in halos, 16 chains of 1,083 to 1,084
``make check-vt``         PASS, SLVT 9,869 of 106,002 cells, 9.3%
``make check-insertion``  PASS on the SS SPEF of the whole run, ``clk`` 365 ps at most, mean 350 ps,
                          skew 87 ps, ``clk_axi`` 355 ps at most
``make check-scan``       PASS, 16 chains, 17,338 of 17,338 flops shifted and compared
``make xcheck``           PASS, 400 cycles, 34 lookups accepted
``make checks-selftest``  PASS, each check failed its bad input
``make handoff``          GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC written
========================  ===========================================================

The port registers lie 8 ps (lookup), 11 ps (L2) and 16 ps (AXI4-Lite) from
the mean arrival of their clock.

Clone-10
========

Clone-10 is the layout of commit cdf5bf8, built in the same checkout from the
fix stage on. Its first whole run (``--out build/signoff/clone10``) passed
lock, size, structure, design, crossings, equiv, bench, lvs, placement, grid,
rtl, coverage, parasitics, slack (36 of 36), corners, power and macros, and
its electrical check failed only on the pending row of the slew pin::

  FAIL  electrical   13 of 14 items passed, 2428 s
        fail pending/slew/*: nothing fails under the pending row
        mayon_mmu:electrical:slew/*: remove the row

The row was removed (commit 9bba1b7), and that run was stopped to start the
whole run again on the same layout.

The second whole run on clone-10 (same command, commit 9bba1b7, started at
08:25) had passed lock, size, design, structure, placement, crossings,
coverage, lvs, equiv, grid, rtl, bench, macros, power, electrical (every slew
item), parasitics, slack, corners, ir, gatesim, exceptions, clocks,
constrained, sdc and routing when this record was written, and no item had
failed. Drc (127 of 159 windows), mutants and record had not ended, so the
run has no verdict here
and ``runs/signoff.csv`` still holds clone-9's figures.
