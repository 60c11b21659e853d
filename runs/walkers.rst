=====================
Walker count and size
=====================

The first synthesis of the whole RTL (commit b4c88d7, 12 walkers) gave
62,678 cells, 14,446 of them registers, and 2.5% SLVT. The specification
plans about 82,000 cells, so we counted the other ends of the legal range in
a scratch copy with the parameter changed:

===============  ========  =========
``NUM_WALKERS``  cells     registers
===============  ========  =========
4                38,897    8,950
12               62,678    14,446
16               76,341    17,194
===============  ========  =========

Sixteen walkers come nearest, so the default became 16 (commit c42f22b).
With the local reset registers of that commit the count is 78,475 cells and
17,218 registers. At 4 walkers 38% of the cells go away, against the
specification's "about a third".

The bench assumed 12 walkers in two places (the test that holds every walker
busy and the L2 model's request-id check, whose assertion compared a 4-bit id
with ``4'(16)`` and failed at once). Both now follow the bench's walker
constant; all 12 runs pass at 16.

Not run: synthesis at 13 to 15 walkers.
