handoff-3: the hand-off of Release 1.1, read back
=================================================

``make handoff handoff-check`` delivered and read back the slice, the released top and the ECO
top in the working build, whose layouts are those that ``make-signoff-2`` built and judged (the ECO
top's GDS SHA-256 ``735bd274…``, the top's ``c28c05b9…``). The ECO top is delivered under
``build/handoff/tpe_top_eco1/`` with the design name ``tpe_top`` and the released slice's views:
GDS, LEF, Liberty at three corners, netlist, SPEF and an SDC for each mode, with a manifest of SHA-256
sums (247 MB). The three levels passed in 625 s on one thread. No layout stage ran.

The ECO stage's log holds the released figures before the patch and the ECO top's after it, so the
read-back compares with the figures that follow the fill (``final_figures.log``).

.. list-table:: The ECO top's worst slack over SS and FF (ps)
   :header-rows: 1

   * - Mode
     - ECO stage's final report, setup and hold
     - Read back
     - OpenROAD, not held to the bar
   * - ``func`` and ``bist``
     - +40.7, +11.1
     - +40.69, +11.08
     - +48.78, +11.04
   * - ``shift``
     -
     - +1782.84, +11.08
     -

The read-back equals the final report within 0.01 ps, inside the bar of 1 ps. The slice and the
released top read back as in ``handoff-2``. The second timer gives the ECO top's worst setup 8.1 ps
higher, for the reasons given in ``handoff-1``, and the layout timer's figures are the flow's, not
the sign-off command's (+53.0 and +11.9 ps in ``make-signoff-2``). What the read-back leaves out is
as in ``handoff-1``.
