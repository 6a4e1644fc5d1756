drc-b1-1: DRC draws over B1's changed nets
==========================================

The sign-off command's DRC check runs the deck on a sample of windows of 10 um, 408 of the top's
2,040 in a draw, and ``--seed`` draws others. B1's 18 changed nets pass through 23 windows
(``flow/drc_windows.py --def build/tpe_top_b1/8_final.def --nets build/tpe_top_b1/7_changed_nets.txt``,
which counts each window by the centre of its clipped shapes). Extra draws ran as
``signoff run signoff/tpe_top_b1.toml --only drc --seed N -j 2`` on the working build, whose B1
GDS has the same bytes as that of ``make-signoff-4``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows (distinct)
     - Windows of the changed nets in it
     - Covered in all
     - Result
   * - default (the whole run of B1)
     - 408 (399)
     - 19
     - 19 of 23
     - no marker beyond the stock rules
   * - seed 1
     - 408 (405)
     - 3 more
     - 22 of 23
     - see below
   * - seed 2
     - 408 (403)
     - none more
     - 22 of 23
     - stopped after its windows were cut, since it added none
   * - seeds 3 to 5
     - not cut
     - unknown
     - 22 of 23
     - stopped when the disk filled

The window ``x 210 to 220 um, y 370 to 380 um`` is in no draw yet. Seed 1's first run stopped when
the disk filled, after 90 of its 408 windows, and it was started again.
