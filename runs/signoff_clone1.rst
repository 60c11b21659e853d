=====================================
First whole sign-off run (clone-1)
=====================================

``signoff run signoff/mayon_mmu.toml -j 4`` on the clean clone at commit
046b9ba, the whole run in both modes, took 85 minutes. Its verdict and the
lines of each failed check, from the report:

::

  FAIL  structure    4 of 6 items passed
          fail constant_output: axi_bresp[0], axi_bresp[1], axi_rresp[0], axi_rresp[1]
          fail unread_input: 72 unread inputs: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1], axi_wstrb[0] and 67 more
  FAIL  lvs          6 of 7 items passed
          fail shorts: 50 shorts: VDD to _021712_ ...
  FAIL  electrical   10 of 13 items passed
          fail slew/func/SS: 16 pins over; worst u_lookup.u_bank_0.fill_state_q[0]$_DFF_P_/SE 0.3309 ns (at most 0.32)
          fail port_buffers: 327 ports meet logic with no buffer or pad between
  FAIL  drc          3 of 5 items passed
          fail rule/M5.S.2: 2 ... at (170.03, 41.13)
          fail rule/V5.S.1-2-3: 12 ... at (170.05, 38.80)
  FAIL  routing      3 of 18 items passed   (all at x = 170 um and 492 um, the prefetch-buffer macros of banks 1 and 3)
  FAIL  mutants      24 of 30 caught (at least 85%)
  ERROR record       runs/signoff.csv has no row for mayon_mmu
  SIGNOFF FAIL mayon_mmu (not signed off): 21 passed; failed: mutants, structure, routing, drc, lvs, electrical, record

Passed: size (77,936 of 164,000 cells), placement, design, crossings,
bench, equiv, grid, coverage, macros, rtl (11 of 58,169 points rest on
20,000 random cycles), power, parasitics, slack (36 of 36), corners, ir (fed
over every M7 pin), gatesim (24 of 24), exceptions, constrained, clocks,
sdc, goals.

What followed, each checked on clone-2 or the bench:

=====================  ===============================================  ==================
check                  fix                                              after
=====================  ===============================================  ==================
structure              [[allow]] with reasons for the always-OKAY        pass
                       responses, ignored address, strobe and PTE bits
routing, drc, lvs      macros snapped to the 48 nm track phase           pass
electrical             buffer_ports and a rebuilt scan_en tree           pass
mutants                sharper bench (see the commit log)                28/30, 18/20
record                 not yet: needs a whole run on the final layout    pending
=====================  ===============================================  ==================
