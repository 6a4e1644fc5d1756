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
     - 22 of 23 cut, 19 of 23 checked
     - stopped twice, see below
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
the disk filled, after 90 of its 408 windows. Its second run was stopped after 17 windows, so that
the release's top runs had the cores, and none of the 17 holds a changed net. So the deck has
checked 19 of the 23 windows of B1's changed nets, all in the whole run's default draw, without a
marker beyond the stock rules. The windows ``x 190 to 210 um, y 400 to 410 um`` and ``x 210 to
220 um, y 380 to 390 um`` lie in seed 1's draw but were not checked, and ``x 210 to 220 um, y 370
to 380 um`` lies in no draw of seeds 1 and 2. This item stays open: a full run of seed 1 and
further seeds until that window is drawn, each about 40 minutes on 2 threads on a quiet machine.
