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
   * - 10
     - 28,341
     - 9,814
   * - 16
     - 30,591
     - 10,204
   * - 24
     - 34,328
     - 10,762

Each entry costs about 460 cells, most of them in the search by volume and
virtual extent and in the entry's state. Depth 8 comes nearest the estimate
and was taken first, but it cannot hold one lookup per cycle in one slice.
The slice grants a credit only while its free entries cover every credit
that the station holds and every lookup in edges 5 and 6, and a stream at
full rate keeps about nine requests in flight. A bench run that sent every
hit to one slice accepted 890 requests per 1,000 cycles at depth 8 and 1,000
at depth 10, so depth 10 (28,341 cells, 9% above the estimate) is the
smallest that meets the requirement and was chosen.

The same runs showed that the fill master sized its table of read lanes as
eight times the depth, while it indexes the table by slice and the entry's
binary number, so a depth that is not a power of two lost the lane of slices
5 to 7 and returned the wrong half of the read data. The table now has
eight times the next power of two.

The netlists came from the RTL at the commit that added the slice partition,
with the package's depth changed in a scratch copy. Nothing was placed.
