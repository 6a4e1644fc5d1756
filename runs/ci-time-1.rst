ci-time-1: CI on a fresh clone with the ECO-1 steps
====================================================

A fresh clone of commit ``27beef1`` ran ``bash .ci/run`` with its ``build/`` pointing at an empty
folder, so every step started from the committed files. The run was timed with GNU time
(``/usr/bin/time -v``). As in CI, it ran as root with no standard input, an empty ``HOME`` and
``CI=true``, and only the variables that ``.ci/run`` and the Makefile read were passed on:
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``. The thread counts were those of
``.ci/run`` itself (``THREADS=5``, ``TOP_THREADS=10`` for the top's bench and mutants,
``ECO_THREADS=3`` for the ECO top's bench and coverage).

=============================  ==============================================================
Wall time                      12 min 20 s (740 s), exit 0
Steps                          13 passed, 0 failed
CPU time                       6,036 s user and 203 s system, on average 8.4 cores
Largest process                2.9 GB (maximum resident set 2,865,032 kB)
=============================  ==============================================================

The Python on ``PATH`` had no pytest, so the package step of ``.ci/run`` ran ``apt-get update``,
found make, patch and pip installed, and installed pytest from PyPI. It took about 6 s of the
wall time. A new machine takes the same step.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Lines of the run
   * - ``sources-tpe_top_eco1``
     - pass
     -
   * - ``pytest``
     - pass
     - 219 passed, 11 skipped in 50.94 s
   * - ``bench-tpe_slice``
     - pass
     - bench 140 s, coverage 149 s, mutants 331 s
   * - ``place-tpe_slice``
     - pass
     -
   * - ``equiv-tpe_slice``
     - pass
     -
   * - ``floorplan-tpe_slice``
     - pass
     -
   * - ``scan-tpe_slice``
     - pass
     -
   * - ``early-tpe_slice``
     - pass
     - lock, placement, exceptions, constrained and sdc, 140 s
   * - ``place-tpe_top``
     - pass
     -
   * - ``floorplan-tpe_top``
     - pass
     -
   * - ``early-tpe_top``
     - pass
     - lock, placement, constrained, exceptions and sdc, 141 s
   * - ``bench-tpe_top``
     - pass
     - bench 104 s, coverage 133 s, mutants 660 s
   * - ``bench-tpe_top_eco1``
     - pass
     - bench 187 s, coverage 215 s

The seconds are those that the sign-off command prints for its checks. The top's bench and mutants
start in the background at once and are waited for near the end. The closing line::

   ci: 13 passed, 0 failed in 740 s

Load on the machine
-------------------

The load average was sampled every 30 s during the run (24 samples). The 1-minute load was 0.00
just before the start, peaked at 13.95 six and a half minutes in and averaged 8.6. The run's own
CPU time gives 8.4 busy cores on average, so the load was the run's own. No other job was seen on the
machine during the run. The figure is therefore that of a quiet machine, and a CI run beside other
work will take longer.

Not covered
-----------

Each step's own wall time is not printed by ``.ci/run``, so only the sign-off command's times are
given above. Memory in use on the whole machine was not sampled, only the largest process.
