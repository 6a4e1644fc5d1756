release-1: the release runs of both levels
==========================================

The sign-off command's release runs (``signoff run signoff/LEVEL.toml --release -j 8``) were
made at commit ``3689ac2`` on the build of the clean checkout of ``make-signoff-1`` (commit
``5605c85``; between the two only documents, the run records, ``runs/signoff.csv``, a comment of
the bench and a picture script changed). A release run makes every check, applies the release
bars, fails on any open item and compares the figures with ``runs/signoff.csv``, which
``make-signoff-1`` wrote. ``signoff/pending`` was empty. The command refuses ``--release``
together with ``--record``, so the release runs follow the recording run.

Slice
-----

The slice's release run took 16 min 24 s, its largest process 5.0 GB::

    PASS  mutants      2 of 2 items passed, 978 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tpe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure lay within the record check's 2% of ``make-signoff-1``.

Top
---

The top's release run took 36 min 56 s on 14 threads, its largest process 15.6 GB::

    PASS  mutants      2 of 2 items passed, 1127 s
    PASS  drc          3 of 3 items passed, 2204 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure lay within 2% of ``make-signoff-1``, so the README's table of targets, which names
that run, holds for the release. A first start of this run on 8 threads was stopped after nine
minutes and started again on 14, once the further DRC draws of ``drc-seeds-1`` were stopped.

What the release leaves as it was in ``make-signoff-1``: DRC on a sample of windows, LVS by
tracing metal to the cells' pins, power and drop that take the SRAMs at their estimates, and three
surviving mutants at each level (``mutants-1``).
