signoff-slice-2: the routed slice after the slew repair
=======================================================

The slice was rebuilt from a clean build folder with the route and ECO stages of ``route-2``,
which repair slew and load on the global route and on the extracted wires. That resized two
instances of the slice against ``signoff-slice-1``. The whole sign-off command was run on it
(``signoff run signoff/tpe_slice.toml -j 8``, commit ``659d157``, 17 minutes). Every check passed
but the mutant score, so the verdict is SIGNOFF OPEN with the mutant row of ``signoff/pending``::

    OPEN  mutants      1 of 2 items passed, 1041 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN tpe_slice (not signed off): 27 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - signoff-slice-1
     - signoff-slice-2
   * - setup slack, SS (ps)
     - at least 0
     - +38.9
     - +38.1
   * - hold slack, FF (ps)
     - at least 0
     - +16.8
     - +16.8
   * - clock skew (ps)
     - part of 100 flat
     - 17
     - 17
   * - static IR drop at full-load power
     - 0.5%
     - 0.433%
     - 0.433%
   * - router violations, DRC markers beyond the stock rules, LVS
     - none
     - 0, 0, pass
     - 0, 0, pass (44 of 216 windows)
   * - lines and branches covered
     - 90%, 90%
     - 99%, 96%
     - 99.6%, 99.3%
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 23 of 30, 19 of 20
     - 22 of 30, 19 of 20

The RTL is that of ``signoff-slice-1``, and the bench has gained phases aimed at the survivors
since then, yet one mutant fewer was caught. A mutant whose proof is still undecided after about
a minute counts as a survivor, and this run shared the machine with other jobs, which may
account for it. The earlier run's mutant list was not kept, so this is not confirmed.

The survivors are in the allocators' summaries and release queue
(``pool[3].allocator.summary[61]``, ``pool[0].allocator.queue_index_next[54]``,
``pool[1].allocator.active_single``), the scoreboard's search, slot and waiter logic
(``search_hit``, ``slot_valid[0]``, ``waiter_valid``), the lookup's room count
(``lookups_in_flight[0]``) and the fill key (``fill.fetch_key`` bit 29).
