=============================
Predictor recovery (bench)
=============================

Review finding 7 asked for a bench run with an upward and then a downward
sweep, checking that prefetch hits recover. ``test=predictor,seed=9`` compares
the prefetch-hit counter with the bench's own predictor model exactly on
every sweep, and then measures the downward sweep.

With the plan's forced harvest of one leaf in 16 the run failed, although the
RTL matched the model in every sweep::

  ERROR cycle 23758: downward sweep: prefetch hits did not recover (0 in the last 8 lines)

Without harvests a line takes exactly 8 walks, so a period of 16 kept the
forced leaf on the same page of each line, whose neighbours were already in
the TLB. A period of 15 moves the phase by one page a line (commit ef08da7):

==========================  ========  ========
downward sweep              16        15
==========================  ========  ========
first 8 lines               0         9
last 8 lines                0         34
==========================  ========  ========

34 of a possible 56 is where the specified predictor settles: halving every
counter when one saturates keeps three of the seven negative distances below
4. A period of 7 gave 36, so the period is not what limits it. The bench's
first threshold of 5 hits a line was its own guess; it now asks for at least
4 a line and three times the first 8 lines, which a period of 16 still fails.
