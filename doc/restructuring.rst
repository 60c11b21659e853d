==========================
Allocation-loop record
==========================

The allocation loop must stay one cycle, and any restructuring of it must
keep the bench's port traces identical, cycle for cycle, to those of the
frozen RTL (commit 7221f8d). ``make trace-compare`` builds the bench
with the RTL of a given revision and with the working tree, runs every bench
run of ``design.json`` with ``+trace`` on both, and fails on a run that does
not finish or on any difference other than a STATUS read whose idle bit is 1
in a core reset or sweep where the frozen RTL read 0.

Before the freeze
=================

=========  ==========================================  ====================================
commit     change                                      port traces
=========  ==========================================  ====================================
7221f8d    the two miss-queue head entries come from   12 of 12 runs, 187,234 cycles,
           registers loaded one cycle ahead, in place  identical to c42f22b
           of two 16:1 multiplexers in front of the
           walk-table compares
=========  ==========================================  ====================================

The comparison script was seen to fail on a bad input: with the push bypass
removed from the new head logic, all 12 runs differed.

After the freeze
================

No restructuring of the allocation loop has been made since commit 7221f8d.
The one RTL change since, commit e68552d, mends STATUS.idle in a core reset
and in sweeps. The bench has checked that idle since merge b8f747d, and the
frozen RTL fails it, so ``make trace-compare`` runs both sides with the
bench of e68552d. It found all 12 runs identical to 7221f8d over 268,478
cycles but for 1,338 STATUS reads in a reset or sweep whose idle bit is now
set (clone-13). With the current bench the frozen RTL's runs stop at the
bench's error limit, and 8 of 12 runs differ in length.
