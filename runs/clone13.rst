=======================================================
clone-13: the STATUS.idle mend and a new layout of both
=======================================================

Clone-13 is a new machine, so the build folder started empty. The RTL gained
one bug fix, and both steppings were laid out and signed off again on it.

The STATUS.idle mend
====================

STATUS.idle read 0 through a core reset and through every init and flush
sweep, although nothing is in flight then. Two terms of ``idle`` were at
fault:

- the miss side's registered idle flag was reset to 0;
- the walk cache counted any write at its macro pins as a fill in flight,
  and the sweep writes rows 0 to 63 of both macros.

Commit e68552d resets the flag to 1 and counts a register of the fill write
alone. The bench (merge b8f747d) now checks every STATUS read whose request
and answer both fall in a core reset (from 5 cycles after ``rst_n`` falls) or
in a sweep (``l2_link_up`` low): idle must be set, and in a core reset alone
STATUS, ROOT and the counters must read their reset values. The
``core_reset`` run adds the directed case of a reset after traffic, the init
sweep after it and a flush sweep after idle, with back-to-back STATUS reads
in each phase.

========================================  ================  ===================================================================
RTL                                       runs failing      deciding lines
========================================  ================  ===================================================================
before the mend (e68552d^)                12 of 12          ``STATUS reads 00000000 with idle clear in a sweep, accepted in
                                                            cycle 15``; ten cycles into a core reset ``00000000``, expected
                                                            ``00000004``; twenty cycles into a flush sweep ``0000000b``,
                                                            expected ``0000000f``
old walk cache only                       12 of 12          the init-sweep and flush-sweep lines above
old miss-side flag only                   2 (core_reset,    ``register 004 reads 00000000 in a core reset, expected its reset
                                          resets)           value 00000004``
mended                                    0 of 12           ``BENCH PASS`` in every run, base and stepping B
========================================  ================  ===================================================================

The core_reset run judges 179 STATUS reads against idle and 13 against reset
values in the base (180 and 14 in stepping B).

``make trace-compare`` builds the bench on the freeze commit 7221f8d and on
the working tree. Before its change all 12 runs differed, first at the
bench's first STATUS poll of the init sweep (``00000000`` against
``00000004``), and every differing line differed in bit 2 of ``axi_rdata``
on a read of STATUS alone. The comparison now accepts exactly that: bit 2 of
a STATUS read set where the freeze read it clear, within two ``clk`` cycles
of ``rst_n`` or ``l2_link_up`` low, and ``rdata`` held from such a beat. It
passes on all 12 runs, 268,478 cycles identical and 1,338 STATUS beats
accepted. That was with the bench of e68552d. With the bench of merge
b8f747d, which checks idle itself, the frozen RTL's runs stop at the bench's
error limit and 8 of 12 runs differ in length, so ``make trace-compare`` now
runs both sides with the bench of e68552d (commit d86725a), and passes again
with the same figures. It failed on three scratch mutants of the read-back: another
STATUS bit (12 of 12 runs), idle set outside a reset or sweep (2 of 12) and a
CTRL bit (1 of 12).

Layout
======

Synthesis gave 78,493 cells (17,341 registers, FLOW-040 estimate +12 ps).
The flow ran at e68552d from the floorplan to the finish in 20 minutes, with
0 router violations and a last global-route overflow of 5,085 tracks on
4,852 gcell edges, none short. Its final report read setup +28.7 ps at SS
and hold +8.8 ps (func) and +4.5 ps (shift) at FF. The stepping B ECO on
that database added 105 cells, moved 5 and resized 13, and the equivalence
checker proved the result EQUIVALENT to the patched RTL.

The sign-off timing of that layout (``--only parasitics,slack,electrical``)
failed hold in both modes at FF on one path in each stepping:

::

    fail hold/func/FF: -0.001413 ns (at least 0), scan_in[2] to
      u_miss.u_miss_queue.g_entry[8].value_q[19]$_DFF_P_/SI; 1 of 40093 endpoints miss
    fail hold/shift/FF: -0.000268 ns (at least 0), scan_in[2] to ...

Stepping B missed on the same path by 0.8 and 1.8 ps. The flow read that path
at +17.0 ps:

===========================================  ===========  ===========
figure on the path (FF)                      flow         sign-off
===========================================  ===========  ===========
reference register's clock (input delay)     229.7 ps     223.2 ps
chain head's clock                           260.0 ps     261.1 ps
data from the port to SI                     51.4 ps      48.7 ps
slack                                        +17.0 ps     -1.4 ps
===========================================  ===========  ===========

The chain head sits on a leaf 38 ps after the register that the input delay
refers to, and the port has no minimum delay, so the path has no margin to
lose. The setup fix stage on the routed database now puts a BUFx2 beside each
of the 16 chain heads (commit f88a457). It changed 33 cells and routed 72
nets again, with 0 router violations. The flow's own timing then read the
scan inputs at 30.6 ps of hold at least (scan_in[2]) and 98.5 ps of
functional setup at least (scan_in[15]), and shift setup is over 6 ns.

=====================================  ==============  ==============
sign-off timing after the fix          base            stepping B
=====================================  ==============  ==============
slack items                            36 of 36        36 of 36
setup at SS, functional                +40.5 ps        +5.2 ps
hold at FF, functional                 +11.7 ps        +11.9 ps
hold at FF, shift                      +12.5 ps        +11.3 ps
=====================================  ==============  ==============

Stepping B's setup is set by the ECO's new ``fill_first_q`` through
``urgent_fill`` into bank 3's ``s2_vpn_q``; the ECO script read it at
+11.6 ps on its own extraction.

Whole runs at the release bars
==============================

``RELEASE=1 make signoff`` at f88a457 found synthesis, both layouts and the
ECO up to date by content, built both steppings' views, and ran the two whole
runs side by side in 5,031 s. Both failed one item, record:

::

    FAIL  record       24 of 25 items passed, 0 s
            fail wire_length_um: 1.5722e+06, recorded as 1.6056e+06 (within 3.21e+04)
    SIGNOFF FAIL mayon_mmu (not signed off): 28 passed; failed: record; ...
            fail wire_length_um: 1.5772e+06, recorded as 1.6097e+06 (within 3.22e+04)
    SIGNOFF FAIL mayon_mmu_b (not signed off): 29 passed; failed: record; ...

The new layout has 2.1% less wire than the recorded one, just outside the
record's 2%. Every other check passed in both, and every other recorded
figure lay within its band:

======================  ================  ================  ================  ================
figure                  base, recorded    base, clone-13    B, recorded       B, clone-13
======================  ================  ================  ================  ================
setup slack             +25.7 ps          +40.5 ps          +23.1 ps          +5.2 ps
hold slack              +11.0 ps          +11.7 ps          +10.7 ps          +11.3 ps
power (estimate)        196.3 mW          196.3 mW          195.6 mW          195.7 mW
wire length             1,605,620 um      1,572,212 um      1,609,680 um      1,577,216 um
cell area               15,919.9 um2      15,859.4 um2      15,928 um2        15,868 um2
======================  ================  ================  ================  ================

Record bands are 2% of each figure, and 2% of the period (19 ps) for a
slack, so stepping B's setup, 17.9 ps below its record, stayed inside.

Whole runs with the record renewed
==================================

``--record`` refuses ``--release``, and ``RECORD=1 make signoff`` runs the
two whole runs one after the other, which would not have ended in this
session. The two runs were therefore made side by side at the same commit in
two checkouts, each writing its own copy of ``runs/signoff.csv``: the base in
the main checkout, stepping B in a second one. The committed file takes the
base's rows from the first and stepping B's rows from the second.

- The base (``signoff run signoff/mayon_mmu.toml -j 4 --record``) ended
  ``SIGNOFF PASS mayon_mmu: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record``, with record writing 23 figures.
- Stepping B's first run was killed by the kernel for lack of memory after
  10 minutes (``Out of memory: Killed process ... (python3)``, 16 GB
  resident). It ran beside the base's whole run and the own checks of
  ``make signoff``, which were still running. It was started again alone
  beside the base's run (``signoff run signoff/mayon_mmu_b.toml -j 4
  --record``), and ended ``SIGNOFF PASS mayon_mmu_b: 29 passed; not
  applicable: antenna, rebuilt, levels, faults, record``. The goals item
  read ``cells_added 105 (at most 300)`` and ``cells_moved 5 (at most
  1500)``.

Both runs gave the figures of the release-bar runs (setup +40.5 and
+5.2 ps, hold +11.7 and +11.3 ps, IR drop 2.43% on VDD and 2.52% on VSS in
both, power 196.3 and 195.7 mW as estimates). Mutants: base 29 of 30 and 18
of 20, stepping B 29 of 30 and 19 of 20. Coverage: 99.8% of lines and 99.3%
of branches in both.

Own checks
==========

``make signoff`` ran the own checks after the release-bar runs. The
``--record`` runs empty the folders of the runs before them, and stepping B's
run had removed its SS extraction while ``make check-insertion-b`` was about
to read it, so that step failed with ``insertion: FAIL cannot read
.../mayon_mmu_b/parasitics/SS.spef``. It was run again on the extraction of
stepping B's ``--record`` run, and missed by one register:

::

    insertion: FAIL clk insertion 381 ps over 380 ps; clk 17227 pins max 381 ps at
      u_lookup.u_bank_2.fill_vpn_q[17]$_DFF_P_/CLK (limit 380), mean 358, skew 99;
      clk_axi 143 pins max 360 ps ...
      miss: u_lookup.u_bank_2.fill_vpn_q[17]$_DFF_P_/CLK at 381 ps

The base reads 380 ps at the same register, which passes at the limit. The
ECO puts no sink on that register's leaf (``clknet_leaf_0__022489_`` drives 6
clock pins in both netlists). The extra picosecond must come from the
extracted wiring near the nets that the ECO routed again, which we have not
traced. The ECO keeps the base's clock tree
frozen, so the fix belongs in the base's tree, and both steppings would then
need whole runs again. The miss stands in ``signoff/pending``.

===================  ==================================================  ==================================================
check                base                                                stepping B
===================  ==================================================  ==================================================
floorplan            PASS, utilization 61.9% (placed), 16 chains of      PASS, utilization 64.2% (routed, not judged), 16
                     1,083 to 1,084 of 17,339 scan flops                 chains of 1,083 to 1,085 of 17,342 scan flops
Vt                   PASS, SLVT 10,395 of 105,102 cells (9.9%)           PASS, SLVT 10,396 of 105,184 cells (9.9%)
insertion            PASS, ``clk`` 380 ps at most, mean 358;             **FAIL**, ``clk`` 381 ps at most, mean 358;
                     ``clk_axi`` 359 ps; port registers within 9, 17     ``clk_axi`` 360 ps; port registers within 9, 17
                     and 10 ps of the mean                               and 10 ps of the mean
scan shift           PASS, 16 chains, 17,339 flops                       PASS, 16 chains, 17,342 flops
four-state           PASS, 400 cycles, 34 lookups                        PASS, 400 cycles, 34 lookups
self-test            PASS, each check failed its bad input (base only)
===================  ==================================================  ==================================================

CI
==

``.ci/run`` ran on a fresh clone of b8507b3 with an empty HOME and
``JOBS=4``, beside the two ``--record`` runs, and passed 9 of 9 steps in
39 minutes: the base's function checks (mutants 29 of 30 and 18 of 20),
stepping B's lock, design and bench, synthesis, the layout flow (855 s),
its final checks, the equivalence proof of the routed netlist, the early
sign-off run and the floorplan check. The clean rebuild gave the same
SHA-256 for ``final.def`` and ``final.v`` as the layout that was signed off,
which was built in two steps (the flow at e68552d, then the fix and finish
stages again at f88a457). A first CI run beside the release-bar runs lost
its coverage compile to the kernel's memory killer and was stopped.

Not run or not met
==================

- Stepping B's insertion delay misses by one register, above.
- Stepping B's setup margin is +5.2 ps, on the ECO's ``fill_first_q``
  through bank 3's ``urgent_fill``. The base's worst setup path, +40.5 ps,
  starts at a TLB macro's read data and is an estimate.
- The base's ``clk`` insertion delay is at its limit (380 ps).
- The mutant draws ``--seed 2`` to ``4`` and the extra DRC draws were not
  run on this RTL and layout. Only the fixed draws ran.
- The rtl check leaves 22 of 58,172 compare points of the base (12 of
  58,181 in stepping B) to 20,000 random cycles. The equivalence proof of
  CI and of ``make stepping-b`` covers them.
- In the new idle check, the 2-cycle look-back of the trace comparison was
  never exercised, and reads that straddle the start or end of a reset or
  sweep are not judged.
- ``RECORD=1 make signoff`` was not run. The record was renewed by the two
  side-by-side runs above.
