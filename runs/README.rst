====
Runs
====

One row for each run that decided something. Timing is at SS with 5% OCV and
29 ps setup uncertainty, hold at FF; synthesis rows are at ideal clocks and
wires. SRAM paths rest on the macros' typical-only views with a 10% derate,
so every slack that ends at a macro is an estimate. Overflow is the global
router's, over its derated capacity. Records of the runs are in the files
named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router DRC
     - area
     - record
   * - synth-w12
     - b4c88d7, 12 walkers
     - synthesis
     - -106.0
     - -60,655
     -
     -
     -
     - 62,678 cells
     - `walkers.rst`_
   * - synth-w16
     - c42f22b, 16 walkers, local resets
     - synthesis
     - -77.7
     - -9,726
     -
     -
     -
     - 78,475 cells
     - `walkers.rst`_, `resets.rst`_
   * - run3
     - b4c88d7, 12 walkers
     - global route
     - -45.5
     - -384.6
     -
     - 494
     -
     - 610.4 x 113.9 um, 62.1%
     - `first_layouts.rst`_
   * - run4
     - c42f22b, 16 walkers
     - global route
     - -51.4
     - -215.9
     -
     - 5,599
     -
     - 647.6 x 113.9 um, 62.1%
     - `first_layouts.rst`_
   * - route-pass1
     - b4c88d7 (08:35 placement)
     - detailed route
     - -97.6
     - -97.6
     - -38.3
     - 3,003
     - 1,182
     - 65%
     - `first_layouts.rst`_
   * - clone-1
     - 046b9ba, 16 walkers
     - GDS
     - +35.6
     - 0
     - +6.2
     - 9,002
     - 695
     - 47,051 um2, 65%
     - `first_layouts.rst`_, `signoff_clone1.rst`_
   * - clone-2
     - c5406b8, 16 walkers
     - GDS
     - +48.3
     - 0
     - +7.0
     - 
     - 0
     - 46,414 um2, 64%
     - `clone2.rst`_

   * - clone-3
     - a7af2cc, 16 walkers
     - GDS
     - +30.6
     - 0
     - +7.9
     - 
     - 0
     - 46,476 um2, 64%
     - `clone6.rst`_
   * - clone-4
     - 61d48c3, 16 walkers
     - GDS, whole sign-off run
     - +22.8
     - 0
     - +9.5
     - 6,192 tracks, no edge short
     - 0
     - 46,430 um2, 64%
     - `clone6.rst`_
   * - clone-5
     - 4a2790b, 16 walkers
     - GDS
     - +41.3
     - 0
     - +9.4
     - 
     - 32
     - 
     - `clone6.rst`_
   * - clone-6
     - 5e6a219, 16 walkers
     - GDS, whole sign-off run
     - +32.8
     - 0
     - +7.3
     - 6,899 tracks, no edge short
     - 0
     - 46,601 um2, 65%
     - `clone6.rst`_
   * - clone-9
     - f8e15e6, 16 walkers
     - GDS, whole sign-off run
     - +11.5
     - 0
     - +15.4
     - 7,220 tracks, no edge short
     - 0
     - 46,439 um2, 64%
     - `clone9.rst`_
   * - clone-10
     - cdf5bf8, 16 walkers
     - GDS, whole sign-off run: SIGNOFF PASS (at df4e0d1)
     - +11.5
     - 0
     - +15.4
     - 7,220 tracks, no edge short
     - 0
     - 46,439 um2, 64%
     - `clone9.rst`_, `clone10.rst`_
   * - clone-10 B
     - eco/ patch on rtl-freeze, 16 walkers
     - ECO on the routed base, whole sign-off run: SIGNOFF PASS (at 3eddf71)
     - +10.4
     - 0
     - +15.0
     - incremental, not reported
     - 0
     - 114 cells added
     - `clone10.rst`_, doc/eco.rst
   * - clone-11
     - cdf5bf8 layout at 157f336, 16 walkers
     - ``make signoff`` from a fresh clone: both steppings SIGNOFF PASS, again at 7de13e5
     - +11.5
     - 0
     - +15.4
     - 7,118 tracks, no edge short
     - 0
     - 46,439 um2, 64%
     - `clone11.rst`_
   * - clone-12
     - clone-11's layout (same SHA-256) at c9f846a, 16 walkers
     - ``RELEASE=1 make signoff``: both steppings SIGNOFF PASS at the release bars (B in a second run)
     - +11.5
     - 0
     - +15.4
     - 7,118 tracks, no edge short
     - 0
     - 46,439 um2, 64%
     - `clone12.rst`_
   * - clone-12, second pass
     - the same layout at 0687d4d, 16 walkers
     - ``RELEASE=1 make signoff`` with the fourth draw's checks: both steppings SIGNOFF PASS
     - +11.5
     - 0
     - +15.4
     - 7,118 tracks, no edge short
     - 0
     - 46,439 um2, 64%
     - `clone12b.rst`_
   * - clone-13, first layout
     - e68552d (STATUS.idle mend), 16 walkers
     - detailed route and the ECO; sign-off timing missed hold at FF by 1.4 ps (base) and 1.8 ps (B) at ``scan_in[2]``'s chain head
     - +28.7
     - 0
     - +8.8
     - 5,085 tracks, no edge short
     - 0
     - not kept
     - `clone13.rst`_
   * - clone-13
     - f88a457 (chain-head buffers in the fix stage), 16 walkers
     - ``RELEASE=1 make signoff``: all but record (wire length 2.1% under the record); then ``--record`` whole runs side by side: SIGNOFF PASS in both (28 and 29 passed); stepping B's insertion delay 1 ps over
     - +28.7
     - 0
     - +8.8
     - 5,085 tracks, no edge short
     - 0
     - 46,378 um2, 64%
     - `clone13.rst`_

.. _clone13.rst: clone13.rst
.. _clone12b.rst: clone12b.rst
.. _clone12.rst: clone12.rst
.. _clone11.rst: clone11.rst
.. _clone10.rst: clone10.rst
.. _clone9.rst: clone9.rst
.. _clone6.rst: clone6.rst
.. _walkers.rst: walkers.rst
.. _resets.rst: resets.rst
.. _first_layouts.rst: first_layouts.rst
.. _clone2.rst: clone2.rst
.. _signoff_clone1.rst: signoff_clone1.rst
