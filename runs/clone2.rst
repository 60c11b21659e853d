=========================================
clone-2: the committed flow after closure
=========================================

A clean clone at commit c5406b8 ran synthesis to GDS in 7 min 51 s on 4
threads. The layout carries the 5:1 outline, the macro snap, chains ordered
by clock gate, port buffers and shift-mode repair. Final checks
(``final.checks.rpt``)::

  router_violations 0
  unrouted_nets 0
  unmatched_constraints 0
  unconstrained_or_unclocked 0
  slack:setup/func/SS 48.32
  slack:hold/func/FF 7.01
  slack:setup/shift/SS 6274.71
  slack:hold/shift/FF 12.65

Sign-off checks run on it, each in a run of its own folder:

=================================  ======  ===========================================
checks                             result  lines
=================================  ======  ===========================================
structure, placement, clocks       pass    7 of 7, 4 of 4, 13 of 13
electrical, slack                  pass    13 of 13, 36 of 36
drc, lvs, power                    pass    power_mw = 196.25 (macros by estimate)
ir                                 fail    drop/VDD 31% at u_lookup.u_bank_1.u_pb_data.u_macro;
                                           drop/VSS 32.8% at u_lookup.u_bank_0.u_pb_tag.u_macro
early (sdc, constrained,           pass    4 of 4
exceptions, taps)
=================================  ======  ===========================================

Own checks: floorplan PASS (61.9%, aspect 5.00, 0 cells in halos, 16 chains
of 1,083 to 1,084 of 17,338 scan flops); SLVT 9.6%; insertion FAIL, ``clk``
459 ps at most, mean 420, skew 112 ps, ``clk_axi`` 426 ps (estimated
parasitics). Equivalence of the routed netlist with the RTL: equivalent
(scan_en held at 0).

The IR result was fed at the chip's M8 crossings of the M7 straps; clone-1,
fed over every M7 pin, passed. The drop concentrates at the 8.36 um
register-file macros, which the grid reaches too thinly. Not run on this
layout: the whole sign-off run (and so the record), routing as
sign-off checks, gate simulation.
