own-checks-1ghz-1: the project's own checks on the 1 GHz grade
===============================================================

``make -k own-checks-1ghz`` ran the project's own checks on the 1 GHz grade's layouts as they
stood in the build folder (commit ``0cb59e8``, the grade's pins held to the released layouts and
the threshold stage on the routed top). No layout stage ran: the checks read the layouts where
they stand and name none of their files as prerequisites. Make was given no ``-j``, so one
check ran at a time, each on at most 4 threads. The call took 8 min 52 s and its largest process
held 3.6 GB. Eleven of its twelve targets passed. The drop at 1.25 times full load failed, because the
grade top's whole sign-off run had not finished when the check read it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result
     - Verdict
   * - flat timing of both levels at 1.000 ns, setup at SS, hold at FF (ps)
     - at least 0
     - setup +12.2 (TNS 0), hold +14.8 (TNS 0)
     - pass
   * - flat core clock over 54,229 flops, SS (ps)
     - insertion 595, skew 100
     - 578.2, 47.5
     - pass
   * - SLVT share of cells: slice, top, whole block
     - at most 25%
     - 0 of 33,877, 0 of 36,828, 0 of 307,844 (0.00% each)
     - pass
   * - flops behind clock gates: slice, top, whole block
     - at least 90%
     - 99.81%, 93.62%, 98.76%
     - pass
   * - floorplan of both levels (placed DEFs)
     - every rule
     - every rule passes; slice 52.8% utilization at the start, top channels 9.696 and 9.720 um
     - pass
   * - scan shift of every chain, final netlists
     - no failed chain
     - 0 of 4 (slice) and 0 of 36 (top) failed
     - pass
   * - four-state reset runs: text, synthesized and final top
     - no unknown output or record bit
     - 0 and 0 in each of the three runs
     - pass
   * - idle and quarter-load standard-cell power against full load (69.577 mW)
     - 15%, 40%
     - idle 3.227 mW (4.64%), quarter load 24.173 mW (34.74%)
     - pass
   * - memory BIST through the TAP, final netlists, 1.000 ns
     - every SRAM passes, the planted fault found alone
     - 72 of 72 pass; the fault at slice 5 bitmap2 alone, 71 of 72 pass
     - pass
   * - static drop of both levels at 1.25 times full load, each rail
     - 3%
     - not measured: no whole sign-off run of the grade top
     - fail

The slice's side of a port on the flat reports now counts from 1,000 ps (417 ps after the top's
550 ps and 33 ps of setup uncertainty). The worst setup path is the host input
``host_req_data[70]`` into ``u_ingress.captured_data[102]``, and the worst hold path is the scan
link into ``u_core_reset_fabric.u_sync.meta`` at FF. The worst crossing path is on a slice's
output, with +93.3 ps on ``u_slice5`` at SS (235 of its 417 ps on the slice's side).

The layouts now contain no SLVT cell, as the grade's flow keeps SLVT out of every repair. The
threshold stage on the routed top swapped RVT to LVT (4,093 LVT cells at the top, 3,583 before it).

Power
-----

The power runs took the grade's bench copy with ``+period_ns=1.000`` and the grade top's
constraints, and every driver had its parasitics and every pin its activity from the file. The
power check's own comparison of the simulated clock against the constraints held: over each
window the core clock ran at 1.0001 to 1.0002 ns, and the analysis took ``clk_core`` at 1.000 ns
and ``clk_fabric`` at 1.666 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Whole block, standard cells (mW)
     - Of which clock tree (mW)
     - Of full load
   * - idle
     - 3.227
     - 2.313
     - 4.64%
   * - quarter load
     - 24.173
     - 9.248
     - 34.74%
   * - full load
     - 69.577
     - 24.144
     - 100%

With the SRAMs' estimates and Liberty power, the whole block takes 226.4 mW at full load (27.51 mW
for a mean slice, 6.33 mW for the top's own logic).

Drop at 1.25 times full load
----------------------------

The check adds the top's and a slice's drop per rail from the grade's whole sign-off runs, as for
the ECO top, and needs the top's levels check to have passed. The slice's whole run had passed
on the current layout (VDD 0.396%, VSS 0.460% at full load), but the top's whole run was still
running::

    FAIL sign-off report build/signoff/tpe_top_1ghz/report.json does not exist

It is run again with ``make ir-drop-1ghz`` once that run has finished.

First attempt
-------------

The first call of the target began on the layouts of ``0d50ca0`` while the grade's layouts were
being rebuilt for ``0cb59e8``. Its flat sessions took the old top, and the power check then took
the new top's netlist against the old top's extraction. It failed on 1,402 drivers without
parasitics and 281 with only part of them. Its figures are not used here. The second call ran on
a layout that no longer changed. Checksums of both levels' netlists, DEFs, database and slice
views were the same at its start and at its end.

Not checked here: the flat timing in shift and BIST modes, which the sign-off command times per
level. The reset runs have no clock period of their own and run as for the ECO top. The BIST run
has no cell delays, so at 1.000 ns it checks the sequence and not the timing of the BIST paths.
