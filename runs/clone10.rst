=====================================================
clone-10: clean rebuild and whole sign-off runs
=====================================================

Clone-10 is the layout of commit cdf5bf8 (the fix stage's slew and load
repair). The runs on this page were made at commit df4e0d1, whose layout
inputs are those of cdf5bf8.

Clean rebuild
=============

A fresh clone of commit df4e0d1, with an empty build folder, ran ``make
synth``, ``make finish`` and ``make handoff`` (4 threads of the router).
Synthesis took 30 s, synthesis to the final database 21 minutes, and the
hand-off views another 6 minutes. Its results were compared with those of
the checkout that gave clone-10:

==============================  ==================================================
file                            result
==============================  ==================================================
synthesized netlist             same SHA-256
``final.v``, ``final.def``      same SHA-256
``final.odb``                   same SHA-256
``final.gds``                   same records; only the dates in BGNLIB and BGNSTR differ
==============================  ==================================================

The own checks were run in that clone on its own layout:

========================  ===========================================================
check                     result
========================  ===========================================================
``make check-floorplan``  PASS, 61.9% placed, aspect 5.00, 0 cells in halos, 16 chains of 1,083 to 1,084
``make check-vt``         PASS, SLVT 9,870 of 106,002 cells, 9.3%
``make check-scan``       PASS, 16 chains, 17,338 of 17,338 flops shifted and compared
``make xcheck``           PASS, 400 cycles, 34 lookups accepted
``make checks-selftest``  PASS, each check failed its bad input
========================  ===========================================================

``make signoff`` itself, which chains these steps with both whole runs, was
not run in one piece: its two whole runs were made in the checkout of
clone-10 (below), since two whole runs in one clone would have taken longer
than the session left.

Whole run of the base
=====================

``signoff run signoff/mayon_mmu.toml -j 4 --record`` in the checkout of
clone-10 at commit df4e0d1, started at 13:56 and ended after 9,412 s. For
about half of that time the stepping-B runs below ran beside it. Excerpt of
its report::

  PASS  lock         2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS mayon_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, from the same run (``build/signoff/mayon_mmu/report.json``; the
recorded ones are in ``runs/signoff.csv``):

==============================  =============================================================
figure                          value
==============================  =============================================================
setup, func                     +25.7 ps at SS, +199.6 ps at TT, +274.1 ps at FF
hold, func                      +36.4 ps at SS, +25.4 ps at TT, +11.0 ps at FF
setup, shift                    +6,289 ps at SS
hold, shift                     +11.0 ps at FF
worst slew                      301.1 ps at SS (``hold33897/Y``), limit 320 ps
worst load                      12.7 fF, limit 23.0 fF
static IR drop                  2.43% on VDD, 2.53% on VSS, at 216 and 215 source points
power                           196.3 mW
lvs                             0 shorts, 0 of 112,374 nets open
drc                             0 violations in 159 of the die's 793 windows; 94,979 markers
                                in 13 rules that stock blocks break too are not judged
mutants                         28 of 30 caught (all), 18 of 20 (control)
timed endpoints                 80,628
==============================  =============================================================

Paths that end at the TLB and prefetch-buffer macros, and the power and IR
drop of those macros, rest on their typical-only views and are estimates.

Surviving mutants
-----------------

The mutants item of that run passes its bars (at least 85% and 70%), but four
mutants of the fixed draw survived the bench:

- 11 (all): in ``rtl/walker_arbiter.sv`` line 36, bit 7 of ``grant`` stuck at 0
  in ``grant_below`` of the second drain arbiter of the walk table;
- 20 (all): in ``rtl/lookup_unit.sv`` line 369, ``north_rst_n`` inverted for
  ``ev_parity_q``, so the parity event is never counted;
- 104 (control): in ``rtl/page_walker.sv`` line 394, ``state_q == DECODE``
  stuck at 0 in the logic of ``leaf_read_q`` of walker 6;
- 108 (control): in ``rtl/miss_queue.sv`` line 203, ``centre_rst_n`` inverted
  in the reset of ``head_q[1]``.

Commit e12dba0 answers 20 with a better test. No run had raised the parity
counter, since the TLB macros never held a bad entry. The SRAM model now
takes ``+ram_flip_ns``, ``+ram_flip_path`` and ``+ram_flip_entry_bit`` and
then inverts one bit of both 128-bit words of every row of the matching
instances, at its first edge after that time; without them it is a plain
SRAM. The faults run gives them and starts with the parity part: 64 pages
warmed into 64 sets, the tag parity bit of every TLB entry inverted, then
exact counts of 64 misses and 64 parity errors, 64 hits that still count the
three failing ways of each set, and none after a core reset's sweep. The run
fails when the plusargs are missing (seen on a run without them) or when the
warm-up ends after the upset (seen with the upset at 500 ns). The bench keeps
its 12 runs, the design check's limit, which a first try with two more runs
broke.

The function group was then run again on the same layout, in a checkout of
e12dba0 with its own build folder: ``signoff run signoff/mayon_mmu.toml -j 4
--only lock,design,bench,coverage,mutants --out build/signoff/function``, 930
s, ended SIGNOFF PARTIAL with all 5 checks passed::

  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
        96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
        90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

In the same checkout, with clone-10's synthesized and final netlists linked
into its build folder, ``signoff run signoff/mayon_mmu.toml -j 4 --only
gatesim --out build/signoff/gatesim`` passed 24 of 24 items in 1,408 s, so
the upset works in both netlists. The base's whole run above predates the
bench change. Of its other checks only power reads the bench, through the
workload run, which the change leaves as it was.

The three that survive, and why no test is written for them. These are
readings of the RTL, not proofs; the sign-off command's own proof did not
decide them within its time:

- 104 changes nothing that can be seen. The mutated condition belongs to the
  branch for level 1, which sets ``mid_read_q`` and leaves ``leaf_read_q`` as it
  is. With the condition at 0, the branch after it is tried, and that one needs
  ``level_q == 2``, so it is false whenever the mutated one would have been true.
  ``leaf_read_q`` gets the same next value in every cycle.
- 108 leaves ``head_q[1]`` unreset, so after a reset it holds a stale request
  while its queue entry is invalid. The head registers are read in four places.
  ``head_valid[1]`` gates the second head's accept, its walker target and its
  merge and walk events. The key and slot registers of free walkers load it in
  every cycle, and the walk table compares a key only while its walker is busy
  and reads a slot only while it is valid. A pop moves it into ``head_q[0]``
  only when that entry is invalid too. Every entry that becomes valid is
  written, and the head register under the pointer loads the pushed request in
  that same cycle, so in each cycle the two designs hold the same head while
  the entry is valid.
- 11 changes only the order in which the walk table sends walk answers of
  several walkers to port 1: after a grant to walker 7, the round-robin pointer
  starts again from walker 0, not from walker 8. The answers, their values and
  their number stay the same. The specification does not fix the drain order,
  so the bench, written from it, does not check it. A cycle-exact comparison of
  port traces (``make trace-compare``) would show the mutant, but that is not a
  bench run. This is a weakness of the bench.

Stepping B
==========

The first whole run of stepping B (``signoff run signoff/mayon_mmu_b.toml -j
4``, on the ECO database that ``make stepping-b`` made on clone-10's base)
passed lock, size, structure, design, bench, placement, crossings, coverage,
equiv, frozen, lvs, grid, electrical, slack, corners, macros and rtl, and
failed parasitics::

  FAIL  parasitics   0 of 3 items passed, 3372 s
        fail SS: 7 of 111634 loaded nets have no or partial parasitics (unrouted or open?):
        _017142_, clknet_leaf_3__022497_, eco_net_003620, eco_net_003621, eco_net_059515 and 2 more

The seven nets are those of the two ``fill_threshold`` flops that the ECO
adds: their D and QN nets, the scan link into the first, the ``clk_axi`` leaf
and the scan-enable leaf. The extraction holds them whole, and timing read
the flops back as instances that were not in the database (STA-1650, 92
lines at SS). Registers read from the base's netlist keep their bit index
escaped in the database (``u_axi.clear_index\[0\]$_DFFE_PP_``), while the ECO
script had created ``u_axi.fill_threshold[0]$_DFFE_PP_`` with bare brackets.
Commit 5a5802d creates them escaped. ``make stepping-b`` again gave the same
netlist byte for byte, the same ECO figures (114 added, 23 moved, 19 resized,
0 router violations) and EQUIVALENT. A run of ``--only parasitics,frozen``
(``--out build/signoff/b_probe``) on the new database checked that the
clock-tree exception still names the flops.

Insertion delay on clone-10
===========================

``make check-insertion`` on the SS extraction of the base's whole run::

  insertion: PASS clk 17225 pins max 365 ps (limit 380), mean 350, skew 87;
  clk_axi 141 pins max 355 ps (limit 450), mean 339, skew 19; port registers
  from the mean: lookup 8 ps, l2 11 ps, axi 16 ps

The second whole run of stepping B, on the corrected database (same
command, started at 16:27), had passed lock, size, structure, design,
placement, crossings, frozen, equiv, bench, lvs, grid, coverage, electrical,
parasitics (3 of 3), slack (36 of 36) and corners, with none failed, when it
was stopped unfinished. Macros, rtl, gatesim, ir, exceptions, clocks,
constrained, sdc, routing, drc and mutants had not ended, so stepping B has
no verdict. Its timing table (``timing/*/*/sta.tsv`` of that run) gives the
worst setup slack as +23.1 ps at SS, at the enable of a bank's request clock
gate, and the worst hold slack as +10.7 ps at FF, in both modes.
``signoff/pending`` no longer holds the parasitics row, since nothing fails
under it.

Third and fourth whole runs of stepping B
-----------------------------------------

After commit e12dba0 changed the bench, ``make stepping-b`` rebuilt the patched
sources, the ECO and its equivalence proof (EQUIVALENT). The ECO'd netlist,
``final.v``, ``final.def`` and ``final.odb`` came out with the same SHA-256 as
before.

The third whole run (``signoff run signoff/mayon_mmu_b.toml -j 4``) failed ir::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 27.16 % (at most 3), 190 mV at u_lookup.u_bank_1.u_pb_data.u_macro (160.348, 40.704)
        fail drop/VSS: 30.468 % (at most 3), 213 mV at u_lookup.u_bank_3.u_pb_tag.u_macro (556.06, 79.2)
        note: static, with ideal supplies: VDD over its 59 pin shapes on M7; VSS over its 61 pin shapes on M7

Stepping B's configuration included the limits but not the base's feed points
at the M8 crossings (``signoff/mayon_mmu.power.toml``), so the grid was fed at
its pin shapes. Commit 60960d4 includes them, since the ECO changes no strap.
That run was stopped after ir; every other check that it had finished passed.
A run of ``--only power,ir --out build/signoff/b_ir`` on the corrected
configuration then passed both: 2.43% on VDD and 2.52% on VSS at 216 and 215
points, 195.6 mW.

The fourth whole run, the same command at commit e2bc128, started at 20:19
and ended after 9,539 s (its log, with the time of each check removed)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed
  PASS  size         2 of 2 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        15 of 15 items passed
  PASS  placement    4 of 4 items passed
  PASS  crossings    2 of 2 items passed
  PASS  coverage     3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  frozen       6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  rtl          7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  power        3 of 3 items passed
  PASS  macros       11 of 11 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       13 of 13 items passed
  PASS  sdc          20 of 20 items passed
  PASS  routing      5 of 5 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL mayon_mmu_b (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but record passed. Record failed because ``runs/signoff.csv``
has no row for stepping B, and this run was not made with ``--record``, so
stepping B is **not signed off**. ``signoff/pending`` lists the miss. The next
step is one whole run with ``--record``, with its row committed. The run's
figures (``build/signoff/mayon_mmu_b/report.json``):

==============================  =============================================================
figure                          value
==============================  =============================================================
setup, func                     +23.1 ps (slack 36 of 36)
hold                            +10.7 ps
worst slew                      301.1 ps at SS (``hold33897/Y``), limit 320 ps
static IR drop                  2.43% on VDD, 2.52% on VSS
power                           195.6 mW
lvs                             0 shorts, 0 of 112,467 nets open
drc                             3 of 3, 159 of 793 windows; 95,129 markers in 13 rules not judged
mutants                         29 of 30 caught (all), 18 of 20 (control); survivors 11, 104, 108
timed endpoints                 80,640
synthesized cells               78,018
==============================  =============================================================

Power and IR drop of the macros, and paths through them, rest on typical-only
views and are estimates.

Fifth and sixth whole runs of stepping B
----------------------------------------

The fifth whole run, ``signoff run signoff/mayon_mmu_b.toml -j 4 --record``
at commit 2153c9d, ended after 9,374 s. It passed the same 29 checks as the
fourth, wrote stepping B's 23 figures to ``runs/signoff.csv``, and failed
record for one reason::

  FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row mayon_mmu_b:record: remove the row
  SIGNOFF FAIL mayon_mmu_b (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Commit 37356e1 commits those rows and empties ``signoff/pending``. The sixth
whole run, the same command at commit 3eddf71, started at 02:54 and ended
after 8,387 s. It rewrote the 23 figures with the same values, so
``runs/signoff.csv`` did not change. Excerpt of its log, with the time of
each check, the notes and the not-applicable lines of rebuilt, antenna, levels
and faults removed::

  PASS  lock         1 of 1 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  placement    4 of 4 items passed
  PASS  crossings    2 of 2 items passed
  PASS  grid         7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  frozen       6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  bench        15 of 15 items passed
  PASS  lvs          7 of 7 items passed
  PASS  rtl          7 of 7 items passed
  PASS  macros       11 of 11 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       13 of 13 items passed
  PASS  sdc          20 of 20 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  routing      5 of 5 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        2 of 2 items passed
  N/A   record       23 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mayon_mmu_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Stepping B is **signed off**. The figures of the sixth run
(``build/signoff/mayon_mmu_b/report.json`` and its figures line) are the same
as those of the fourth:

==============================  =============================================================
figure                          value
==============================  =============================================================
setup                           +23.1 ps (slack 36 of 36)
hold                            +10.7 ps
worst slew                      301.1 ps at SS (``hold33897/Y``), limit 320 ps
worst load                      12.8 fF, limit 23.0 fF
static IR drop                  2.43% on VDD, 2.52% on VSS, at 216 and 215 source points
power                           195.6 mW
lvs                             0 shorts, 0 of 112,467 nets open
drc                             3 of 3, 159 of 793 windows; 95,129 markers in 13 rules not judged
mutants                         29 of 30 caught (all), 18 of 20 (control); survivors 11, 104, 108
timed endpoints                 80,640
synthesized cells               78,018
==============================  =============================================================

Power and IR drop of the macros, and paths through them, rest on
typical-only views and are estimates. The drc check ran the deck on the
default draw of 159 windows and did not judge the 95,129 markers of the 13
rules that stock blocks break too.
