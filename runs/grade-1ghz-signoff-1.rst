grade-1ghz-signoff-1: whole sign-off runs of the 1 GHz grade
=============================================================

The grade's slice and top were laid out by ``make grade1ghz`` from the flow of commit ``0cb59e8``
(the released pins after the floorplan and the grid, and the threshold stage on the routed top),
in the working build, and each was signed off with ``signoff run signoff/LEVEL.toml --record``,
the slice on 10 threads and then the top on 12, while the project's own checks and other jobs
shared the machine. The slice's run took 19 min and the top's 48 min (DRC alone 20 min).

::

    SIGNOFF PASS tpe_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tpe_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

An earlier whole run of the slice, on a layout whose pins the pin placer had set by the 1.000 ns
netlist, failed the frozen check with 111 pins 2.976 um from their released places
(``grade-1ghz-1``) and was stopped there. Both runs below are on the layouts with the released
pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tpe_slice_1ghz``
     - ``tpe_top_1ghz``
   * - frozen: ports, pins, pin order, outline against the released final DEF
     - 4 of 4
     - 4 of 4
   * - setup slack, every mode, SS (ps)
     - +46.2
     - +8.8
   * - hold slack, every mode and corner (ps)
     - +17.0
     - +14.6
   * - clock latency and skew of the level's own registers, SS (ps)
     - 229.4, 17.4
     - 526.6, 26.9
   * - static drop at full-load power, worst rail (limit)
     - 0.46% (0.6%)
     - 1.22% (1.8%)
   * - power at full load, with the SRAMs' estimates (mW)
     - 27.72
     - 227.63
   * - placed cells; cells of all levels
     - 33,877
     - 36,828; 251,117
   * - router violations, DRC markers beyond the stock rules
     - 0, 0
     - 0, 0
   * - mutants caught, all and control logic (bar 26 of 30, 14 of 20)
     - 26, 19
     - 27, 20
   * - lines and branches covered
     - 99.6%, 99.3%
     - 99.4%, 96.5%
   * - workload, hit throughput, hit latency
     - 598, 1,000, 10
     - 598, 1,000, 10

The slice's mutant run left five survivors, one more than the released slice's run:
survivor 4, ``assign search_hit[i] = live[i]`` stuck at 0 in ``rtl/tpe_scoreboard.sv``, was
caught at 1.111 ns and is not caught by the bench at 1.000 ns. The others are the released
survivors 16, 18, 28 and 90. The top's survivors are the released top's three (2, 7 and 22).
Survivor 4 has no new test yet and stands as an open item.

The project's own checks (``make own-checks-1ghz``, record ``own-checks-1ghz-1``) passed, and
the drop of both levels at 1.25 times full load, read from these two runs, is 2.019% on VDD
(top 1.219% and slice 0.396% at full load) and 1.567% on VSS (0.793% and 0.460%), against 3%.

Not run: the release runs (``--release``) of the grade's levels, the clean ``make signoff`` of
all five configurations, and the grade's hand-off views.
