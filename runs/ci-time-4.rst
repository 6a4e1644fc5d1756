ci-time-4: CI on a fresh clone of the Release 1.2 tree, machine quiet
=====================================================================

A fresh clone of commit ``b653103`` ran ``bash .ci/run`` with its ``build/`` pointing at an empty
folder, timed with GNU time, with an empty ``HOME``, no standard input, ``CI=true`` and only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` passed on, as in ``ci-time-1`` and
``ci-time-2``, with the thread counts of ``.ci/run`` (5, 10 for the top's bench and mutants, 3 for
the ECO top's bench and coverage, 3 for the grade's bench checks, and one core for the mutant
proofs). No other job ran on the machine.

=============================  ==============================================================
Wall time                      18 min 18 s (CI's own count 1,099 s), exit 0
Steps                          20 passed, 0 failed
Largest process                2.9 GB (maximum resident set 2,864,992 kB)
=============================  ==============================================================

With the 1 GHz grade's steps and the mutant proofs beside the rest, CI stays under 20 minutes on a
quiet machine.
