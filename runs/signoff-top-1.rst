signoff-top-1: the first whole sign-off run of the top
======================================================

The routed top of ``route-1`` was run through the whole sign-off command
(``signoff run signoff/tpe_top.toml -j 8``). The slices are timed by the
routed slice's views, so the top's slack leaves out paths inside the slices.
The run used the configuration and bench as committed in ``b754f97``; the
checks that had finished when this record was written are listed, and the
rest (DRC, power and drop) had not finished or could not run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, design, bench, coverage, size, equiv, rtl
     - pass
     -
   * - placement, macros, grid, parasitics, corners
     - pass
     -
   * - slack
     - pass, 54 of 54 items
     - every mode at SS, TT and FF
   * - clocks, sdc, constrained, exceptions
     - pass
     -
   * - structure
     - fail
     - 79 constant outputs and 2 reserved inputs were not yet listed
   * - crossings
     - fail
     - no ``[[crossing]]`` entries yet
   * - gatesim, power, ir
     - fail, error
     - a bench check that ``scan_out`` stays 0, true only of the RTL
   * - electrical
     - fail
     - 40 pins over the 0.32 ns slew limit at SS, worst 0.541 ns
   * - routing
     - fail
     - the router's violations where port pins meet supply straps at the
       die's edge
   * - mutants
     - fail
     - 24 of 30 caught (80%, bar 85%)
   * - lvs
     - fail
     - the four mirrored slices (MY) do not stand at their places in the
       merged GDS, so the connections were not traced

After the run the structure and crossing entries were added and the bench's
``scan_out`` check was removed. A run of structure and crossings alone then
left two items: the raw reset pins are seen to reach ordinary core flops in
functional mode, which is not yet traced (the shift-mode bypass of the reset
synchronizers is held off by ``test_mode``), and the shift-mode entry.

The pins and straps were studied once more. The pin placer leaves out slots
on supply wires when it runs after the grid, but the host groups then no
longer fit one layer in the 10.26 um channel, and a core inset from the die
is refused because the slices stand on the die's edge. Both attempts were
reverted; the next one is to stop the core grid's M5 and M6 straps short of
the pin regions with routing obstructions while the grid is built.
