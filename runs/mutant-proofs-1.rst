mutant-proofs-1: proofs of the surviving mutants
================================================

``make mutant-proofs`` (``python3 -m pytest -q tests/test_mutant_proofs.py``) ran on the working
tree at commit ``1afea6b``, on one core, beside a sign-off run: 20 passed and 1 expected failure
(xfail, strict) in 6 min 59 s, largest process 1.48 GB. CI runs the same file beside its other
steps.

Each case runs a property job (``tests/formal/*.sby``) or the project's equivalence target
(``make lookup-equiv``) on a copy of the RTL, and counts only a decided result: an error, a
time-out or an undecided induction fails the case. Each proof that passes has a case beside it
that must fail, on a planted fault or with the environment taken away, and each of those was
seen to fail in this run with the named assertion or port. The proofs hold under the
environment that their jobs assume, which the table names; the sign-off command's mutant check
does not read them, so its counts are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 40 28 16

   * - Survivor
     - What was proved
     - Case that must fail, and what failed
     - Result
   * - slice 16, top 2 (a bit of the release queue's fourth entry)
     - The queue holds at most three releases, so its fourth entry is never read
       (``release_queue.sby`` queue, PDR). It assumes that releases are spaced and never meet an
       allocation, which ``release_queue.sby`` spacing proves on the scoreboard (PDR).
     - Without the spacing the queue reaches four (``queue_below_four`` at step 10); with the
       scoreboard's range kept valid after a change the spacing fails (``release_spacing``);
       with the second entry free the head changes (``head_unchanged``).
     - unreachable, proved
   * - slice 18 (``!failed[i]`` stuck at 1 in the search)
     - A failed entry never reaches the match vector (``failed_search.sby`` match, PDR).
     - The retirement of a failed entry does change (``retirement_unchanged``), and the mutant's
       fetch stream at the fill port differs from the original's within 20 cycles
       (``fetch_stream_unchanged``, BMC): the fetches carry other entry numbers.
     - observable, open
   * - slice 28 (``slot_valid[0]`` stuck at 1 in the slot choice)
     - The mutant takes slots 1 to 31 and then 0, and runs as the original with every slot
       number renamed; outputs are equal (``waiting_slot.sby``, k-induction, 2 min 14 s). It
       assumes that a request never finds the waiting table full (Taconite-TPE interface,
       section Requests that meet) and that an attach names one entry, which the attach proof
       shows.
     - A mutant that always takes slot 0 differs at the outputs (``outputs_equal``).
     - equivalent, proved
   * - slice 90 (``waiter_valid`` stuck at 1 in the finish)
     - The replay engine's finish is the same with and without the waiter term
       (``scoreboard_finish.sby``, PDR).
     - With a pop that does not set the waiter, the finish changes (``finish_unchanged``).
     - equivalent, proved
   * - top 22 (bit 7 of the directory's functional write data inverted)
     - The lookup with directory bits 27 to 0 forced to 0 equals the lookup's text
       (``make lookup-equiv``), and a BIST run reads only rows that it wrote itself
       (``directory_bist.sby``, PDR, 2 min 4 s).
     - With bit 28 forced to 0 as well the lookup differs at ``cmd_pool``; a BIST run that
       starts with its reading element reads a row of functional data
       (``read_after_own_write``).
     - unread, proved
   * - top 7 (``fetch_want[1]`` inverted in ``|fetch_want``)
     - not proved; argued in ``runs/mutants-1.rst`` to change power only, by holding slice 5's
       clock gate open while its registers' inputs are idle
     -
     - open
   * - grade slice 4 (``search_hit[i] = live[i]`` stuck at 0)
     - The attach proof (``attach_target.sby``) holds on the RTL: live entries that have not
       failed hold distinct extents, and an attach names exactly the entry that holds its extent.
     - With entry 0's search stuck at no hit, the bounded case fails at step 6
       (``match_is_holder``): a lookup of entry 0's extent takes a second entry.
     - caught by the proof, not by the bench

Slice 18 stays a listed miss: the mutant is reachable and changes the entry numbers on the fill
port, which the bench does not compare, and the case that would show the retirement unchanged is
kept as an expected failure. Grade slice 4 is caught by the attach proof's bounded case, but the
grade's bench may differ from the released one only by the full-miss bound (review row G1), so
the grade's sign-off draw still counts it as a survivor (26 of 30, at the bar).

Times above 2 s, from ``--durations``::

    134.15s test_slot_order_is_a_renaming
    124.19s test_bist_reads_only_rows_it_wrote
     41.84s test_slot_zero_for_every_request_fails
     18.52s test_failed_entry_mutant_changes_fill_port
     14.92s test_failed_entry_retirement_counterexample
     14.43s test_failed_entry_retires_as_before
     13.38s test_bist_starting_with_a_read_fails
      5.17s test_lookup_reads_directory_bit_28
      4.91s test_attach_fails_with_entry_search_stuck_at_zero
      4.10s test_lookup_ignores_directory_bits_27_to_0
