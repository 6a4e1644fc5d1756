place-2: both levels placed on the sized floorplan
==================================================

The first placement of the slice had its core sized from a fixed cell area,
taken from a synthesis at a scoreboard depth of 8. At depth 10 the netlist
grew to 30,360 cells, and the floorplan check failed on the start
utilization::

    FAIL utilization: 57.8% at the start (33539 cells and taps, 9 macros over
    18364 um2 of core), 58.9% as placed; target 54.0% within 2.0 points

The floorplan now sums the synthesized cells itself, counting every flop as
the scan twin that replaces it, so the core is sized for 54% once scan is
in. The slice grew from 174.528 x 116.640 um to 176.256 x 117.720 um
(102 sites of 1.728 um wide, 1.497:1), and the top's die followed to
392.256 x 511.920 um. The two-cycle path from ``slice_id``, which had no
proof, was removed from the slice's constraints at the same time.

.. list-table::
   :header-rows: 1

   * - Slice
     - before
     - after
   * - start utilization (floorplan check)
     - 57.8%
     - 52.7%
   * - placed utilization
     - 58.9%
     - 54.0%
   * - WNS at SS, ideal clocks (ps)
     - +94.1
     - +69.8

The slice's worst paths now run from the allocators' release queue into the
``free_release`` pulse registers and from the lookup's edge-5 extent
register into the scoreboard's entry count. The top's worst path is the
free-count adder in ``u_free_counts`` at +130.6 ps. Both levels pass the
floorplan, cell and scan checks; the slice has 99.81% of its flops behind a
gate and no SLVT cell. Clock trees, routing and parasitics were not run, so
these slacks carry no clock skew and no wire parasitics beyond the
placement's estimate.
