==========================================================
clone-3 to clone-6: the grid over the register files
==========================================================

Clone-2 missed the IR limit by a factor of ten at the prefetch-buffer register
files. Each of these macros is 8.36 um wide and draws about 11 mA on a rail in
the sign-off power run. It could lie between two M7 straps of one net, and
then its only M5 strap of that net reached M7 through the core grid 40 um
away, past the ends of the macro stack.

Five changes to ``flow/mayon_mmu/pdn.tcl`` were tried one after the other,
each through the whole flow and the sign-off IR check on a clean clone:

======================================  =========  ==========  ==========  ==========================================
grid                                    run        VDD drop    VSS drop    worst place
======================================  =========  ==========  ==========  ==========================================
M7 every 10.75 um per net (base)        clone-2    31.0%       32.8%       bank 1 and bank 0 register files
plus M6 side bars from each M5 strap    pd4        5.96%       7.23%       bank 2 and bank 0 register files
over a macro to the nearest M7 straps
plus M7 at half pitch over the narrow   clone-3    3.48%       3.56%       bank 2 ``u_pb_data``, bank 0 ``u_pb_tag``
macros, bars twice a pitch
plus those M7 straps 1.36 um wide       clone-4    2.32%       2.38%       passes, but breaks M7.W.2 (0.64 um at most)
M7 straps paired instead, 0.544 um      clone-5    not run     not run     32 router violations at the macros' pins
each, 0.8 um apart
pairs kept off the pin edges            clone-6    2.43%       2.52%     
======================================  =========  ==========  ==========  ==========================================

In clone-3 the largest currents ran along the one or two M7 straps over each
macro, 4.7 to 6.3 mA for up to 10 um from the chip's feed, so the next step
widened them. The deck allows M7 0.64 um wide at most, and the whole run on
clone-4 found the 17 widened straps, so clone-5 pairs each strap over and
beside a register file with a second one of its net. In clone-5 the second
strap's vias came over the macros' pin edges, and the router left 32
violations at the M4 pins there, so clone-6 puts the pair on the side away
from an edge (17 pairs). The added straps run
the core's full height, and the chip's M8 straps feed them at their crossings
like every other strap: the feed list grew from 353 to 431 points
(``signoff/mayon_mmu.power.toml``, written by the grid script).

Layout
======

A clean clone at commit 5e6a219 (clone-6) ran synthesis to GDS in about 9
minutes on 4 threads. Final checks (``final.checks.rpt``)::

  router_violations 0
  unrouted_nets 0
  unmatched_constraints 0
  unconstrained_or_unclocked 0
  slack:setup/func/SS 32.80
  slack:hold/func/FF 7.26
  slack:setup/shift/SS 6222.02
  slack:hold/shift/FF 12.45

The global router ended with 6,899 tracks of overflow over its derated
capacity and no edge short of tracks. Own checks: floorplan PASS (61.9%,
aspect 5.00, 0 cells in halos, 16 chains of 1,083 to 1,084 of 17,338 scan
flops); SLVT 5.2% (5,529 of 105,846 cells); routed netlist equivalent to the
RTL with scan_en held at 0. Clone-4 (commit 61d48c3) gave setup +22.8 ps,
hold +9.5 ps, 0 router violations, SLVT 7.0% and an equivalent netlist.

Insertion delay
===============

``make check-insertion`` fails on clone-6: ``clk`` 453 ps at most (mean 419,
skew 104), on placement parasitics at SS; ``clk_axi`` meets with 412 ps
against 450 (clone-4: 479 ps and 457 ps). The
latest registers are the fill registers of bank 3, which stretch 200 um from
the fill bus in the centre to the bank's macros behind one clock gate. Two
other clock structures were run to the tree and read there:

=========================================  ======  ==============  ===========================================
tree                                       run     latest tap      result
=========================================  ======  ==============  ===========================================
trunk as a chain of six stops (committed)  clone-4  458 ps         insertion 479 ps, equivalent
trunk as a tree (root, middle, halves,     pd4     501 ps          a 300 um hop costs about 70 ps of wire, so
stops)                                                             the east columns gain nothing and the west
                                                                   ones lose
gates with registers over 80 um apart      pd6     419 ps          insertion 427 ps, but the equivalence
copied, one copy per 80 um stretch                                 check of the routed netlist ended
(121 copies)                                                       inconclusive after 15 minutes
=========================================  ======  ==============  ===========================================

The trunk reaches the east columns in about 250 ps whatever its shape, and a
gated branch adds 130 to 180 ps below its tap. Meeting 380 ps needs shallower
gated branches, by gate copies that the equivalence check accepts (one gate
per register group in the RTL) or by registers that lie closer together.

Sign-off
========

The whole run on clone-4 (``signoff run signoff/mayon_mmu.toml -j 4
--record``, 75 minutes) ended::

  SIGNOFF FAIL mayon_mmu (not signed off): 25 passed; failed: ir, drc, record;
  not applicable: lock, frozen, antenna, rebuilt, levels, faults
  FAIL  ir      fail pending/*: nothing fails under the pending row mayon_mmu:ir:*
  FAIL  drc     fail rule/M7.W.2: 17 of 'Max. horizontal width of M7 : 640nm'
                at (450.83, 60.75) ... (the widened straps)
  FAIL  record  fail pending/*: nothing fails under the pending row mayon_mmu:record
                note: 23 figures were written to runs/signoff.csv, not compared

The IR and record items failed only on their stale pending rows, which are
gone now. Every other group passed: size, structure, design, crossings,
equiv, bench, lvs, placement, coverage, rtl, grid, power (196.5 mW), electrical,
parasitics, slack (36 of 36, setup +28.6 ps, hold +11.6 ps), corners, macros,
gatesim (24 of 24), exceptions, constrained, clocks, sdc, routing, mutants and
goals. The kit has no antenna rules.

The whole run on clone-6 (same command, started at 18:09) passed ir (2.43%
VDD, 2.52% VSS at 216 and 215 feed points), size, structure, design,
crossings, equiv, coverage, lvs, bench, grid, rtl, macros, parasitics, slack
(36 of 36), corners, power and gatesim, and failed electrical::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 8 pins over; worst load_slew33441/A 0.5485 ns (at most 0.32),
             scan_en_buffer_trunk_4/A 0.5485 ns (at most 0.32)

Both pins hang on ``scan_en_root_0``, which the root buffer of the scan-enable
tree, a BUFx2 after repair, drives over 344 um of wire. On clone-4 the same
tree passed. The root needs a strong cell that repair keeps, or a slew repair
after routing. Exceptions, clocks (13 of 13), constrained (19 of 19) and sdc (20 of 20)
passed later in the run. Drc, routing, mutants and record had not ended when
this record was written, so ``runs/signoff.csv`` holds no row of clone-6.
