handoff-2: the hand-off of the frozen design, read back
========================================================

The hand-off was built again and read back on the frozen design, the build of commit ``5605c85``
(the top of 392.256 x 509.760 um with the new TAP and reset muxes, and the slice of
``signoff-slice-3``), with ``make THREADS=2 handoff handoff-check``. Both levels passed in 6 min
23 s on 2 threads. No layout stage ran. The delivered GDS files are those that the whole sign-off
judged (``tpe_top.gds`` SHA-256 ``c28c05b9…``, ``tpe_slice.gds`` ``97477285…``).

.. list-table:: Worst slack over SS and FF (ps)
   :header-rows: 1

   * - Level, mode
     - Final report, setup and hold
     - Read back
     - OpenROAD, not held to the bar
   * - slice, ``func`` and ``bist``
     - +21.7, +16.9
     - +21.72, +16.90
     - +32.38, +16.87
   * - slice, ``shift``
     -
     - +3756.16, +16.90
     -
   * - top, ``func`` and ``bist``
     - +49.9, +17.1
     - +49.89, +17.13
     - +50.63, +17.13
   * - top, ``shift``
     -
     - +1782.84, +17.13
     - +1800.51, +17.13

The read-back equals the final report to 0.01 ps at both levels, within the bar of 1 ps. The
second timer differs by 10.65 ps on the slice's worst setup path and by 17.7 ps on the top's shift
setup (``tdo``), for the reasons given in ``handoff-1``. What the read-back leaves out is as in
``handoff-1``: the LEF pin shapes are not compared with the GDS, the timing models are not timed
against their netlists, and the typical corner is not timed.

The manifest of each level lists ten files and their SHA-256 (slice 115.2 MB, top 258.5 MB).
