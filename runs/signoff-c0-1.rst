signoff-c0-1: C0's whole sign-off runs
======================================

The sign-off command ran on the working build: the layouts of run ``c0-1`` (flow at commit
``818c2b9``) with the RTL and bench of commit ``12d8d0b``, the slice first and then the top, each
with ``--record`` and on 8 and 10 threads. Both gave SIGNOFF PASS and wrote their rows of
``runs/signoff.csv``. An earlier pair of runs on the bench before ``install_hold`` also passed at
the slice; its top run was stopped before its DRC, once the new bench made it out of date.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold (ps)
     - Drop at full load, worst rail
     - Mutants, all and control
     - Lines and branches
     - Time
   * - ``tpe_slice_c0``
     - SIGNOFF PASS, 29 checks
     - +46.2, +16.5
     - 0.44%
     - 27 of 30, 20 of 20
     - 99.5%, 99.0%
     - 38 min
   * - ``tpe_top_c0``
     - SIGNOFF PASS, 30 checks
     - +36.0, +15.1
     - 1.21%
     - 28 of 30, 19 of 20
     - 99.4%, 96.5%
     - 89 min

The top's goals: workload 598 (at least 594), hit throughput 1,000, hit latency 10 (at most 11),
die 199,960 um2 (at most 200,396) and ``alloc_per_kcycle`` 1,000 (at least 1,000). Its frozen check
found no change of the grade's ports, pins, pin order or outline. In shift mode the top's worst
hold slack is +15.1 ps at FF and its worst setup slack +1,455 ps at SS, with ``scan_en`` and the
reset pins referred to every clock that they reach (the run's effective constraints list
``scan_en`` against ``clk_core``, ``clk_fabric`` and ``tck``). The drop of both levels at 1.25
times full load (``make ir-drop-c0``)::

    VDD: top 1.215% + slice 0.439% = 1.654% at full load, 2.067% at 1.25 times full load (limit 3%)
    VSS: top 0.791% + slice 0.411% = 1.202% at full load, 1.502% at 1.25 times full load (limit 3%)

Slice, from the run's log::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  corners      14 of 14 items passed
    PASS  rtl          6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       15 of 15 items passed
    PASS  sdc          29 of 29 items passed
    PASS  power        3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tpe_slice_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Top, from the run's log::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    13 of 13 items passed
    PASS  bench        17 of 17 items passed
    PASS  frozen       4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  macros       7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  corners      14 of 14 items passed
    PASS  power        5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       33 of 33 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          31 of 31 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tpe_top_c0: 30 passed; not applicable: antenna, rebuilt, faults, record

Release runs
------------

After the records, ``signoff run signoff/LEVEL.toml --release`` on the same build (in folders of
their own) gave::

    SIGNOFF PASS tpe_slice_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed
    SIGNOFF PASS tpe_top_c0: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  record       21 of 21 items passed

The slice's release run took 56 min on 4 threads beside the top's record run, and the top's
78 min on 10 threads.

Survivors
---------

Slice (27 of 30, control 20 of 20):

- 2: the retire condition's guard of a held install, inverted for entry 3 only (a netlist mutant
  of one comparator, ``install_entry == 3``). ``install_hold`` fails on the RTL form of the same
  change, which lets every entry retire with its install held, in the simulator and in the
  sign-off's Verilator build, and on a copy whose guard protects the wrong entry. It does not reach
  entry 3: an entry number is taken lowest first, so entry 3 needs three live entries when it is
  created, and with three live entries the slice's credit rule stops the lookups that hold the
  install, which then lands before the entry's map write returns. Shapes of the stream with three
  lead writes 14 to 26 cycles ahead either gave entry 0 or let the install land (the run reports
  that as a gap and fails rather than passing idle). It stays a listed miss.
- 19: ``queue_index_next[54]`` of pool 0's release queue stuck at 0, and 21: ``!failed[i]``
  stuck at 1 in the scoreboard's search, as in earlier draws of the slice.

Top (28 of 30, control 19 of 20, one set aside by the command's rule):

- 7: one bit of a slice's fill-busy OR inverted, and 22: one bit of a directory SRAM's write data
  in its BIST mux, as in earlier draws of the top.
- 109 (control): ``head[i] <= pop_next`` not made when a request joins the loader's entry in the
  cycle of a pop that is not its last. The head of an entry is read only when the entry is loaded,
  the loader holds its entry until the list is empty, and a request that joins an empty list sets
  the head anew, so the missed update is never read. This is argued here, not proved.

Not run
-------

DRC ran on the command's draw of
windows only (44 of the slice's 216, 408 of the top's 2,040). The hand-off of both C0 levels was
built (``make handoff``) and read back (``make handoff-check-c0``): func setup and hold +37.65 and
+16.84 ps at the slice and +32.25 and +15.18 ps at the top, against the final reports' +37.7,
+16.8, +32.2 and +15.2 ps.
