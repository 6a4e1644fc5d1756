Runs
====

Each row is one run of the flow at one level. Setup and hold slacks are at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's
uncertainty, from the flow's own timing report. Before the clock tree the
clocks are ideal and hold is not repaired, so the hold column is empty. A
record of each run that decided something is in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Commit
   * - depth-trial
     - slice
     - synthesis
     -
     -
     -
     -
     -
     - 26,996 to 34,328 cells
     - ``c8ed2e6``
   * - place-2
     - slice
     - detailed placement
     - +69.8
     - 0
     -
     -
     -
     - 30,360 cells, core 19,969 um2 at 54.0%
     - ``48f5331``
   * - place-2
     - top
     - detailed placement
     - +130.6
     - 0
     -
     -
     -
     - 19,582 cells, die 392.256 x 511.920 um
     - ``48f5331``
   * - route-1
     - top
     - final (router violations left)
     - +52.0
     - 0
     - +14.3
     - 0
     - 52
     - die 392.256 x 511.920 um, 86%
     - ``b754f97``
   * - signoff-slice-1
     - slice
     - routed, GDS, whole sign-off
     - +38.9
     - 0
     - +16.8 (FF)
     - 0
     - 0
     - die 176.256 x 117.720 um, 55.2%
     - ``f6e9891``
   * - signoff-top-1
     - top
     - routed, GDS, whole sign-off (partial results)
     - pass
     - 0
     - pass
     - 0
     - 52
     - die 392.256 x 511.920 um
     - ``b754f97``
   * - route-2
     - top
     - final, GDS
     - +79.2
     - 0
     - +15.1
     - 0
     - 0
     - die 392.256 x 511.920 um
     - ``88e854c``
   * - route-3
     - top
     - final, GDS
     - +30.6
     - 0
     - +15.3
     - 0
     - 0
     - die 392.256 x 511.920 um
     - ``659d157``
   * - signoff-slice-2
     - slice
     - routed, GDS, whole sign-off
     - +38.1
     - 0
     - +16.8 (FF)
     - 0
     - 0
     - die 176.256 x 117.720 um, 55.2%
     - ``659d157``
   * - signoff-slice-3
     - slice
     - whole sign-off, SIGNOFF PASS
     - +38.1
     - 0
     - +16.8 (FF)
     - 0
     - 0
     - die 176.256 x 117.720 um, 55.2%
     - ``86d7f4c``
   * - route-4
     - top
     - final, GDS
     - +65.5
     - 0
     - +14.4
     - 0
     - 0
     - die 392.256 x 511.920 um
     - ``60d44c9``
   * - signoff-top-3
     - top
     - whole sign-off, all design checks pass, record missing
     - +48.9
     - 0
     - +13.8
     - 0
     - 0
     - die 392.256 x 511.920 um
     - ``c63cc5a``
   * - signoff-top-4
     - top
     - whole sign-off with the record, SIGNOFF PASS
     - +48.9
     - 0
     - +13.8
     - 0
     - 0
     - die 392.256 x 511.920 um
     - ``728d817``
   * - route-5
     - top
     - final, GDS
     - +82.5
     - 0
     - +14.4
     - 0
     - 0
     - die 392.256 x 509.760 um
     - ``58dc890``
   * - power-2
     - both
     - power check on route-4's final netlists
     -
     -
     -
     -
     -
     - idle 4.79%, quarter 35.17% of 64.01 mW, every pin and routed net annotated
     - ``0a71768``
   * - handoff-1
     - both
     - hand-off views built and read back
     - +21.7 slice, +65.5 top
     - 0
     - +16.9, +14.4
     -
     -
     - route-4 layouts
     - ``ac5ccb2``
   * - bist-netlist-1
     - top with eight slices
     - final netlists, BIST through the TAP
     -
     -
     -
     -
     -
     - 72 of 72 SRAMs pass, the planted fault flagged at slice 5 memory 6 alone
     - ``232f5bb``
   * - drc-seeds-1
     - slice and top
     - DRC of four further draws of windows
     -
     -
     -
     -
     - 0
     - slice 107 of 216 windows in five draws, top at least 613 of 2,040 in two
     - ``541730c``
   * - handoff-2
     - both
     - hand-off of the frozen design built and read back
     - +21.7 slice, +49.9 top
     - 0
     - +16.9, +17.1
     -
     -
     - die 392.256 x 509.760 um
     - ``5605c85``
   * - mutants-1
     - slice and top
     - bench, coverage and mutant checks
     -
     -
     -
     -
     -
     - slice 27 of 30 and 19 of 20, top 27 of 30 and 20 of 20 mutants caught
     - ``5605c85``
   * - make-signoff-1
     - both
     - clean checkout to GDS, whole sign-off and own checks, SIGNOFF PASS at both levels
     - +38.1 slice, +53.6 top
     - 0
     - +16.8, +17.0
     - 0
     - 0
     - die 392.256 x 509.760 um
     - ``5605c85``
   * - release-1
     - both
     - release runs of the sign-off command, SIGNOFF PASS at both levels
     - +38.1 slice, +53.6 top
     - 0
     - +16.8, +17.0
     - 0
     - 0
     - die 392.256 x 509.760 um
     - ``3689ac2``
   * - eco1-1
     - ECO top
     - ECO-1 on the released routed top, five trials; the last passes every logic, timing and layout check run
     - +53.0
     - 0
     - +11.9
     - 0
     - 0
     - 87 cells added, 16 removed, 0 moved, 239 nets rerouted
     - ``6e22494``
   * - make-signoff-2
     - slice, top, ECO top
     - clean checkout to GDS and the ECO, whole sign-off and own checks, SIGNOFF PASS at all three
     - +38.1 slice, +53.6 top, +53.0 ECO top
     - 0
     - +16.8, +17.0, +11.9
     - 0
     - 0
     - die 392.256 x 509.760 um; ECO 87 cells added, 16 removed
     - ``6878df8``
   * - release-2
     - slice, top, ECO top
     - release runs of the sign-off command, SIGNOFF PASS at all three
     - +38.1 slice, +53.6 top, +53.0 ECO top
     - 0
     - +16.8, +17.0, +11.9
     - 0
     - 0
     - die 392.256 x 509.760 um
     - ``760c392``
   * - grade-1ghz-1
     - 1 GHz slice, top
     - slice trial at placement at 1.000 ns with and without SLVT, then both levels routed; top closed by the threshold stage
     - slice +39.5, top +8.9 (flow)
     - 0
     - +17.2, +14.8
     - 0
     - 0
     - released outline and pins; 0 SLVT
     - ``0cb59e8``
   * - grade-1ghz-signoff-1
     - 1 GHz slice, top
     - whole sign-off runs, SIGNOFF PASS at both levels
     - +46.2 slice, +8.8 top
     - 0
     - +17.0, +14.6
     - 0
     - 0
     - die 176.256 x 117.720 um and 392.256 x 509.760 um
     - ``0cb59e8``
   * - make-signoff-3
     - slice, top, ECO top, 1 GHz slice and top
     - clean checkout to GDS, release runs of all five and own checks, SIGNOFF PASS at all five
     - +38.1, +53.6, +53.0, +46.2, +8.8
     - 0
     - +16.8, +17.0, +11.9, +17.0, +14.6
     - 0
     - 0
     - die 392.256 x 509.760 um at both grades
     - ``9858b8d``
   * - mutant-proofs-1
     - slice and top RTL
     - proofs of the surviving mutants, 20 cases pass and 1 expected failure
     -
     -
     -
     -
     -
     - slice 16, 28, 90 and top 2, 22 proved; slice 18 observable; grade slice 4 caught by a proof
     - ``1afea6b``
   * - c0-1
     - C0 slice
     - GDS
     - +37.7
     - 0
     - +16.8
     -
     - 0
     - 588 spares in 21 clusters
     - ``0805c39``
   * - c0-1
     - C0 top
     - GDS
     - +32.2
     - 0
     - +15.2
     -
     - 0
     - 1,102 spares in 37 clusters, 7 SLVT cells
     - ``0805c39``

Records: ``depth_trial.rst`` (scoreboard depth), ``place-2.rst`` (first
placement of both levels on the sized floorplan), ``signoff-slice-1.rst``
(the routed slice under the whole sign-off), ``route-1.rst`` (the top's clock
trunk and routing on the routed slice's views, timed by the flow on extracted
wires), ``signoff-top-1.rst`` (the first whole sign-off run of the top), ``route-2.rst``
(the top's ports after the power grid, slew repair and the GDS merge), ``flat-1.rst``
(both levels timed flat, and the top's register clock aimed later, which gave route-3),
``signoff-slice-2.rst`` (the slice's second whole sign-off run, after the slew repair),
``signoff-slice-3.rst`` (the slice signed off), ``route-4.rst`` (the top's grid for the
static drop), ``signoff-top-3.rst`` (the top's whole sign-off runs on route-4, signoff-top-3 and
signoff-top-4), ``power-1.rst``
(idle and quarter-load power on the final netlists), ``route-5.rst`` (channels of 9.72 um, under
10 um), ``power-2.rst`` (every pin and net annotated, and the power table), ``handoff-1.rst`` (the
hand-off views and their read-back), ``handoff-2.rst`` (the same on the frozen design), ``bist-netlist-1.rst`` (memory BIST through the TAP on the
final netlists of the whole block), ``drc-seeds-1.rst`` (DRC on further draws of windows), ``mutants-1.rst`` (better tests for the
surviving mutants), ``make-signoff-1.rst`` (the whole sign-off of a clean checkout), ``release-1.rst`` (the release
runs of both levels), ``scoreboard-proof-1.rst`` (the scoreboard index below its depth),
``eco1-1.rst`` (the ECO-1 trials on the released top), ``drc-seeds-2.rst`` (the top's further
DRC draws and one on the ECO top), ``make-signoff-2.rst`` (the whole sign-off of Release 1.1 from a
clean checkout), ``handoff-3.rst`` (the hand-off of Release 1.1, read back), ``release-2.rst``
(the release runs of the three configurations), ``ci-time-1.rst`` (CI on a fresh clone),
``ir-eco1-1.rst`` (the ECO top's drop at 1.25 times full load and its maps), ``bench-1ghz-1.rst``
(the 1 GHz grade's bench), ``grade-1ghz-1.rst`` (the grade's slice trial and first layouts),
``own-checks-1ghz-1.rst`` (the project's own checks on the grade), ``grade-1ghz-signoff-1.rst``
(the grade's whole sign-off runs), ``ci-time-2.rst`` (CI with the grade's steps) and
``mutant-proofs-1.rst`` (proofs of the surviving mutants), ``make-signoff-3.rst`` (Release 1.2:
the whole sign-off of a clean checkout with release runs of all five configurations) ,
``handoff-4.rst`` (the hand-off of all five levels, read back), ``ci-time-3.rst`` (CI beside the
release runs) and ``ci-time-4.rst`` (CI on a quiet machine). Release 1.3: ``spare-dry-run-1.rst``
(ECO-1's patch on B0's spares), ``shift-hold-1.rst`` (the grade top's hold buffers),
``b1-1.rst`` (ECO-2 in metal only), ``drc-b1-1.rst`` (DRC of B1's changed nets),
``b0-bench-checks-1.rst`` (B0's bench checks), ``make-signoff-4.rst`` and ``handoff-5.rst``.
Release 1.4: ``c0-1.rst`` (C0's repairs, bench runs, layout and own checks) and
``signoff-c0-1.rst`` (C0's whole sign-off and release runs).

``signoff.csv`` holds each level's main figures as the sign-off command wrote them with
``--record`` (the slice's and the top's from ``make-signoff-1``, unchanged by
``make-signoff-2``, and the ECO top's from ``make-signoff-2``). Its record
check holds every whole run within 2% of them.
