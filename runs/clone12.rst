===========================================
clone-12: the release bars and a third draw
===========================================

Clone-12 is a fresh clone on another new machine (15 cores, 47 GB), with an
empty build folder. The layout was built first at commit 936f9a9 (``make
synth``, ``make finish``, ``make handoff``, 12 minutes) and came out
identical to clone-11's:

========================================  ===========
file                                      SHA-256
========================================  ===========
``build/synth/mayon_mmu.v``               ``604cb23f...``, as on clone-11
``build/mayon_mmu/final.v``               ``33f86e4b...``, as on clone-11
``build/mayon_mmu/final.def``             ``da566099...``, as on clone-11
``build/mayon_mmu/final.odb``             ``47095a0c...``, as on clone-11
``build/eco/synth/mayon_mmu.v``           ``48c6edfb...``, as on clone-11
``build/mayon_mmu_b/final.v``             ``f69c22a4...``, as on clone-11
``build/mayon_mmu_b/final.def``           ``49b4aea9...``, as on clone-11
========================================  ===========

The checkout was then pulled to commit c9f846a, which adds the bench checks
of the second draw's last survivors (merges fb87a69 and ee64016) and the
``RELEASE=1`` switch of ``make signoff``. The bench change leaves ``rtl/``
and the layout as they were.

Both steppings at the release bars
==================================

``RELEASE=1 make signoff`` runs both whole runs with ``--release``, under
which nothing may be open. The base passed::

  === signoff passed in 5604 s
  SIGNOFF PASS mayon_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Stepping B's run, beside it, was stopped by the kernel for lack of memory
after 34 minutes, while two function runs of the third draw (below) ran on
the same machine::

  Out of memory: Killed process 13583 (python3) total-vm:19027240kB, anon-rss:15157292kB ...
  === signoff-b FAILED in 5604 s
  failed steps: signoff-b
  signoff: 11 passed, 1 failed

Every other step of ``make signoff`` passed (floorplan, Vt, insertion, scan
shift, xcheck and the self-test of the own checks, with the figures of
clone-11). Stepping B's run was made again in the same checkout, with the
base's run still going beside it but nothing else, and passed::

  signoff run signoff/mayon_mmu_b.toml -j 4 --release           5,985 s
  SIGNOFF PASS mayon_mmu_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Record passed in both (25 of 25 items), so every figure in
``runs/signoff.csv`` repeats at the release bars: setup +25.7 and +23.1 ps,
hold +11.0 and +10.7 ps, IR drop 2.53% in both, 196.3 and 195.6 mW. The
fixed draw of mutants gave 29 of 30 and 18 of 20 in both steppings, with
survivors 11, 104 and 108 as before. The run of ``rtl`` notes that 27 of
58,169 compare points (bit 164 of each TLB bank's row register, among
others) rest on 20,000 random cycles rather than a proof.

Two release runs side by side use about 25 GB in their main processes, and
a third job of any size can push the machine over 47 GB. Run them alone.

Second draw after its last checks
=================================

The merges fb87a69 and ee64016 add checks for the second draw's survivors 90
(a same-page pair that lands in slots 4 and 5 of walker 11), 5 and 31 of
stepping B (the ECO's count of walkers with fills pending, over 14 splits of
the pending set, and the round-robin order of each bank's fill arbiter). The
bench now keeps a journal of accepted lookups, answers and L2 reads by
walker, and a model of the merge lists reads from it which slots each pair
went into. The walker-8 check for survivor 2 no longer depends on timing
alone: it fails unless the model shows at least one sub-run putting the pair
into free slots 2 and 7. On the frozen RTL four of its six sub-runs do::

  NOTE cycle 9650: merge pair 0: X on walker 7 after cycle 9248, pair by cycle 9259, P's line back in 9244, pair into slots 2 and 7 of walker 8
  NOTE cycle 12710: merge pair 4: X on walker 7 after cycle 12336, pair by cycle 12347, P's line back in 12330, slot 0 unknown at the pair
  NOTE cycle 14248: slot five: X on walker 3 after cycle 13836, pair by cycle 13860, P's line back in 14212, pair into slots 4 and 5 of walker 11

At commit c9f846a, ``--only lock,design,bench,coverage,mutants --seed 2``:

==========================  ================  ================
draw                        clone-11          clone-12
==========================  ================  ================
base, all                   30 of 30          30 of 30
base, control               18 of 20          19 of 20
stepping B, all             28 of 30          30 of 30
stepping B, control         18 of 20          19 of 20
==========================  ================  ================

Survivor 107 (bank 2's fill register kept through a core reset) is the only
one left in either stepping. It changes no port, as ``runs/clone11.rst``
explains.

A third draw
============

To see whether the checks of the second draw had only fitted that draw, the
base was run on a third (``--seed 3``) at commit c9f846a. It passed its bars,
but barely: 26 of 30 (86.7%, bar 85%) and 17 of 20 in the control draw (85%,
bar 70%). Stepping B's run of the same draw was stopped by the kernel for
lack of memory, beside the two release runs, and was not repeated before
the new checks.

======  ===========================================================================
number  change
======  ===========================================================================
15      ``lookup_unit.sv`` line 91, the north side's reset never asserted
24      ``clock_reset.sv`` line 45, the core held in reset while ``test_mode`` is set
28      ``page_walker.sv`` line 202, an aligned large leaf taken as misaligned on walker 5
30      ``predictor.sv`` line 61, one predictor counter that skips both resets
95      ``page_walker.sv`` line 216, walker 8 descending through a PTE with W set (control)
101     ``walker_arbiter.sv`` line 41, bank 0's fill arbiter pointer (control)
108     ``page_walker.sv`` line 283, walker 12 taking another walker's fill as its own (control)
======  ===========================================================================

The merges bf0f4f4 and 85d75ed add a check for six of them, each written for
the whole class rather than the one instance:

========  ===============  ====================================================================
survivor  run              check
========  ===============  ====================================================================
15        ``core_reset``   port 0 wins the first bank conflict after a core reset, with port 1
                           holding the priority when the reset came
24        ``resets``       both resets with ``test_mode`` set, then the L2 link, register
                           read-back and 16 walks and hits
28        ``faults``       aligned and misaligned large leaves at levels 0, 1 and 2, each
                           walked on all 16 walkers
30        ``predictor``    after ``predictor_reset`` every one of the 14 counters is back at 4
95        ``faults``       a reserved PTE (V and W set, R clear) at levels 0, 1 and 2 faults
                           on every walker
108       ``walkers``      each walker, in each bank, is freed after its own TLB fill and
                           takes the next miss
========  ===============  ====================================================================

Survivor 101 has no check. It clears bank 0's round-robin pointer only in a
cycle with the fill bus free and no request, so it matters only when two
walkers first ask for that bank in the same cycle, one with a TLB fill and
one with a prefetch-buffer fill. Their order shows only in the timing of
later hits and merges, which the interface leaves open.

Weaknesses of the new checks, as written down with them:

- The walker-release check rests on the specification's statement that a
  miss takes the lowest free walker, and it waits a fixed 48 cycles after
  each answer. It does not catch a walker released too early, and it runs
  with prefetch off.
- The misaligned large leaves set one low PPN bit per level (bits 10, 4 and
  0), so a mutant of another single bit of those ORs may escape.
- Test mode is entered once, at the end of the ``resets`` run, and the
  bench never leaves it. The read-back of ``CTRL`` in test mode leaves out
  bits 5:4, since stepping B resets its fill threshold there to 3.
- The north side's reset is checked through the conflict priority only.

The checks that read the bench, at commit 81dc568
=================================================

The third draw's checks change only ``tb/`` and, through its regenerated
context, ``eco/bench.patch``, so the layouts and the release runs above
stand. The checks that read the bench were run again at commit 81dc568 in
clone-12's checkout (``--only lock,design,bench,coverage,mutants,gatesim,power,record``),
and the two extra draws in another checkout of the same commit:

==============================  =========================  =========================
check                           base                       stepping B
==============================  =========================  =========================
bench                           15 of 15                   15 of 15
line coverage                   99.6% (1,133 of 1,137)     99.7% (1,153 of 1,157)
branch coverage                 99.1%, was 98.7%           99.1%, was 98.7%
gatesim on the routed netlist   24 of 24                   24 of 24
power (workload run unchanged)  196.3 mW                   195.6 mW
record                          13 of 13                   13 of 13
fixed draw, all / control       29 of 30 / 18 of 20        29 of 30 / 18 of 20
second draw, all / control      30 of 30 / 19 of 20        30 of 30 / 19 of 20
third draw, all / control       30 of 30 / 19 of 20        30 of 30 / 19 of 20
==============================  =========================  =========================

Every one of these runs ended ``SIGNOFF PARTIAL``, as ``--only`` runs do, with
all its checks passed (8 in clone-12's checkout, 5 in the draws). Both whole
runs were then made at this commit, side by side without ``--release`` and
with nothing else on the machine, and passed::

  signoff run signoff/mayon_mmu.toml -j 4     about 5,300 s
  SIGNOFF PASS mayon_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff run signoff/mayon_mmu_b.toml -j 4   about 5,300 s
  SIGNOFF PASS mayon_mmu_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Record passed 25 of 25 in both. The fixed draw's survivors are still 11, 104
and 108, and the third draw's only survivor is 101 in both steppings.

``make trace-compare`` in clone-12's checkout at commit 81dc568 passed with
the longer bench, whose port traces are compared with those of the freeze
commit::

  trace compare: PASS 12 runs, 242793 cycles identical to 7221f8d8eaf6601b3b28b8a0654b15f815d4b391

Other DRC windows
=================

The deck was started on the windows of two more draws (``--seed 3`` and
``--seed 4``) of both layouts, at one to three jobs beside the other runs.
After 20 to 35 minutes they had finished 15 to 26 of their 159 windows
each, so they would have needed more than three hours, and they were
stopped. Their windows are unchecked, and no figure is taken from them.

CI
==

A fresh clone of commit 81dc568 ran ``.ci/run`` with an empty home folder,
beside the function runs above, and passed its 7 steps in 48 minutes
(function 638 s, layout 1,760 s, early sign-off 422 s). The layout took
more than twice as long as on clone-11 because the machine was shared.
