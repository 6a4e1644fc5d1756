Scoreboard depth trial
======================

The slice was synthesized at three scoreboard depths to choose
``SCOREBOARD_DEPTH`` within the allowed 8 to 32 entries. The specification
plans about 26,000 cells for a slice, and the depth that comes nearest is
taken. Every other setting was the flow's synthesis stage as committed, at
the slow corner with RVT and LVT cells.

.. list-table::
   :header-rows: 1

   * - ``SCOREBOARD_DEPTH``
     - cells
     - area with macros (um2)
   * - 8
     - 26,996
     - 9,621
   * - 16
     - 30,591
     - 10,204
   * - 24
     - 34,328
     - 10,762

Each entry costs about 460 cells, most of them in the search by volume and
virtual extent and in the entry's state. Depth 8 is 4% above the estimate
and was chosen. Eight slices then hold 64 entries, so at the fill port's
bound of 667 requests per 1,000 core cycles an entry may live about 96 core
cycles, which covers one fetch and one map write at the bench's fabric
latency. The workload run's accepted rate shows whether it holds.

The netlists came from the RTL at the commit that added the slice partition,
with the package's depth changed in a scratch copy. Nothing was placed.
