==========================
Taconite-TPE design review
==========================

The plan was reviewed twice before design work, each time by reviewers who had
only the requirements and the plan and who reported only faults they could
show with a concrete case. Rows R1 to R18 come from the first review and rows
S1 to S6 from the second. All fixes are part of Taconite-TPE specification and
Taconite-TPE interface. Bench runs are named by their
``test=`` argument, the Murphi models by file, and the project's own checks
by their purpose.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - W1, U2 and W3 wait on one entry for an unmapped extent. Answered by
       opcode, W1 allocates P, U2 frees P and W3 is still told P, so P can be
       given out twice. A read behind W1 is told unmapped.
     - serious
     - Waiting requests are replayed in arrival order against the entry's
       running state, and only the final state is installed and written.
     - ``model/tpe_protocol.m``, ``same_extent`` (W-U-W, W-R)
   * - R2
     - A write one cycle behind an unmap of the same extent reads the way
       before the invalidate lands and is told the freed P. Two unmaps back
       to back free P twice.
     - serious
     - A lookup whose set and tag match an install or unmap between edges 5
       and 7 is held until that write lands.
     - ``model/tpe_pipeline.m``, ``same_extent`` (U-W, U-U, install-read)
   * - R3
     - A write installs E and retires. A lookup that read the ways earlier
       misses, fetches, and its read overtakes the map write, so E is
       allocated again.
     - serious
     - Every mapping change owns an entry until its B returns and every
       earlier lookup has passed. The fill master holds a read to an address
       with a write outstanding.
     - ``model/tpe_protocol.m``, ``fill_errors`` (reads returned ahead of
       writes)
   * - R4
     - With one free bit per word, read-ahead and write-back share the
       bitmap port, so a pool allocates every other cycle, and a free into
       the active word is lost on write-back.
     - serious
     - Emptied words are not written back. Frees merge into the word
       registers, a free into a full word writes one-hot, others are queued
       read-modify-writes.
     - ``pool_empty`` (one free bit per word, then back-to-back allocation)
   * - R5
     - The slice entry gate opens only on wake, so a reset, the sweep and a
       BIST run never clock the slice, which wakes later in its power-up
       state.
     - serious
     - The entry gate also opens for the reset pipeline, the sweep and BIST.
     - ``resets`` (random start), ``bist`` (ports idle), four-state reset
       simulation
   * - R6
     - A fabric reset alone zeroes one side of a fill FIFO, so old requests
       replay and stale answers complete entries. A core reset alone lets
       late R beats meet reused IDs.
     - serious
     - Either reset clears both sides of every FIFO. A core reset holds the
       host port until the fabric side has drained. A fabric reset answers
       requests waiting on lost fetches with ERROR.
     - ``resets`` (each reset alone, both at minimum length, each cycle of a
       crossing transfer)
   * - R7
     - A core reset clears the core's copy of the BIST start, sees an edge
       and starts BIST over live traffic.
     - serious
     - The last-value register loads from the synchronizer during reset,
       Test-Logic-Reset clears BIST_CTRL, credits stay at zero during BIST.
     - ``bist`` (core reset after a completed run), four-state reset
       simulation
   * - R8
     - With ready registered on both sides, up to five misses arrive after
       the last entry is taken, and nothing bounds the requests waiting on
       one extent.
     - serious
     - Credits, a waiting table of stated depth, and room kept back for
       every request in flight.
     - ``scoreboard_full``
   * - R9
     - The entry gate's enable came from a register on the early branch, 250
       to 345 ps ahead of the balanced flops, which breaks the skew limit.
     - serious
     - ``wake`` comes from a balanced station register and the enable is
       timed as a gating check.
     - clock insertion and skew check, flat timing
   * - R10
     - With SRAM clocks gated, Liberty gives about 15 mW for all macros at
       full load against 138 mW from the estimates, so the IR run is too
       light.
     - serious
     - Each macro instance gets 2.0 or 1.2 mW added in the slice limits.
     - sign-off power and IR checks at both levels
   * - R11
     - Keeping the slice clocked while misses wait gives 61 to 85% of
       full-load power at quarter load against 40%.
     - serious
     - The entry gate opens only for events, and waiting requests sit in
       gated flops.
     - idle and quarter power ratio check on ``idle`` and ``quarter``
   * - R12
     - Fetches and map writes shared one spine stream, so a first write took
       two slots and the full-miss rate was 500 per 1,000 cycles.
     - serious
     - Separate streams and FIFOs. The specification states the full-miss
       bound of 667 per 1,000 core cycles.
     - ``workload`` (prints its accepted rate)
   * - R13
     - A core reset frees every extent while the backing map keeps its
       mappings.
     - minor
     - The system configures fresh pools or clears the map after a core
       reset, and old extents are never released into a new range (S4).
     - ``config`` (fresh pool bases after a core reset)
   * - R14
     - The 18-bit free counts cross to ``clk_fabric`` and can change by up to
       8 in a cycle.
     - minor
     - Held data under a synchronized toggle, listed as a crossing.
     - sign-off crossing check
   * - R15
     - A configure packet reaches eight slices and could be answered eight
       times.
     - minor
     - The top answers once, after all eight have taken it.
     - ``config``
   * - R16
     - A free pulse that is high when the entry gate closes is counted in
       each cycle.
     - minor
     - The pulse registers are on the ungated clock.
     - ``pool_empty`` (free counts in the status records)
   * - R17
     - The trunk's east leg was planned on M7, which is vertical in this kit.
     - minor
     - The east leg runs on M6.
     - floorplan check (routing layers), clock insertion and skew check
   * - R18
     - The IR share of 1.6% top and 0.8% slice leaves the top short, since a
       rail's bumps are 70.7 um apart and the top's drop is near 1.6%.
     - minor
     - The share is 1.9% top and 0.5% slice.
     - sign-off IR check at both levels
   * - S1
     - Word 7 has only bit 5 free. A free of bit 9 is queued as a
       read-modify-write, word 7 is read ahead, bit 5 is allocated, and the
       queued operation then writes back the old word with bit 5 free. Bit 5
       is allocated twice.
     - serious
     - A queued free is classified when it runs: merged into the active or
       read-ahead word, one-hot into a full word. A word cannot be selected
       between the read and the write of its read-modify-write.
     - ``pool_empty`` (releases into words being read ahead)
   * - S2
     - An unmap arrives while the allocation's map write waits for B. The
       entry retires on that B, the backing map keeps E mapped to P, and P
       is later given to another extent.
     - serious
     - A late change updates the entry's state and sets a dirty flag. On B a
       dirty entry writes its state again, and the entry retires only on a B
       with no newer change.
     - ``model/tpe_protocol.m``, ``same_extent`` (unmap while the map write
       waits for B)
   * - S3
     - A fabric reset drops a map write whose allocation the host has been
       told. After eviction the extent reads as unmapped and P leaks.
     - serious
     - Each entry keeps its final state until B. After a fabric reset every
       unacknowledged map write is sent again before anything else for its
       extent.
     - ``resets`` (fabric reset with map writes outstanding, then eviction
       and a read)
   * - S4
     - After a core reset and a fresh pool base, an unmap of an extent from
       the old range releases the bitmap bit that now stands for a live
       extent.
     - serious
     - An unmap releases only an extent inside this slice's range of a
       currently configured pool. Otherwise it only clears the mapping.
     - ``config`` (unmap of an old extent after a fresh pool base)
   * - S5
     - A TAP reset after a completed BIST run flips the start toggle, and the
       core starts BIST over live traffic.
     - serious
     - The start is a level in BIST_CTRL, and only its synchronized rising
       edge starts a run. The last-value register still loads during core
       reset.
     - ``bist`` (TAP reset after a run and after a core reset),
       four-state reset simulation
   * - S6
     - An ungated tree of up to 20% of full-load power meets the plan but
       alone exceeds the idle limit of 15%.
     - serious
     - Idle standard-cell power of both levels (ungated tree, ungated flops,
       leakage) is budgeted below 15%, with about 10% for the ungated tree.
     - idle and quarter power ratio check, first on the first slice clock
       tree
