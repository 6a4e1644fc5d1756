make-signoff-3: Release 1.2 from a clean checkout, with the release runs
========================================================================

A clean clone of commit ``9858b8d`` with an empty ``build/`` ran ``make -k signoff
SIGNOFF_THREADS=10 THREADS=8 SIGNOFF_ARGS=--release``, so that every whole sign-off run of the
five configurations was a release run: every check, the release bars, nothing open, and every
figure compared with ``runs/signoff.csv``. It built the slice and the top, the ECO top from the
released top's routed database, and the 1 GHz grade's slice and top from the released levels'
final DEFs, and then ran the project's own checks on the three tops.

=========================  ==========================================================
Wall time                  2 h 52 min 6 s, exit 2 (two targets failed, below)
Largest process            16.7 GB (maximum resident set of any process in the run)
Machine memory in use      31.0 GB at its peak, while the grade top's release run, the own
                           checks and ``handoff-4`` ran side by side
=========================  ==========================================================

Two targets failed, both for the order of make's targets, not for the design:

- ``signoff-slice-1ghz``: the grade's sign-off runs take the grade's patched bench from
  ``build/grade_1ghz/src/tb``, which no prerequisite of the target made in a clean checkout (the
  working build had it from ``make bench-1ghz``). Every check that runs the bench stopped with
  "there is no file build/grade_1ghz/src/tb/models/INVx1_ASAP7_75t_R.sv"; every layout, timing and
  drawn check of the grade slice passed, with the recorded figures. ``signoff-top-1ghz``, which
  waits for it, was not run. Commit ``3179e9b`` makes ``grade1ghz-sources`` a prerequisite of both.
- ``ir-drop-1ghz``: the grade's drop at 1.25 times full load reads the grade top's sign-off run,
  which did not exist yet. Commit ``13ba6f7`` orders it after that run in ``make signoff``.

The same build then ran, with the tree at ``3179e9b``, ``make -k signoff-slice-1ghz
signoff-top-1ghz -o signoff-slice SIGNOFF_THREADS=10 THREADS=8 SIGNOFF_ARGS=--release`` (``-o``
keeps make from running the slice's release run again). No layout stage ran again, since every
stage's inputs had the same content. That make ended with exit 0 in 1 h 13 min 36 s (largest process 16.6 GB). Then ``make
ir-drop-1ghz`` ran on the two grade runs and passed.
While the grade top's run went on, ``make handoff-check`` (``handoff-4``) ran beside it.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Wall time of the run
     - Verdict
   * - ``tpe_slice``
     - 15 min 53 s
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``tpe_top``
     - 56 min 1 s
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``tpe_top_eco1``
     - 54 min 44 s
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults
   * - ``tpe_slice_1ghz``
     - 16 min 48 s
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``tpe_top_1ghz``
     - 56 min 27 s
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults

Each run was a release run (``"release": true`` in its report) with nothing open, and its record
check found every figure within 2% of ``runs/signoff.csv``. ``signoff/pending`` was empty.

Figures
-------

The grade top's levels check applied here, on the grade slice's release run, and passed. Every
figure equals that of the earlier record: ``make-signoff-2`` for the slice, the top and the
ECO top, ``grade-1ghz-signoff-1`` for the grade's levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tpe_slice``
     - ``tpe_top``
     - ``tpe_top_eco1``
     - ``tpe_slice_1ghz``
     - ``tpe_top_1ghz``
   * - Setup and hold slack (ps)
     - +38.1, +16.8
     - +53.6, +17.0
     - +53.0, +11.9
     - +46.2, +17.0
     - +8.8, +14.6
   * - Static drop, worst rail
     - 0.433%
     - 1.19%
     - 1.19%
     - 0.460%
     - 1.22%
   * - Power at full load (mW)
     - 27.04
     - 221.92
     - 221.94
     - 27.72
     - 227.63
   * - Mutants caught, all and control (%)
     - 90.0, 95.0
     - 90.0, 100
     - 90.0, 100
     - 86.7, 95.0
     - 90.0, 100
   * - Full-miss workload, hits, hit latency
     - 667, 1,000, 10
     - 667, 1,000, 10
     - 667, 1,000, 10
     - 598, 1,000, 10
     - 598, 1,000, 10

The released top's and the ECO top's GDS have the bytes of Release 1.0 and 1.1 (SHA-256
``c28c05b9…`` and ``735bd274…``, ``handoff-4``), and the grade's slice and top those of the
working build that ``grade-1ghz-signoff-1`` judged (``b491b1aa…`` and ``b37fcfc5…``).

Own checks
----------

Every own check of ``make own-checks``, ``make own-checks-eco1`` and ``make own-checks-1ghz``
passed in the first run except ``ir-drop-1ghz`` (above), with the figures of ``make-signoff-2``
and ``own-checks-1ghz-1``:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
     - 1 GHz grade
   * - flat setup at SS and hold at FF (ps)
     - +29.0, +16.9
     - +29.0, +14.0
     - +12.2, +14.8
   * - flat insertion and skew (ps)
     - 574.5, 45.9
     - 575.6, 46.6
     - 578.2, 47.5
   * - SLVT share, flops behind clock gates (both levels)
     - 0%, 98.76%
     - 0%, 98.76%
     - 0%, 98.76%
   * - failed scan chains
     - 0
     - 0
     - 0
   * - idle and quarter load of full load
     - 4.59%, 35.03% of 63.70 mW
     - 4.60%, 35.03% of 63.71 mW
     - 4.64%, 34.74% of 69.58 mW
   * - netlist BIST, and with the planted fault
     - 72 of 72; found at slice 5 bitmap2 alone
     - the same
     - the same, at 1.000 ns
   * - drop at 1.25 times full load, VDD and VSS
     - not a target of ``make own-checks``
     - 2.028%, 1.494%
     - 2.019%, 1.567%

The four-state reset runs of the RTL, the synthesized and the final top left no output unknown at
each of the three tops.

What this run left out is as in ``make-signoff-2``: DRC on a sample of windows, LVS by tracing
metal to the cells' pins, power and drop that take the SRAMs at their estimates, and the
surviving mutants (``runs/mutant-proofs-1.rst``).
