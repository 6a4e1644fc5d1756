bench-1ghz-1: the 1 GHz grade's bench at both levels
=====================================================

The 1 GHz grade runs the RTL of Release 1.1 with ``clk_core`` at 1.000 ns and
``clk_fabric`` unchanged at 1.666 ns. The fill port then carries at most 600
addresses per 1,000 core cycles. The ``workload`` run reaches 598 there,
which the released bench's fixed minimum of 660 fails (review row G1). The
grade's bench is ECO-1's patched bench with ``grade_1ghz/tb.patch`` applied
after it, which derives that minimum from the ``+period_ns`` argument and the
fabric period. Its integer form is the whole addresses of the bound, less 1%
rounded up: floor(1,000 x 1.111 / 1.666) = 666 gives 660, and
floor(1,000 x 1.000 / 1.666) = 600 gives 594. Nothing else in the bench
changes.

The slice is built from ``rtl/`` and the top from the ECO-1 copy. The slice's
bench runs the ECO-1 top around it, as Release 1.1 simulates the slice, and
every run of both levels has ``+period_ns=1.000``. Both levels were first run
with the first sign-off configurations of the grade (commit ``f5560c4``), one
after the other on 4 threads::

    signoff run signoff/tpe_slice_1ghz.toml --only lock,design,bench -j 4 --out build/grade_1ghz/signoff/bench-slice
    signoff run signoff/tpe_top_1ghz.toml --only lock,design,bench -j 4 --out build/grade_1ghz/signoff/bench-top

and again through ``make bench-1ghz``, which runs the same two commands, on
commit ``64581f3`` with the completed configurations. All four verdicts were
SIGNOFF PARTIAL with lock, design and bench passing and the same figures. The
bench took 90 s and 94 s in the first pass and 118 s and 128 s in the second.
Every run applied ``clk_core`` at 1.0 ns and printed BENCH PASS. The slice
gave::

    PASS  bench        15 of 15 items passed, 118 s
    figures: bench_window_start_ns=1070 bench_window_end_ns=4070 bench_workload_accepted_per_kcycle=598 bench_accepted_per_kcycle=1000 bench_hit_latency_cycles=10

and the top::

    PASS  bench        17 of 17 items passed, 128 s
    figures: bench_window_start_ns=1070 bench_window_end_ns=4070 bench_workload_accepted_per_kcycle=598 bench_accepted_per_kcycle=1000 bench_hit_latency_cycles=10

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal at 1 GHz
     - 900 MHz (``runs/signoff.csv``)
     - 1 GHz, slice
     - 1 GHz, top
   * - ``bench_workload_accepted_per_kcycle``
     - at least 594
     - 667
     - 598
     - 598
   * - ``bench_accepted_per_kcycle``
     - at least 1,000
     - 1,000
     - 1,000
     - 1,000
   * - ``bench_hit_latency_cycles``
     - at most 11
     - 10
     - 10
     - 10

The derived minimum was seen to act in the simulator on a scratch copy of the
grade's bench, built with Verilator outside the sign-off command, in which the
workload's fabric is ready 80% of the time instead of always. Its ``workload``
run failed at both periods::

    +period_ns=1.000  BENCH FAIL 4402.5 ns: 410 full misses accepted per 1000 cycles, short of the fill port's bound of 594
    +period_ns=1.111  BENCH FAIL 4782.2 ns: 460 full misses accepted per 1000 cycles, short of the fill port's bound of 660

The grade's bench itself, from the top's build above, gave 667 and BENCH PASS
with ``+period_ns=1.111``, the figure of Release 1.1.

The goals were not judged, because ``--only`` left the goals check out, so the
figures above are compared with the locked limits by hand. Coverage, mutants,
gate-level runs and every check of the layout were not run, and the released
benches were not run again.
