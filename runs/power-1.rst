power-1: idle and quarter-load power on the final netlists
==========================================================

The ratio check (``tests/check_power_ratio.py``, which ``make power-ratio`` runs) simulated the
bench's ``workload``, ``idle`` and ``quarter`` runs on the final netlists of both levels, dumped
the activity of each run's measurement window, and analysed standard-cell power at the typical
corner with the parasitics of both levels (the top's from its own extraction, every slice
instance from the slice's SPEF). The macros are left out of all three figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - route-3 (``659d157``)
     - route-4 (``60d44c9``)
   * - full-load standard-cell power (mW)
     -
     - 63.63
     - 63.83
   * - idle, share of full load
     - at most 15%
     - 4.51%
     - 4.78%
   * - quarter load, share of full load
     - at most 40%
     - 34.94%
     - 35.12%

At idle on route-4 the ungated clock tree takes 3.38% of full load, the clock gates on it 0.13%,
the ungated flops 1.13% and leakage 0.14%. Each run took 35 to 39 minutes at 4 threads, nearly
all of it in building the netlist simulation.

Three faults of the check's first version were found on the real reports and fixed, each with a
case that fails: the report's total is summed in single precision and lies about 0.1% below the
sum of its groups, so the check now allows 1%; the ungated tree's power is taken from the
constraint periods, so the check now holds each clock port's toggle rate in the activity file
to its period, which a stopped clock would break; and nets without parasitics are counted, with
a bar of 1%.

Not measured: the analysis never crosses an SRAM's clock-to-output arc, so about 28,000 pins
(2.1%) in the SRAMs' read data cones keep no activity though the activity file has them. The
check counts them apart and fails on any other pin without activity above 0.1%. Full-load power
is therefore somewhat low, and since idle has no reads, both shares are pessimistic by an amount
that was not measured. On route-4, 2,063 nets without parasitics and 835 partly annotated nets
remain of 315,555 (0.92%, bar 1%), which were not traced. The route-4 figures come from the
same script run by hand on copies of the route-4 netlists and an extraction of the top made with
``flow/flat_extract.tcl``, not from the make target.
