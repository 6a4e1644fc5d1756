ci-time-2: CI with the 1 GHz grade's steps on a fresh clone
===========================================================

A fresh clone of commit ``8be1753`` ran ``bash .ci/run`` with its ``build/`` pointing at an empty
folder, timed with GNU time, with an empty ``HOME``, no standard input, ``CI=true`` and only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` passed on, as in ``ci-time-1``. The thread
counts were those of ``.ci/run`` (5, 10 for the top's bench and mutants, 3 for the ECO top's
bench and coverage, 3 for the grade's bench checks). Unlike ``ci-time-1``, the machine was not
quiet: the formal proofs of another job (up to 4 threads) and, for its first eight minutes, the
last DRC windows of a whole sign-off run of the grade's top ran beside it.

=============================  ==============================================================
Wall time                      20 min 25 s (1,225 s), exit 0
Steps                          19 passed, 0 failed
Largest process                2.9 GB (maximum resident set 2,863,884 kB)
=============================  ==============================================================

The six new steps are ``sources-1ghz``, ``synth-tpe_slice_1ghz``, ``early-tpe_slice_1ghz``,
``synth-tpe_top_1ghz``, ``early-tpe_top_1ghz`` and ``bench-1ghz`` (the grade's lock, design and
bench checks at both levels, run beside the rest). All passed. The run is about 20 minutes on a
shared machine; its time alone on a quiet machine was not measured.
