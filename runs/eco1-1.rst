eco1-1: the first ECO-1 runs on the released top
===============================================

ECO-1 (Taconite-TPE specification, section ECO-1) was made on a copy of the released top's routed
database, ``build/tpe_top/8_final.odb`` of the design of ``5605c85``, rebuilt from the committed
files in the working build (its GDS has the released bytes, SHA-256 ``c28c05b9…``). Each trial
below ran ``make eco1-final`` on 8 threads; the ECO stage itself takes under a minute. The first
trial used a draft of the RTL patch with the same function and register names; the others used
``eco/rtl.patch`` as committed.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cells added
     - Released cells removed
     - Fill cells taken out
     - Setup, hold (ps, flow)
     - Outcome
   * - 1
     - first stage, draft patch
     - 83
     - 16
     - 386
     - +49.9, +17.1
     - new flops' clock slew 494 ps against 320
   * - 2
     - placement anchors without scan enable and released clock nets
     - 66
     - 16
     - 317
     - +49.9, +11.1
     - slew met; new scan link at +11.1 ps hold
   * - 3
     - committed patch, hold margin 20 ps
     - 598
     - 16
     - 1,909
     - +49.9, +17.0
     - hold repair buffered 500 released paths; margin taken back
   * - 4
     - released nets held, margin 12 ps as released
     - 66
     - 16
     - 317
     - +49.9, +11.1
     - equiv and rtl fail: ``u_free_counts.record_pending``
   * - 5
     - biased random words in the patch's simulation
     - 87
     - 16
     - 404
     - +40.7, +11.1
     - equiv, rtl, frozen, crossings and all timing and layout checks pass

In trial 1 the new clock gate was placed 140 um below its eight flops, because the patch placed
each new cell at the mean of the nets it joins and the gate's scan enable net pulled it away. The
gate now takes its place from its enable and its flops, and the scan enable and released clock nets
place nothing.

In trial 3 a hold margin of 20 ps, above the released 17 ps, made the repair buffer released
paths, since the ECO held only the released cells. The ECO stage now also holds every net whose
pins the patch does not change, and keeps the released margin of 12 ps.

In trial 4 the sign-off command's equivalence found ``record_pending`` different from the patched
netlist, while the patch's own simulation of 4,096 random words found every register equal. The
new request term tests 72 threshold bits for zero, which is 1 in every unbiased word, so the
patch took the copied OR tree for a constant net of the database. The words now lean to ones or
zeros at 7/8 and at 63/64 in three quarters of the vectors, the OR tree is copied (75 gates instead
of 54), and equivalence proves every point.

Trial 5 in the sign-off command
-------------------------------

Partial runs of ``signoff/tpe_top_eco1.toml`` on trial 5, with their own ``--out`` folders:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 4 of 30374 compare points rest on 20000 random cycles
   PASS  structure, crossings (13 of 13 items), frozen (7 of 7 items)
           note: placement: frozen.except allows 16 changes
           note: clock_tree: frozen.except allows 9 changes
   PASS  placement, parasitics, grid, electrical (19 of 19), corners, slack (54 of 54),
         macros, lvs, routing, exceptions, constrained, clocks (33 of 33), sdc
   antenna not applicable

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``make-signoff-1``)
     - ECO-1 trial 5
   * - Setup slack, SS (ps)
     - +53.6
     - +53.0
   * - Hold slack, FF (ps)
     - +17.0
     - +11.9
   * - Clock skew (ps)
     -
     - 51.2
   * - Cells added, removed, moved, resized
     -
     - 87, 16, 0, 0
   * - Nets rerouted
     -
     - 239

The worst hold path is the new scan link from ``u_fill_master.write_data[26]`` into the first new
flop, which the new flops' own clock gate makes later than its neighbours. The frozen check counts
the 16 removed gates and the nine cells that join the clock tree, which the configuration lists
under ``except``; the fill cells taken out under the new cells are not counted. The goals on the
ECO's figures were written from the patch's summary (84 cells, 16 removed, 226 nets whose pins
change, 140 of them routed) with allowances for repair buffers and rewired neighbours, after these partial runs had
shown the figures. Power, drop, DRC, the bench, coverage and mutants of the ECO were not run here.
