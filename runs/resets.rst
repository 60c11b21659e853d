=========================================
Core reset fan-out and the control reset
=========================================

The first full synthesis (commit b4c88d7) had its worst path on the core
reset: one net from ``u_clock_reset.u_core_sync.sync_second`` through
buffers of 70, 294 and 276 loads into the synchronous reset of about 14,000
flops across the block, -207 ps at ideal clocks. Every flop has a
synchronous reset, and the minimum reset length is 8 cycles, so a cycle of
latency costs nothing. Commit c42f22b registers the reset once beside each
bank, each walker, the walk-table region, the walk-cache and L2 region, and
the core control and counters. The core control takes the late copy too, so
that row 0 of the init sweep still reaches every bank after the bank's own
reset has ended; the four-state reset check caught that miss (every lookup
port unknown from cycle 190) before the fix.

The same run showed that ``axi_aresetn``, budgeted at 950 ps against
``clk_axi`` by the specification, met a synchroniser on ``clk``: the next
``clk`` edge leaves 2 ps, and the path failed by about 45 ps with no logic.
A multicycle exception would have needed a proof. The synchroniser now runs
on ``clk_axi`` and the port is timed plainly.

=========================  ==========  ==========
worst path, ideal clocks   b4c88d7     c42f22b
=========================  ==========  ==========
core reset                 -207 ps     not in the worst 20
walk table (allocation)    -77 ps      -77.7 ps
=========================  ==========  ==========

The allocation loop then led. Commit 7221f8d keeps the two miss-queue head
entries in registers; the traces of all 12 bench runs are identical to
c42f22b, and over synthesis seeds 1 to 4 the loop's worst slack went from
-97.5 ps to -48.2 ps on average. At seed 0 the design's worst path moved to
bank 2 (-157 ps), which the placed runs judge.
