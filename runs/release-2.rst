release-2: the release runs of Release 1.1
==========================================

The sign-off command's release runs (``signoff run signoff/NAME.toml --release -j 12``) were
made one after the other on the build of the clean checkout of ``make-signoff-2`` (commit
``6878df8``), right after it ended; between that commit and ``760c392`` only documents, run
records and ``runs/signoff.csv`` changed. A release run makes every check, applies the release bars,
fails on any open item and compares the figures with ``runs/signoff.csv``, which ``make-signoff-2``
wrote with ``--record``. ``signoff/pending`` was empty. One DRC draw of ``drc-seeds-2`` (3 threads)
ran beside the first two runs.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Wall time
     - Largest process
     - Verdict
   * - ``tpe_slice``
     - 10 min 32 s
     - 6.4 GB
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``tpe_top``
     - 37 min 29 s
     - 16.2 GB
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``tpe_top_eco1``
     - 37 min 15 s
     - 16.6 GB
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults

Lines of the runs::

    tpe_slice     PASS  mutants      2 of 2 items passed, 625 s
                  PASS  record       19 of 19 items passed, 0 s
    tpe_top       PASS  mutants      2 of 2 items passed, 1286 s
                  PASS  drc          3 of 3 items passed, 2239 s
                  PASS  record       20 of 20 items passed, 0 s
    tpe_top_eco1  PASS  frozen       7 of 7 items passed, 148 s
                  PASS  mutants      2 of 2 items passed, 1171 s
                  PASS  drc          3 of 3 items passed, 2223 s
                  PASS  goals        10 of 10 items passed, 0 s
                  PASS  record       20 of 20 items passed, 0 s

Every figure lay within the record check's 2% of ``make-signoff-2``, so the README's table of
targets, which names that run, holds for the release. What the release leaves as it was in
``make-signoff-2``: DRC on a sample of windows, LVS by tracing metal to the cells' pins, power and
drop that take the SRAMs at their estimates, and three surviving mutants at each top.
