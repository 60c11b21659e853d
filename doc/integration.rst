=================
Integration notes
=================

We hand over both routed databases, the base and stepping B, with their GDS,
timing and IR reports and the restructuring record. ``make handoff`` builds
the views of each stepping from its own routed database, the base's in
``build/handoff/mayon_mmu`` and stepping B's in ``build/handoff/mayon_mmu_b``.
Both keep the cell name ``mayon_mmu`` and the same outline and pins, so either
drops into the same place in the chip.

Views
=====

==================  =========================================================
view                file in each stepping's folder
==================  =========================================================
GDS                 ``mayon_mmu.gds`` (the two macros kept as abstracts)
LEF                 ``mayon_mmu.lef``
Liberty             ``mayon_mmu_ss.lib``, ``_tt.lib``, ``_ff.lib``, one session a corner
netlist             ``mayon_mmu.v``
SPEF                ``mayon_mmu_ss.spef``, ``_tt.spef``, ``_ff.spef`` (one RC set)
SDC                 ``mayon_mmu.sdc``; ``mayon_mmu_views.sdc`` without driving cells
==================  =========================================================

Stepping B's netlist differs from the base's on the grant path of the bank
arbiter and in the CTRL read-back on ``axi_rdata[5:4]``, so its Liberty, SPEF
and netlist must not be swapped with the base's.

The Liberty views are written from constraints without ``set_driving_cell``,
so the clock port's driver is not counted into every arc.

Clocks and resets
=================

- ``clk`` enters at mid-height on the west edge. ``clk_axi_phase`` must come
  from the chip's clock controller in step with the AXI4-Lite master, since
  ``clk_axi`` rises on the ``clk`` edge after the phase is sampled high.
- ``rst_n`` and ``axi_aresetn`` are synchronised inside the block (``clk``
  and ``clk_axi``), and must be held low for at least 8 ``clk`` cycles.
- In test, ``test_mode`` opens the divider gate and bypasses both
  synchronisers; ``scan_en`` drives a buffer tree to every scan flop and the
  clock gates' test enables. The 16 chains run from ``scan_in[i]`` to
  ``scan_out[i]``; SDFH flops have only QN, so every chain inverts.

Budgets and margins
===================

- Port budgets count from the mean clock arrival at the registers: 380 ps at
  the lookup ports, 430 ps at the L2 port, 950 ps against ``clk_axi`` at
  AXI4-Lite. In the base, port registers lie within 9 ps (lookup) and 17 ps
  (L2) of the mean arrival on ``clk``, and 10 ps on ``clk_axi`` (clone-13, SS
  extraction).
- Insertion delay in the base is 358 ps on average and 380 ps at most for
  ``clk``, and 359 ps at most for ``clk_axi`` (clone-13, SS extraction
  without OCV derate), within the 380 ps and 450 ps that the neighbours are
  balanced to. The latest ``clk`` register sits at the limit,
  and in stepping B the same register reads 381 ps, 1 ps over it (listed in
  ``signoff/pending``).
- The block's IR analysis assumes chip M8 straps every 40 um per net, VSS at
  y = 10 + 40k um and VDD at 30 + 40k um from the south edge
  (``signoff/mayon_mmu.power.toml``). Another offset changes the feed points.
  The grid over the prefetch-buffer register files is heavier, because
  each draws about 11 mA on a rail; their drop is the block's largest.
- Macro power figures (3.5 mW per 64x256, 2.0 mW per 128x64) and every path
  that ends at a macro rest on typical-only views and are estimates.
