signoff-slice-1: the routed slice
=================================

The slice was taken from placement through its clock tree, post-tree repair
of setup and hold at the slow and fast corners, global and detailed routing,
a scripted ECO stage, fill and the GDS merge, and the whole sign-off command
was run on the result (``signoff run signoff/tpe_slice.toml``, all checks,
every mode at the slow, typical and fast corners). Every check passed except
the mutant score, so the verdict was SIGNOFF FAIL::

    mutants  fail  76.667 % (at least 85), 23 of 30 caught
                   95 % (at least 70), 19 of 20 caught

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - setup slack, SS (ps)
     - at least 0
     - +38.9
   * - hold slack, FF (ps)
     - at least 0
     - +16.8
   * - clock insertion, SS (ps)
     - own tree of the slice, about 345 in the budget
     - 226
   * - clock skew (ps)
     - at most 100 (flat, both levels)
     - 17
   * - static IR drop at full load
     - 0.5%
     - 0.433%
   * - power at full load, with the macro estimates (mW)
     -
     - 27.04 (20.42 of it macros)
   * - router violations, DRC, LVS
     - none
     - 0, 0, pass
   * - die
     -
     - 176.256 x 117.720 um, 55.2% utilization

The survivors are a bench matter: stuck bits deep in the allocators'
summaries and release queues, the scoreboard's slot and waiter state, and
the fill key, which the runs reach but whose effect does not show at the
ports within their length. They stand in ``signoff/pending`` and are the
next work on the bench. The figures come from the flow's scripts as
committed in ``f6e9891``, on the RTL of ``1220767``; the run's figures are
in ``runs/signoff.csv``.
