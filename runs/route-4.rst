route-4: the top's grid for the static drop
===========================================

The first drop analysis of the top with activity (partial run ``top-ir`` on ``route-3``) gave
2.18% on VDD at full-load power, against the specification's 1.9% for the top::

    fail drop/VDD: 2.182 % (at most 1.9), 15.3 mV at u_slice7 (304.128, 452.853)

Almost all of the 222 mW flows into the eight slices, so the worst points were the slices'
centres (12.4 to 15.3 mV), while the top's own cells saw at most 8.2 mV. The analysis was
repeated with the sheet resistance of one group of layers halved at a time, on the same layout
and currents:

.. list-table::
   :header-rows: 1

   * - Layers halved
     - Worst VDD drop (mV)
   * - none
     - 15.3
   * - M6 and V6 (the slices' M6 pins)
     - 10.5
   * - M7 and V7
     - 14.6
   * - V6 alone
     - 15.2
   * - M8, M9 and V8
     - 12.0

The drop lay mostly along the slices' M6 pins, between the crossings of the top's M7 straps
every 10.8 um, and then in the M8 and M9 meshes. The M7 straps now run every 5.4 um at 0.288 um
wide instead of every 10.8 um at 0.544 um, so their share of the M7 tracks stays about the same
while each M6 pin is fed twice as often. The M8 and M9 straps, which carry no signal, now run
every 5 um at 1.5 um instead of every 10 um at 1.6 um, at the 1.0 um spacing of wide metal, so
a bump's pad covers four straps of its net. The bump feed points in the top's sign-off
configuration were written again from the new grid.

On the new grid the routed registers of the top landed 24 ps after the slices' mean, and the
flat insertion rose to 589.3 ps. The register clock offset of ``flat-1`` went from 50 to 30 ps,
one delay buffer fewer at the root of the registers' tree.

.. list-table::
   :header-rows: 1

   * - Top
     - route-3 (``659d157``)
     - route-4 (``60d44c9``)
   * - static drop at full-load power, VDD and VSS
     - 2.18%, not run
     - 1.26%, 0.83%
   * - flow setup and hold WNS (ps)
     - +30.6, +15.3
     - +65.5, +14.4
   * - router violations
     - 0
     - 0
   * - flat setup WNS at SS, hold WNS at FF (ps)
     - +29.0, +15.3
     - +29.0, +14.4
   * - flat core clock insertion and skew at SS (ps)
     - 579.1, 54.4
     - 578.7, 47.6

The drop figures of route-4 come from the whole sign-off run ``signoff-top-3``. The variants
above were run by hand in OpenROAD's grid analysis with the layer resistances changed, to find
the cause. They are not one of the project's checks and are not repeated by make.
