route-1: the top's clock trunk and routing
=========================================

The top was built on the views of the routed slice (``9_views``; the slice's own run is in
``signoff-slice-1.rst``). Three faults of the slice were found on the way there. The bottom row
of SRAMs stood half an M4 pitch off the track grid (y = 1.080 um), so the router found no access
to 556 of their pins (DRT-0073); the row now starts at 1.104 um. The SRAM clock pins, each
behind an ICGx1 of its wrapper, were clocked 140 ps after the registers (a 440 ps slew on 28.5
fF), which cost 2,293 hold buffers; the pins now leave the net while the tree is built and
return to an ICGx5 set beside the macro and hung one level above the leaves. The first sign-off
run failed on ``scan_en``, which had no port buffer (case analysis keeps ``buffer_ports`` off
it) and missed hold by 48 ps in shift mode; the ECO stage now buffers it and repairs hold in
shift mode too.

The top's core clock runs from the SW pin through seven BUFx12f on a double width and spacing
rule, east in the south channel and north up the spine, with a tap at each row. The registers
of the top keep the tree builder's own tree (421 to 444 ps), and the rows and that tree are
delayed to one arrival by BUFx2 chains. Pins on neighbouring tracks left 118 router violations
at the die's edges; the pins now stand two tracks apart, the host groups on M4 and M6 and the
fill port's halves on M5 and M7 within the spine. 52 violations remain at the edges, where pins
meet the rails and straps that run to the die's edge.

::

    slice sign-off, run 2:   SIGNOFF FAIL tpe_slice (not signed off): 26 passed; failed: mutants
    slice setup_slack_ns=0.038939 hold_slack_ns=0.016832 clock_skew_ns=0.017069 ir_drop_pct=0.433
    top clock balance: registers 543.8 ps, block rows 539.1 512.6 531.5 510.6
    top detailed route: 52 violations are left after 7 rounds; this layout does not close.

.. list-table::
   :header-rows: 1

   * - Slice
     - run 1
     - run 2
   * - setup slack (sign-off, SS)
     - +47 ps
     - +39 ps
   * - hold slack (sign-off, worst)
     - -48 ps (shift, ``scan_en``)
     - +16.8 ps
   * - failed checks
     - structure, electrical, slack, mutants, record
     - mutants
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - IR drop
     - pass
     - 0.43% (limit 0.5%)

Open: the top's 52 router violations at the die's edges, and no whole sign-off run of the top.
The top's ``clock_latency.rpt`` counts the slices' own trees and the 5% derates, and reads
473 to 634 ps (``tests/check_clock_tree.py`` fails insertion and skew). In both reports the
worst path skew is the gating check of a clock gate near the root (the slice's entry gate,
238 ps), which the check counts as register skew. The slice's mutant score (76.7%) is the
bench's.

A partial sign-off of the top (``--only slack,electrical,clocks``) passed all 54 slack items in
every mode and corner, timed by the slice's views as given, and failed slew on 40 pins at SS
(worst ``_22767_/A1``, 0.54 ns against 0.32 ns). The clocks check had not ended when this was
written.
