handoff-4: the hand-off of Release 1.2, read back
=================================================

``make -k handoff-check THREADS=3`` delivered and read back all five levels in the build of the
clean checkout of ``make-signoff-3``, with the hand-off rules of commit ``6dd1f18`` (the tree at
``3179e9b``), while the grade top's release run went on beside it. No layout stage ran. It ended
with exit 0 in 19 min 58 s; its largest process held 2.0 GB.

The 1 GHz grade's levels are delivered under ``build/handoff/tpe_slice_1ghz/`` and
``build/handoff/tpe_top_1ghz/`` with the design names ``tpe_slice`` and ``tpe_top``, made from
the grade's constraints and views; the grade top's timing models and constraints are made with
the grade slice's delivered views. Each folder holds the ten files of the integration notes'
list with a manifest of SHA-256 sums.

.. list-table:: Worst slack over SS and FF read back from the delivered files (ps)
   :header-rows: 1

   * - Folder
     - GDS (SHA-256)
     - ``func`` and ``bist``, setup and hold
     - Final report
     - OpenROAD, not held to the bar
   * - ``tpe_slice``
     - ``97477285…``
     - +21.72, +16.90
     - +21.7, +16.9
     - +32.38, +16.87
   * - ``tpe_top``
     - ``c28c05b9…``
     - +49.89, +17.13
     - +49.9, +17.1
     - +50.63, +17.13
   * - ``tpe_top_eco1``
     - ``735bd274…``
     - +40.69, +11.07
     - +40.7, +11.1
     - +48.78, +11.04
   * - ``tpe_slice_1ghz``
     - ``b491b1aa…``
     - +39.45, +17.18
     - +39.5, +17.2
     - +39.37, +17.18
   * - ``tpe_top_1ghz``
     - ``b37fcfc5…``
     - +8.89, +14.78
     - +8.9, +14.8
     - +8.91, +14.78

Every level read back to within 0.01 ps of its final report in every mode (``shift``: slice
+3756.16 and grade slice +3443.33 ps of setup, the tops +1782.84, +1782.84 and +1780.77 ps), inside
the bar of 1 ps. The released top's and the ECO top's GDS have the bytes of Release 1.0 and 1.1
(``handoff-3``). The layout timer's figures are the flow's, not the sign-off command's (grade slice
+46.2 and +17.0 ps, grade top +8.8 and +14.6 ps in ``make-signoff-3``). What the read-back leaves
out is as in ``handoff-1``.
