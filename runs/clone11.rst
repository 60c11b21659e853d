==============================================
clone-11: make signoff in one piece
==============================================

Clone-11 is a fresh clone of commit 157f336 on a new machine of the same size
(15 cores, 47 GB), with an empty build folder. Its layout inputs are those of
clone-10 (commit cdf5bf8). It ran ``taskset -c 0-14 make signoff JOBS=4``,
which since commit 157f336 runs the two whole sign-off runs side by side and
judges their figures against the committed ``runs/signoff.csv``.

The whole command ended after 6,175 s with every step passed::

  === synthesis passed in 19 s
  === layout passed in 692 s
  === handoff passed in 63 s
  === eco passed in 249 s
  === signoff passed in 4163 s
  === signoff-b passed in 4233 s
  === floorplan passed in 8 s
  === vt passed in 1 s
  === insertion passed in 139 s
  === scan passed in 473 s
  === xcheck passed in 1 s
  === selftest passed in 297 s
  failed steps: none
  signoff: 12 passed, 0 failed

The two verdicts::

  SIGNOFF PASS mayon_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mayon_mmu_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Record passed in both (25 of 25 items). Every figure that ``runs/signoff.csv``
holds came out equal to it, apart from the rounding of the file, so the new
machine repeats clone-10's base and the sixth run of stepping B exactly. The
whole runs took 70 minutes each here, against 2.3 to 2.6 hours on the earlier
machine.

Reproduced figures
==================

==============================  =====================  =====================
figure                          base                   stepping B
==============================  =====================  =====================
setup, func at SS               +25.7 ps               +23.1 ps
hold at FF                      +11.0 ps               +10.7 ps
static IR drop (VDD, VSS)       2.43%, 2.53%           2.43%, 2.52%
power                           196.3 mW               195.6 mW
synthesized cells               78,295                 78,018
timed endpoints                 80,628                 80,640
drc                             3 of 3, 159 windows    3 of 3, 159 windows
mutants (all, control)          29 of 30, 18 of 20     29 of 30, 18 of 20
==============================  =====================  =====================

IR drop, power and the paths that end at the SRAM macros rest on their
typical-only views and are estimates.

The layout flow ended at +11.5 ps setup and +15.35 ps hold, as on clone-10.
The ECO again added 114 cells, moved 23 and resized 19, with 0 router
violations, setup +10.4 ps and hold +15.0 ps on extracted wires, and its
equivalence proof ended EQUIVALENT.

The own checks on this layout::

  floorplan: PASS utilization 61.9%, aspect 5.00, 0 cells in halos, 16 chains of 1083 to 1084 of 17338 scan flops
  vt mix: PASS SLVT 9870 of 106002 cells, 9.3%, limit 28%
  insertion: PASS clk 17225 pins max 365 ps (limit 380), mean 350, skew 87;
    clk_axi 141 pins max 355 ps (limit 450), mean 339, skew 19;
    port registers from the mean: lookup 8 ps, l2 11 ps, axi 16 ps
  scan shift: PASS 16 chains of 1083 to 1084 flops, 17338 flops of 17338 in the netlist
  xcheck passed: 400 cycles checked, 34 lookups accepted

``make checks-selftest`` saw each of the four checks fail its bad input.

SHA-256 of the main results, for later rebuilds to compare with
(``final.gds`` carries its dates, so it differs from one build to the next):

========================================  ================================================================
file                                      SHA-256
========================================  ================================================================
``build/synth/mayon_mmu.v``               ``604cb23f80c9a0add3bda00d7d06509177e9db079528cdb67864dc1e8202cebf``
``build/mayon_mmu/final.v``               ``33f86e4bbe65c9cac65e31bfd71d5e9329c8b9a6c9bf2ae9fbdcc9e536488ec1``
``build/mayon_mmu/final.def``             ``da566099d7d734f8302073991f06099115267ae227e8d85b552c7aa2db1d1000``
``build/mayon_mmu/final.odb``             ``47095a0ce9e3ea5e75b010d3e3eaaa188e411321e2267db338e4981d5df15eef``
``build/eco/synth/mayon_mmu.v``           ``48c6edfb8756a0d207ea8d7abd1e8e88fd29c3afc45619e182563da0f8603135``
``build/mayon_mmu_b/final.v``             ``f69c22a4670d221f70aa65267d8b7e1120fa7a2ac6625912c0534dd47c6f1f9f``
``build/mayon_mmu_b/final.def``           ``49b4aea9e5990826acdfafd300474a80092853aa82cd210a2fc7c4622bf5d272``
========================================  ================================================================

CI on the new machine
=====================

Another fresh clone of commit 157f336 ran ``.ci/run`` with an empty home
folder. It passed its 7 steps in about 24 minutes (function 375 s, layout
718 s, early sign-off 283 s).

Second draw of mutants and DRC windows
======================================

The sign-off command draws its mutants and its DRC windows from a fixed seed.
To see how much that draw flatters the bench and the layout, both steppings
were run again on clone-11's layout with another draw::

  signoff run signoff/mayon_mmu.toml -j 4 --only drc,mutants --seed 2 --out build/signoff/seed2
  signoff run signoff/mayon_mmu_b.toml -j 4 --only drc,mutants --seed 2 --out build/signoff/seed2_b

DRC passed on the other 159 windows in both (92,975 and 93,021 markers in
the 13 rules that stock blocks break too, not judged). Mutants failed the bar
of the larger draw in both::

  FAIL  mutants      1 of 2 items passed
        fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 2 set aside)

Stepping B caught 21 of 30 (70%). The control draw passed in both (17 of 20,
with the bar at 70%). The survivors of the base's draw:

======  ===========================================================================
number  change
======  ===========================================================================
2       ``lowest_two.sv`` line 22, slot choice for merged requests of walker 8
5       ``select_mux.sv`` line 16, one data bit of bank 2's fill arbiter stuck at 1
13      ``lsu_port.sv`` line 87, reset value of bit 8 of port 0's ASID register
15      ``l2_port.sv`` line 73, credit count compared with its maximum
23      ``regfile_128x64.sv`` line 13, write-data bit 56 of bank 0's prefetch-buffer tag
27      ``page_walker.sv`` line 254, offset of one neighbour that walker 9 offers
33      ``page_walker.sv`` line 203, alignment test of a large leaf in walker 3
90      ``walk_table.sv`` line 270, slot 5 of walker 11's merge list (control)
106     ``tlb_bank.sv`` line 225, bank 2's count of cycles that a fill has waited (control)
107     ``tlb_bank.sv`` line 129, reset of bank 2's fill register (control)
======  ===========================================================================

Stepping B's draw, taken from the patched sources, left the same survivors
(its numbers 2, 6, 13, 15, 23, 27, 33, 90, 106 and 107) and two more: 5, in
``bank_arbiter.sv`` line 198, one bit of the ECO's count of walkers that hold
lines with fills pending, stuck at 0, and 31, in ``walker_arbiter.sv`` line
41, the pointer of bank 1's fill arbiter that never advances.

The sign-off runs use the fixed draw, whose bars pass, so neither verdict
changes. This is still a weakness of the bench: on another draw the base misses the
bar by three mutants and stepping B by five.

Better tests for the second draw
================================

The bench gained one directed check for each survivor of the second draw that
the specification gives a visible outcome for. Each is called at the end of an
existing run, so the bench keeps its 12 runs, and the ``workload`` run, which
gives the power figure, is unchanged.

========  ====================  ===================================================================
survivor  run                   check
========  ====================  ===================================================================
2         ``duplicate``         a same-page pair merges into walker 8 while its free list slots
                                are 2 and 7, and both lookups are answered
5         ``walkers``           bank-2 pages with PPN bit 1 clear, walked on walkers 0 and 15,
                                then hit with the walked answer
13        ``root``              a page filled through one port under ASID FFFF or 0000 hits
                                through the other port under the same ASID
15        ``flush``             with the MMU idle the L2 model grants 20 credits, and exactly 16
                                reads go out, since the count saturates at 16
23        ``faults``            the seven harvested neighbours of a line with every VPN tag bit
                                set hit the prefetch buffer under ASID FFFF, with no parity error
27        ``predictor``         a leaf harvested by walker 9 trains the predictor as the model says
33        ``faults``            an aligned and a misaligned large leaf, decoded by walker 3,
                                translate and fault
106       ``conflict``          the urgent fill under hits of bank 0 repeated in banks 1 to 3
107       ``core_reset``        a core reset with a fill waiting in bank 2 drops the fill
========  ====================  ===================================================================

Notes on three of them:

- The credit test drives the L2 side past its own limit of 16 unspent
  credits on purpose, since only then can the saturation that the interface
  states be seen.
- The check for survivor 2 reaches walker 8's free slots 2 and 7 by timing.
  Six sub-runs move one line's latency a cycle at a time, and on the frozen
  RTL only the fourth reaches that state. An RTL change that moves the timing
  can leave the check running without reaching the state, so it should be
  read again after any change to the walk table.
- Survivor 107 still survives. Bank 2's fill register keeps its contents
  through a core reset, but its valid flag is cleared, and the contents are
  read only after a new fill has overwritten them. No port shows the
  difference, so the check tests only the reset behaviour that the interface
  states.

Whole runs with the new bench
-----------------------------

The bench change leaves ``rtl/`` and the layout scripts as they were, so
clone-11's layout stands. In clone-11's checkout, pulled to commit 7de13e5,
``make stepping-b`` rebuilt stepping B's patched sources and ECO with the
same SHA-256 for the ECO'd netlist, ``final.v`` and ``final.def``, and
EQUIVALENT. Both whole runs were then made again, side by side, without
``--record``::

  signoff run signoff/mayon_mmu.toml -j 4      4,268 s
  SIGNOFF PASS mayon_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff run signoff/mayon_mmu_b.toml -j 4    4,369 s
  SIGNOFF PASS mayon_mmu_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Bench, coverage, gatesim (24 of 24) and power passed with the new checks, and
record passed with every figure as before (setup +25.7 and +23.1 ps, hold
+11.0 and +10.7 ps, 196.3 and 195.6 mW). The fixed draw of mutants is
unchanged at 29 of 30 and 18 of 20, with survivors 11, 104 and 108.

The second draw, at the same commit (``--only
lock,design,bench,coverage,mutants --seed 2``):

==========================  ================  ================
draw                        before            after
==========================  ================  ================
base, all                   23 of 30          30 of 30
base, control               17 of 20          18 of 20
stepping B, all             21 of 30          28 of 30
stepping B, control         17 of 20          18 of 20
==========================  ================  ================

The base's remaining survivors of that draw are 90 and 107 (control).
Stepping B keeps those two and two in the "all" draw, which no new test
answers: 5, one term of the ECO's count of walkers with fills pending, and
31, the pointer of bank 1's fill arbiter, which changes only the order in
which fills are written. A first try of stepping B's run, made beside the two
whole runs, was stopped by the kernel for lack of memory after coverage; the
figures above come from a second run made alone.

``make trace-compare`` at commit 2c85989, in clone-11's checkout, passed
with the longer bench::

  trace compare: PASS 12 runs, 223046 cycles identical to 7221f8d8eaf6601b3b28b8a0654b15f815d4b391
