signoff-slice-3: the slice signed off
=====================================

The routed slice of ``signoff-slice-2`` was run through the whole sign-off command again with
the bench phases added since then for the surviving mutants (``signoff run
signoff/tpe_slice.toml -j 8``, commit ``86d7f4c``, 18 minutes). The layout is the same. Every
check passed::

    PASS  mutants      2 of 2 items passed, 1046 s
    SIGNOFF PASS tpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - setup slack, SS (ps)
     - at least 0
     - +38.1
   * - hold slack, FF (ps)
     - at least 0
     - +16.8
   * - clock skew of the slice (ps)
     - part of 100 flat
     - 17
   * - static IR drop at full-load power
     - 0.5%
     - 0.433%
   * - router violations, DRC markers beyond the stock rules, LVS
     - none
     - 0, 0, pass
   * - lines and branches covered
     - 90%, 90%
     - 99.6%, 99.3%
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 26 of 30, 19 of 20

The mutants newly caught are the response queue's room count (``lookups_in_flight[0]``), the
search of the tenth scoreboard entry, bit 29 of the fetch key and the active word's single-bit
test. The survivors are the find-first priority of pool 3, which needs thousands of allocations,
the fourth entry of a release queue, which the replay rate never fills, a failed entry that
retires one cycle later, and two whose changed state is not reached (a free slot chosen in
another order, and a waiter flag held set).

The bar is met with no margin (26 of 30). A mutant whose proof is still undecided after about a
minute counts as a survivor, so a run on a heavily loaded machine can score lower, as
``signoff-slice-2`` did.

Not checked by this run: the slice's flat timing inside the top, which ``flat-1`` and the top's
runs cover.
