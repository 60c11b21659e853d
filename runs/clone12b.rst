==================================================
clone-12, second pass: a fourth draw and DRC draws
==================================================

This pass ran on the machine and checkout of clone-12. Only the bench
changed, so the layout was not rebuilt. ``make signoff`` found synthesis and
both layouts up to date by content, and the SHA-256s of the synthesis
netlist, ``final.odb``, ``final.def``, ``final.v`` and the ECO's netlist and
DEF are those of clone-11 and clone-12 (``runs/clone12.rst``).

Three weaknesses closed
=======================

``runs/clone12.rst`` listed weaknesses of the third draw's checks. The merge
660d079 closes three of them. Each new check was seen to fail on a mutant
made by hand in a scratch copy of the RTL that the old check let pass.

==========================  ==============  ==================================================  ==========================================
weakness                    run             check now                                           seen to fail on
==========================  ==============  ==================================================  ==========================================
walker released too early   ``walkers``     from the last beat of its leaf line, a              the hold timer cut from 8 to 4 cycles (a gap
                                            translating walk must hold its walker at least      of 9 on every walker), and release at the
                                            11 cycles longer than a faulting one (8 after the   answer (a gap of 0 or 1)
                                            fill is written, which is at least 3 after it
                                            enters the fill buffer), on all 16 walkers with
                                            prefetch off and on, timed at the L2 pins alone
one PPN bit per level       ``faults``      each of the 27, 18 and 9 low PPN bits of a level    bits 22, 7 and 5 dropped from the three
                                            0, 1 and 2 leaf is set alone and must fault,        ORs
                                            every walker seeing each level
CTRL bits 5:4 in test mode  ``resets``      CTRL is first written away from its reset value,    the base bench against B's RTL, and B's
                                            and the whole word must come back (``0x06``, and    threshold reset flipped to 1
                                            ``0x36`` in B through ``eco/bench.patch``)
==========================  ==============  ==================================================  ==========================================

On the real RTL a walker is taken 12 cycles after a faulting leaf line and 25
after a translating one. The interface gives ``test_mode`` as static and no
rule for its fall, so the bench still never leaves test mode.

A fourth draw
=============

The base and stepping B were each run on a fourth draw (``--seed 4``) with the
bench of commit 8dad581. Both failed the functional bar, which showed again
that the fixed draw's figure overstates the bench:

==========================  ================  ================
draw                        base              stepping B
==========================  ================  ================
all (bar 85%)               21 of 30 (70%)    21 of 30 (70%)
control (bar 70%)           17 of 20          17 of 20
==========================  ================  ================

Both steppings had the same survivors. Each of the eight with an outcome that
the specification makes visible has a check now (merges bdb10b3 and the
commits up to a33abb2), written for the whole class:

========  ===============  ========================================================================
survivor  run              check
========  ===============  ========================================================================
1         ``faults``       tag, ASID, PPN and permissions at 0 and at 1 in every way of every TLB
                           macro, and every single-bit ASID mismatch misses in every way
2         ``predictor``    a core reset sets every predictor counter back to 4
7         ``walkers``      a new page behind a blocked queue head walks on the lowest free
                           walker, for each pair of walkers
15        ``flush``        a flush written during a sweep gets a sweep of its own
18        ``conflict``     a walk answer among back-to-back hits costs its port one slot
24        ``faults``       every bit of the prefetch-buffer data word at 0 and at 1 in all four
                           banks
27        ``predictor``    each walker harvests by the counter of each distance, at 4 and below
106       ``conflict``     a walker stays busy until its demand fill is written, not its
                           prefetch fills, with each bank as the prefetch bank (control)
========  ===============  ========================================================================

Four survivors change nothing that the specification makes visible:

- 9 splits a same-page pair bound for walker 13, and the second request
  then merges a cycle later as the head. Only one miss answer moves by a
  cycle, and misses have no latency bound.
- 23 holds bit 13 of way 3's entry in one TLB macro at 0. That bit lies in
  entry bits 34:0, which every fill and the sweep write as zero and nothing
  reads.
- 103 leaves the upper half of walker 8's line buffer out of reset. Every
  walk captures both beats before it decodes or harvests.
- 104 loads port 0's answer register every cycle. Its outputs then change
  only while ``rsp_valid`` is low, when the interface gives them no value.

DRC on more windows
===================

The DRC deck checks 159 of the die's 793 windows of 10 um in each run, drawn
by the seed. Further draws were run with ``--only drc --seed N``. Which
windows a draw took was read from the window GDS files of each run (the
centre of each window's shapes) and counted once. Every draw ran on
clone-12's layout files, with the SHA-256s given above:

==============  ==================================  =========  =================
layout          draws                               result     distinct windows
==============  ==================================  =========  =================
base            fixed, 2, 3, 4, 5, 6, 7, 8, 9, 13   10 passed  443 of 793
stepping B      fixed, 2, 3, 4, 5, 6, 7, 8, 13      9 passed   433 of 793
==============  ==================================  =========  =================

The draws are not uniform: ten draws of 159 would reach about 700 windows if
they were, and some windows came up in six of the first seven. A draw of B
took 158 or 159 of the windows that the base's draw with the same seed took,
and every window of B's draws lies among the base's. So 350 windows of the
base and 360 of B have not been checked by the deck. The router reported no
violation on the whole die of either. Each extra draw took 17 to 35 minutes
at 3 to 6 jobs.

Both steppings at the release bars
==================================

``RELEASE=1 make signoff`` at commit 0687d4d, on clone-12, passed every
step. From 21:25 the function runs of the draws below ran beside the two
whole runs, one at a time and under ``choom`` so that the kernel would stop
them first::

  === signoff passed in 4932 s
  === signoff-b passed in 4940 s
  ...
  failed steps: none
  signoff: 12 passed, 0 failed

  SIGNOFF PASS mayon_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mayon_mmu_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Record passed 25 of 25 in both, so the figures of ``runs/signoff.csv`` repeat
with the longer bench:

==========================  ==============  ==============
figure                      base            stepping B
==========================  ==============  ==============
setup, func at SS           +25.7 ps        +23.1 ps
hold, func at FF            +11.0 ps        +10.7 ps
IR drop                     2.53%           2.52%
power (estimate)            196.3 mW        195.6 mW
bench_cycles                18,966          18,964
==========================  ==============  ==============

Power and IR drop rest on the macros' typical-only views, so they are
estimates. The run of ``rtl`` notes that 27 of 58,169 compare points in the
base (9 of 58,178 in B) rest on 20,000 random cycles, among them bit 164 of
each TLB bank's row register. The project's own equivalence step in CI proves
the routed netlist equal to the RTL with ``scan_en`` held at 0 and the 26
macros compared at their pins. Those registers drive the TLB macros' write
data, so that proof covers what they hold.

Every draw at commit 0687d4d
============================

``--only lock,design,bench,coverage,mutants --seed N`` in a clone at commit
0687d4d, and the fixed draw from the whole runs above:

=========  ====================  ====================  ==========================
draw       base                  stepping B            survivors
=========  ====================  ====================  ==========================
fixed      29 of 30, 18 of 20    29 of 30, 19 of 20    11, 104 (base only), 108
2          30 of 30, 19 of 20    30 of 30, 19 of 20    107
3          30 of 30, 19 of 20    30 of 30, 20 of 20    101 (base only)
4          28 of 30, 18 of 20    28 of 30, 18 of 20    9, 23, 103, 104
=========  ====================  ====================  ==========================

The first figure of each pair is the functional draw (bar 85%), the second
the control draw (bar 70%). Coverage in the base is 99.8% of lines (1,135 of
1,137) and 99.3% of branches (453 of 456), up from 99.1%.

Weaknesses
==========

- The hold check of the early release allows for a timer start up to 2
  cycles late, since the interface only promises 8 cycles after the fill is
  written. A walker released 1 or 2 cycles early passes it.
- The check for survivor 106 reads ``STATUS`` less than 30 cycles after the
  demand line. The documents give at least about 42 cycles to the release,
  and the margin depends on how long a register read takes.
- The check for survivor 18 expects an answer in every cycle of a stream of
  hits. That follows from the rule of one withheld grant for each staged
  answer, not from a stated throughput.
- The TLB bit checks infer which way each page takes from the rule that the
  lowest invalid way is filled first. Every bit is seen at 0 and 1 through
  complementary pairs, which covers any single bit held or inverted but not
  two bits shorted together. Spare entry bits 34:0 and prefetch data bits
  15:0 cannot be seen at all, as survivor 23 shows.
- The north side's reset is still checked through the conflict priority
  only.
- ``RECORD=1 make signoff`` has not been run. Record passed in every whole
  run, so ``runs/signoff.csv`` needed no renewal.

CI
==

``.ci/run`` in a fresh clone of 0687d4d with an empty ``HOME`` passed 7 of 7
steps in 22 minutes, with the routed netlist proved equal to the RTL.
- Leaving test mode is not tested, since the interface gives it no behaviour.
