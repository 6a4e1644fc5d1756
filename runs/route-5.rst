route-5: the top's channels under 10 um
=======================================

The specification allows plain channels of at most 10 um between the slices, and the die-area
goal of the top is now at most 200,396 um2. The floorplan of ``route-4`` had channels of 10.26 um
(38 cell rows), which placed at 10.224 to 10.296 um once each slice was snapped down to the M4
grid, for a die of 392.256 x 511.920 um (200,804 um2). The floorplan check now measures every
channel between the placed slice rows and along the south edge, and on route-4's placed top it
fails::

    FAIL channels: south 10.224, rows 0-1 10.296, rows 1-2 10.248, rows 2-3 10.248 um, at most 10.0 um

The channels are now 9.72 um (36 cell rows), which gives a die of 392.256 x 509.760 um
(199,956 um2). The placed channels are 9.696 um along the south edge and 9.72 um between the rows::

    ok   channels: south 9.696, rows 0-1 9.720, rows 1-2 9.720, rows 2-3 9.720 um, at most 10.0 um

The host pins' edge was computed from the nominal channel, which ended 0.012 um inside the slice
row above it on route-4 and would end 0.024 um inside it now. It is read from the placed slices
instead (254.856 to 264.576 um). The bump feed points
of the sign-off configuration were written again by the power grid stage from the new grid. They
keep their x positions and move 1.08 um south with the die's centre (640 VDD and 620 VSS points).

Host bus and clock trunk
------------------------

The pin placer was asked to put all 164 host pins on one layer of the host edge, which it refused
with the count of free slots at two-track spacing:

.. list-table::
   :header-rows: 1

   * - Host edge
     - route-4, 10.26 um
     - route-5, 9.72 um
   * - M4 tracks, slots
     - 213, 105
     - 202, 100
   * - M6 tracks, slots
     - 160, 65
     - 152, 67
   * - pins placed on M4 and M6
     - 102, 62
     - 100, 64
   * - share of the M4 and M6 tracks
     - 44%
     - 46%

The 98 request pins keep their order on M4 and the 66 response pins take the other two M4 slots and
64 on M6, so three slots are spare. M6 gained slots because one pair of supply straps now crosses
the channel instead of two.

The clock trunk runs east on M6 at y = 5.008 um (5.200 um before), between the supply strap pairs
that end at 1.041 um and start at 5.769 um. That gap holds 73 M6 tracks, and the trunk takes three
of them with its doubled width and spacing. The south channel has 31 cell rows below the halo of
the south slices (33 before), and the trunk's buffers sit at 4.86 um. The trunk still has seven
buffers and four taps, and the balance ends with the rows at 542.7, 516.1, 534.8 and 513.9 ps and
the registers at 533.5 ps (placement estimate at SS).

Congestion
----------

The global route found 529 gcell edges over their adjusted capacity, by 551 tracks in all, against
55 edges and 56 tracks on route-4. No edge was over its full capacity. Almost all of them lie in the
middle channel between x = 120 and 180 um, where the host ingress buffers, the hash registers and
the slew repair's buffers of the host bus sit next to the spine. The channel has 27 cell rows
instead of 29 and about 5% fewer horizontal tracks for the same logic. The cost did not show in
the results. The detailed route reached 0 violations at its fifth pass as before (from 2,578
instead of 2,496), the wire length is 554,530 um against 554,893 um, and the worst setup path of
the core clock in that channel (``u_ingress.captured_data[102]``) gained 17 ps. The layout was
therefore kept, and the congestion is listed as a weakness below.

Results
-------

.. list-table::
   :header-rows: 1

   * - Top
     - route-4 (``60d44c9``)
     - route-5 (``58dc890``)
   * - die (um), area (um2)
     - 392.256 x 511.920, 200,804
     - 392.256 x 509.760, 199,956
   * - die-area goal, at most 200,396 um2
     - fail
     - pass
   * - flow setup and hold WNS (ps)
     - +65.5, +14.4
     - +82.5, +14.4
   * - sign-off setup slack at SS, hold slack at FF (ps)
     - +48.9, +13.8
     - +72.5, +14.2
   * - static drop at full-load power, VDD and VSS
     - 1.26%, 0.83%
     - 1.19%, 0.77%
   * - power at full load, with each slice's own figure (mW)
     - 222.2
     - 222.1
   * - global route, overflow and edges over adjusted capacity
     - 0, 55
     - 0, 529
   * - router violations
     - 0
     - 0
   * - flat setup WNS at SS, hold WNS at FF (ps)
     - +29.0, +14.4
     - +29.0, +14.5
   * - flat core clock insertion and skew at SS (ps)
     - 578.7, 47.6
     - 579.4, 48.0

The route-5 figures come from a build folder of their own, outside the working build: the flow's
own reports (``make tpe_top-final``), ``make floorplan-check``, ``make flat-timing
flat-clock-tree`` and two partial runs of the sign-off command with ``-D build=`` set to that
folder. The first ran
``placement,macros,grid,routing,ir,slack,clocks,electrical,goals`` and the second
``levels,power,ir``. The drop of the first run was taken without the slices' own power (0.28%) and
is not used. The route-4 drop and sign-off slacks come from ``signoff-top-3`` and
``signoff-top-4``. The slice was rebuilt in the same folder from the same inputs and came out
identical. Its GDS differs only in the dates of its structures, so the working build's copy was
used, which is the one that the slice's own sign-off run names.

Not checked
-----------

- DRC and LVS were not run on route-5, nor the lock, bench, coverage, mutant, equivalence and
  record checks. The goals check passed the die area and failed the two bench goals, because the
  bench was not part of the run.
- The global route congestion in the middle channel grew tenfold. It did not cost routing or
  timing here, but it leaves less room for a later change of the host logic.
- The working build still holds route-4, on which ``make floorplan-check`` now fails, until the
  top is rebuilt there.
