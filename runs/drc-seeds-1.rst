drc-seeds-1: DRC on further draws of windows
============================================

The sign-off command's DRC check runs the deck on a sample of windows of 10 um: 44 of the
slice's 216 and 416 of the top's 2,080 (2,040 on the frozen die). Its ``--seed`` option draws
other windows. The drc check was run alone at each level with seeds 1 to 4, each with an
``--out`` of its own, in the background beside other work (``signoff run CONFIG --only drc
--seed N -j 2`` for the slice, ``-j 3`` for the top). The windows that each run covered were
counted from the window GDS files that it wrote, by the centre of their clipped shapes
(``flow/drc_windows.py``).

Slice
-----

The slice's layout is that of ``signoff-slice-3``: its DEF is the same to the byte
(SHA-256 ``6a006140…``). Its GDS differs from that run's only in the timestamps that the GDS
merge wrote then.

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows
     - New windows
     - Covered in all
     - Markers beyond the stock rules
     - Markers in stock rules (not judged)
   * - default (``signoff-slice-3``)
     - 44
     - 44
     - 44
     - 0
     - 16,797
   * - 1
     - 44
     - 26
     - 70
     - 0
     - 17,720
   * - 2
     - 44
     - 14
     - 84
     - 0
     - 17,788
   * - 3
     - 44
     - 15
     - 99
     - 0
     - 17,367
   * - 4
     - 44 (43 distinct by centre)
     - 8
     - 107
     - 0
     - 16,112

Every run passed (``PASS drc 3 of 3 items passed``). The five draws covered 107 of the 216
windows. The draws overlap, so further seeds add fewer new windows each, and about half the
slice is still unchecked by the deck. One window of seed 4 shares its centre's grid square with
another, so the count by centre may be one low.

Top
---

The top is the frozen design's (GDS SHA-256 ``c28c05b9…``, the same bytes that the clean
``make signoff`` of ``make-signoff-1`` built and judged). Its default draw is that run's.

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows
     - New windows
     - Covered in all
     - Markers beyond the stock rules
     - Markers in stock rules (not judged)
   * - default (``make-signoff-1``)
     - 408 (399 distinct by centre)
     - 399
     - 399
     - 0
     - 371,781
   * - 1
     - 408 (404 distinct by centre)
     - 214
     - 613
     - 0
     - 374,243

Seed 1 passed (``PASS drc 3 of 3 items passed``, 5,835 s on 3 threads). Two draws covered at
least 613 of the top's 2,040 windows; the count by centre merges a few neighbouring windows, so
it is a lower bound. Seeds 2 and 3 were stopped unfinished, after 154 and 262 of their 408 windows, to free the cores
for the top's release run, and seed 4 was never started. At about 43 core-seconds a window, a
draw of the top takes 1.6 hours on 3 threads. Their partial results were not judged and are not
counted here, so the top's DRC rests on two draws of windows.
