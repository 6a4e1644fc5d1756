drc-seeds-2: the top's further draws, and one on the ECO-1 top
==============================================================

The sign-off command's DRC check runs the deck on a sample of windows of 10 um, 408 of the top's
2,040, and its ``--seed`` option draws others. As in ``drc-seeds-1``, the check ran alone with an
``--out`` folder of its own, beside other work (``signoff run CONFIG --only drc --seed N -j 3``), and
the windows were counted from the window GDS files of each run by the centre of their clipped
shapes (``flow/drc_windows.py``; the count merges a few neighbouring windows, so it is a lower
bound).

Released top
------------

The layout is the released top's, rebuilt from the committed files in the working build: its GDS
has the same bytes as the one that ``make-signoff-1`` judged (SHA-256 ``c28c05b9…``). Seeds 2 to 4,
which were stopped or not started in ``drc-seeds-1``, ran to the end, and seed 1 ran again here so
that its windows could be counted with the others.

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows (distinct by centre)
     - New windows
     - Covered in all
     - Markers beyond the stock rules
     - Markers in stock rules (not judged)
     - Time on 3 threads
   * - default (``make-signoff-2``'s release run)
     - 408 (399)
     - 399
     - 399
     - 0
     - (in the whole run)
     - within the run
   * - 1
     - 408 (404)
     - 214
     - 613
     - 0
     - 374,243
     - 5,727 s
   * - 2
     - 408 (404)
     - 164
     - 777
     - 0
     - 374,238
     - 5,304 s
   * - 3
     - 408 (403)
     - 145
     - 922
     - 0
     - 371,252
     - 5,233 s
   * - 4
     - 408 (398)
     - 97
     - 1,019
     - 0
     - 373,220
     - 5,109 s

Every run passed (``PASS drc 3 of 3 items passed``). Seed 1 found the same number of markers in
the stock rules as in ``drc-seeds-1``. The five draws covered at least 1,019 of the top's 2,040
windows; the draws overlap more with each seed, so about half of the top is still unchecked by
the deck.

ECO-1 top
---------

Seed 1 ran on the ECO top of ``eco1-1``, trial 5 (GDS SHA-256 ``735bd274…``), whose layout differs
from the released top only around the 87 new cells.

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows (distinct by centre)
     - Markers beyond the stock rules
     - Markers in stock rules (not judged)
     - Time on 3 threads
   * - 1
     - 408 (404)
     - 0
     - 374,246
     - 5,234 s

It passed (``PASS drc 3 of 3 items passed``). The windows are drawn over the whole die, and the
new cells lie in the spine, where they are dense: 45 of the 87 new cells have their centre inside
one of this draw's windows (counted from the cells' boxes that ``make eco1-image`` lists).
