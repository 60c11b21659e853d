==========================
Allocation-loop record
==========================

The allocation loop must stay one cycle, and any restructuring of it must
keep the bench's port traces identical, cycle for cycle, to those of the
frozen RTL (commit 7221f8d, the last commit that changed ``rtl/``). ``make trace-compare`` builds the bench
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
``make trace-compare`` with the bench of commit 2c85989, whose directed
checks are longer, found 12 of 12 runs, 223,046 cycles, identical to 7221f8d
(clone-11).
