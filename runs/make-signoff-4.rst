make-signoff-4: Release 1.3 from a clean checkout
=================================================

``make -k -j2 signoff SIGNOFF_THREADS=7 THREADS=6 POWER_THREADS=3 FLAT_THREADS=3`` ran on a clean
clone of commit ``11af197`` with an empty ``build/`` (a link to a folder of its own under
``/var/cache``). It builds the 900 MHz and 1 GHz layouts that B0 takes its pins and frozen start
from, B0's slice and top and B1's top, and runs the whole sign-off with ``--record`` on the three
levels, the two tops side by side, and then the own checks of B0 and B1.

The run was not one uninterrupted run, and this record says where it stopped.

Attempts
--------

#. At ``0375769`` with ``SIGNOFF_ARGS='--record --release'``. The sign-off command refuses both
   flags in one run (``SIGNOFF ERROR: CI and releases compare figures with the record; write it
   in a run of your own``), so the records are written by ``make signoff`` and the release runs
   follow on the same build. Under ``-j2`` the own checks of B0 also started before the layouts
   existed and failed on missing files; commit ``11af197`` makes each own check and each copy of
   a layout file wait for its top's run.
#. At ``11af197`` with ``--record`` (04:31). Every layout was built, and B0's slice gave SIGNOFF
   PASS (29 checks). Its release run on the same build then gave SIGNOFF PASS (30 checks, the
   record among them, 33 min on 4 threads). At 06:05, in the mutant checks of the two top runs,
   the disk filled: further DRC draws of B1 and a CI run started beside the tops on the same disk
   had taken its last free space. Both top runs stopped with ``OSError: [Errno 28] No space left
   on device``, after every other check of theirs had passed.
#. The same build, after the extra draws' folders and older builds were removed, resumed at 06:07
   with ``-o signoff-slice-b0``, so that the slice's run of attempt 2 stands and only the tops'
   runs and the own checks were made again. Nothing was rebuilt. At 06:12 the machine ran out of
   memory (48 GB in use: the two top runs, a trial of CI's new early steps, a further DRC draw
   and the hand-off check beside them), and the kernel stopped B0's top run in its frozen
   check. B1's top run went on alone. B0's top run was started again by hand on the same build
   at 07:05 (``signoff run signoff/tpe_top_b0.toml -j 8 --record``).

The layouts of attempt 2 are byte for byte those of the working build, whose whole runs of both
tops had passed every check but ``levels`` and ``record`` (both for want of a record) before this
run started (SHA-256 of the GDS: slice ``be336e1a``, B0 top ``f2e61c4c``, B1 top ``1e368bf8``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup, hold (ps)
     - Drop at full load
     - Mutants
   * - ``tpe_slice_b0``
     - ``--record``, attempt 2
     - SIGNOFF PASS, 29 checks (record written)
     - +45.2, +16.6
     - 0.34%
     - 27 of 30, control 19 of 20
   * - ``tpe_slice_b0``
     - ``--release``, same build
     - SIGNOFF PASS, 30 checks
     - as above
     - as above
     - as above
   * - ``tpe_top_b1``
     - ``--record``, attempt 3
     - SIGNOFF PASS, 30 checks (record written; frozen 8 of 8, goals 9 of 9)
     - +30.4, +14.3
     - 1.22%
     - 27 of 30, control 20 of 20
   * - ``tpe_top_b0``
     - ``--record``, by hand after attempt 3
     - not finished when this release was written down
     - (working build: +31.4, +14.3)
     - (working build: 1.22%)
     - (working build: 27 of 30)

B1's own checks on this build (``make own-checks-b1``): clock wiring against B0 951 clock nets and
948 clock cells equal, 18 signal nets changed; flat timing +27.5 ps setup at SS and +14.5 ps hold
at FF; flat insertion 593.4 ps and skew 59.3 ps; SLVT 8 cells, gated flops 92.21% at the top and
98.51% over both levels; scan shift of 36 chains with no failure; the three four-state reset runs
with no unknown output and no unknown record bit; netlist BIST 72 of 72, the planted fault found
alone; drop of B1's top and B0's slice together at 1.25 times full load VDD 1.943% and VSS 1.417%
(limit 3%). ``clock-equal-b1`` compares B1's flat arrivals with B0's, which this build has not
made since B0's top run was stopped; on the working build it found the same insertion and skew.
B0's own checks ran on the working build (same GDS): spare check, flat timing +27.7 and +14.5 ps,
flat insertion 593.4 ps and skew 59.3 ps, cells, floorplan, scan shift of 4 and 36 chains, the
three reset runs, BIST, power ratios (idle 5.24%, quarter 35.15% of 70.16 mW) and the spares'
share of power. B0's drop at 1.25 times full load waits for its top's record run.

B1's power ratios on this build: idle 5.25% and quarter load 35.15% of 70.16 mW, the spares
4.1%, 1.1% and 0.8% of the standard-cell power at idle, quarter and full load, as on the working
build.

Attempt 3 took 77 min 50 s and ended with only ``signoff-top-b0`` failed (killed) and the targets
behind it not made: B0's own checks on this build and ``clock-equal-b1``. Attempt 2 took 1 h 34 min
to the full disk. The largest process held 15.6 GB; the machine peaked at 48 GB at 06:12, with the
runs beside this one, which is what stopped B0's top run. Two whole runs of a top side by side,
with the own checks of the other, stayed under 30 GB.
