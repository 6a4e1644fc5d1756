make-signoff-1: the whole sign-off from a clean checkout
========================================================

A fresh clone of commit ``5605c85`` with an empty ``build/`` ran ``make -k THREADS=8
SIGNOFF_THREADS=8 signoff``. It built both levels from the RTL to GDS, ran the sign-off command
on the slice and then on the top, each with ``--record``, and then every one of the project's own
checks. The make call ended with exit 0 after 1 h 18 min of wall time (1 h 18 min 8 s, 708% of
one core on average). The largest single process held 15.0 GB (the top's sign-off), and the
machine's memory in use, which includes other jobs that ran beside it, peaked at 32.8 GB. The
last lines of the two sign-off runs were::

    SIGNOFF PASS tpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check was not applicable because ``--record`` wrote the figures into
``runs/signoff.csv`` (17 of the slice, 18 of the top), which was committed as ``3689ac2``.
``signoff/pending`` was empty.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Slice, before (``signoff-slice-3``)
     - Slice
     - Top, before (``signoff-top-4``)
     - Top
   * - setup slack, every mode, SS (ps)
     - at least 0
     - +38.1
     - +38.1
     - +48.9
     - +53.6
   * - hold slack, every mode and corner (ps)
     - at least 0
     - +16.8
     - +16.8
     - +13.8
     - +17.0
   * - static drop at full-load power, VDD and VSS
     - 0.5% slice, 1.9% top
     - 0.433%, 0.422%
     - 0.433%, 0.422%
     - 1.26%, 0.83%
     - 1.19%, 0.77%
   * - power at full load (mW)
     -
     - 27.04
     - 27.04
     - 222.2
     - 221.9
   * - router violations, DRC beyond the stock rules, LVS
     - none
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
   * - mutants caught, all and control logic
     - 26 of 30, 14 of 20
     - 26, 19
     - 27, 19
     - 26, 17
     - 27, 20
   * - lines and branches covered
     - 90%, 90%
     - 99.6%, 99.3%
     - 99.6%, 99.3%
     - 99.4%, 96.3%
     - 99.4%, 96.5%
   * - die (um), goal on its area (um2)
     - at most 20,749 and 200,396
     - 176.256 x 117.720
     - 176.256 x 117.720
     - 392.256 x 511.920
     - 392.256 x 509.760 (199,956)
   * - cells after synthesis
     -
     - 28,995
     - 28,995
     - 19,699
     - 19,622

The slice's layout is that of ``signoff-slice-3`` (the same DEF), so its figures are unchanged
but for the mutants, which the new bench checks of ``mutants-1`` raised. The top's figures follow
``route-5`` with the new TAP and reset muxes.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result
   * - flat timing of both levels, setup at SS and hold at FF (ps)
     - at least 0
     - +29.0, +16.9
   * - flat core clock insertion and skew over every flop of both levels, SS (ps)
     - 595, 100
     - 574.5, 45.9
   * - SLVT share of cells, flops behind clock gates
     - at most 25%, at least 90%
     - 0%, 99.81% slice and 98.76% both levels
   * - floorplan of both levels, channels of the top
     - at most 10 um
     - pass; 9.696 um south, 9.720 um between the rows
   * - scan shift of every chain, slice and top
     - no failed chain
     - 0 of 4 and 0 of 36 failed
   * - four-state reset runs of the RTL, the synthesized and the final top
     - no unknown output
     - 0, 0, 0
   * - TAP proofs
     - pass
     - 4 of 4 tests passed
   * - idle and quarter-load standard-cell power against full load (63.70 mW)
     - 15%, 40%
     - 4.59%, 35.03%; 0 pins without activity, 0 routed drivers without parasitics
   * - memory BIST through the TAP on the final netlists
     - every SRAM passes, the planted fault found
     - 72 of 72 pass; the planted fault reported at slice 5 bitmap 2 alone

What this run left out: the DRC of each level ran on its sample of windows (44 of the slice's
216, 408 of the top's 2,040); other draws are in ``drc-seeds-1``. The top's slack check times the
slices by their Liberty views; flat timing is the project's own check above. Power and drop take
the SRAMs at their estimates and each slice at its own run's 27.04 mW, so they are estimates. The
hand-off target is not part of ``make signoff``; it was built and read back on the same design in
``handoff-2``. Three mutants survive at each level, with the reasons given in ``mutants-1``.
