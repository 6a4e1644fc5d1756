==========================
Taconite-TPE design review
==========================

The plan was reviewed twice before design work, from the requirements and the
plan alone, and only faults that could be shown with a concrete case were kept.
Rows R1 to R18 come from the first review and rows S1 to S6 from the second.
Rows M1 to M3 come from the protocol models (Taconite-TPE models, sections
Results and Decisions), and rows D1 to D9 from checking the RTL and layout against
Taconite-TPE specification and Taconite-TPE interface. Rows E1 to E3 come from a
review of ECO-1 (Taconite-TPE specification, section ECO-1) against the
released RTL and documents, before the patch was written; their bench runs are
those of the patched bench. Rows G1 to G3 come from a review of the 1 GHz
speed grade, and their bench runs are those of the grade's bench. Rows S1 to
S6 of `Spare cells and ECO-2 review (B0 and B1)`_ come from a review of B0's
spare cells and of ECO-2 (Taconite-TPE specification, section ECO-2), and
their bench runs are those of B1's bench. They are cited with that section's
name, since the rows of the second review carry the same names. Bench runs are named by
their ``test=`` argument (Taconite-TPE specification, section Verification),
the Murphi models by file with the names of their counterexample cases in
``tests/cases/model_counterexamples.txt``, and the project's own checks by
their purpose. Every bench run fails if a read is issued to an address with a
write outstanding, and in a four-state simulator if a control output is
unknown after reset.

Closed
======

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
     - ``model/tpe_protocol.m`` (``replay_order``), ``same_extent`` (W-U-W,
       W-R, four first writes)
   * - R2
     - A write one cycle behind an unmap of the same extent reads the way
       before the invalidate lands and is told the freed P. Two unmaps back
       to back free P twice.
     - serious
     - A change on a hit takes a scoreboard entry at edge 7. A later lookup
       of the extent finds it by the scoreboard search, or by a bypass when
       the entry was created one cycle earlier. A lookup is held at edge 4
       in every cycle in which an install writes the ways (M1).
     - ``model/tpe_pipeline.m``, ``same_extent`` (U-W, U-U, a second access
       at each distance from 0 to 31 cycles)
   * - R3
     - A write installs E and retires. A lookup that read the ways earlier
       misses, fetches, and its read overtakes the map write, so E is
       allocated again.
     - serious
     - Every mapping change owns an entry until its B returns and every
       lookup that read the ways before its install has passed edge 7 (M2).
     - ``model/tpe_protocol.m``, ``model/tpe_pipeline.m``
       (``drain_before_retire``), every bench run, ``fill_errors`` and
       ``same_extent`` (responses returned out of order)
   * - R4
     - With one free bit per word, read-ahead and write-back share the
       bitmap port, so a pool allocates every other cycle, and a free into
       the active word is lost on write-back.
     - serious
     - Emptied words are not written back. Frees merge into the word
       registers, a free into a full word writes one-hot, others are queued
       read-modify-writes.
     - ``pool_empty`` (pool run dry, releases among allocations), and
       ``alloc_rate`` for the rate, which Releases 1.0 to 1.3 miss at one
       allocation per three cycles in a slice and C0 meets (row C1 of
       `C0 review`_)
   * - R5
     - The slice entry gate opens only on wake, so a reset, the sweep and a
       BIST run never clock the slice, which wakes later in its power-up
       state.
     - serious
     - The entry gate also opens for the reset pipeline, the sweep, BIST and
       a change of the start level.
     - every bench run in a four-state simulator, ``bist`` (ports idle). A
       random start state is not covered yet.
   * - R6
     - A fabric reset alone zeroes one side of a fill FIFO, so old requests
       replay and stale answers complete entries. A core reset alone lets
       late R beats meet reused IDs.
     - serious
     - Either reset freezes both sides and then resets every FIFO. A core
       reset holds the host port until the fabric side has drained. A fabric
       reset answers requests waiting on lost fetches with ERROR.
     - ``resets`` (each reset alone in mid-traffic, both at minimum length
       at 40 offsets behind a write)
   * - R7
     - A core reset clears the core's copy of the BIST start, sees an edge
       and starts BIST over live traffic.
     - serious
     - The last-value register loads from the synchronizer during reset,
       Test-Logic-Reset clears BIST_CTRL, and no credit is granted during a
       run or a sweep (D4).
     - ``bist`` (core reset with the start level high, then traffic)
   * - R8
     - With ready registered on both sides, up to five misses arrive after
       the last entry is taken, and nothing bounds the requests waiting on
       one extent.
     - serious
     - Credits, a waiting table of stated depth, and an entry and a slot
       kept back for every request in flight.
     - ``scoreboard_full`` (40 requests to one extent, a miss burst in one
       slice, hits beside waiting misses)
   * - R9
     - The entry gate's enable came from a register on the early branch, 250
       to 345 ps ahead of the balanced flops, which breaks the skew limit.
     - serious
     - ``wake`` comes from a balanced station register and the enable is
       timed as a gating check.
     - flat clock insertion and skew check (54.4 ps over every flop of
       both levels in ``flat-1``) and flat timing of both levels, in which
       the gating checks are met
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
     - The entry gate opens only for events and for work the slice holds.
       Entries that wait only on the fabric do not hold it open.
     - not covered yet (``idle`` and ``quarter`` give the activity, the
       ratio check is not written)
   * - R12
     - Fetches and map writes shared one spine stream, so a first write took
       two slots and the full-miss rate was 500 per 1,000 cycles.
     - serious
     - Separate streams and FIFOs. The specification states the full-miss
       bound set by the fill port.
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
     - The slices answer nothing. The top answers once, when the packet has
       been sent to all eight.
     - ``config``
   * - R16
     - A free pulse that is high when the entry gate closes is counted in
       each cycle.
     - minor
     - The pulse registers are clocked by ``clk_core`` and masked by the
       entry gate's enable.
     - ``config`` and ``pool_empty`` (free counts in the status records)
   * - R17
     - The trunk's east leg was planned on M7, which is vertical in this kit.
     - minor
     - The east leg runs on M6.
     - floorplan check, clock insertion and skew check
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
     - A queued free is classified when it runs: merged into a held word,
       one-hot into a full word. A word leaves the summary between the read
       and the write of its read-modify-write.
     - ``model/tpe_pipeline.m`` (``queued_free_classified_late``),
       ``pool_empty`` (releases among allocations)
   * - S2
     - An unmap arrives while the allocation's map write waits for B. The
       entry retires on that B, the backing map keeps E mapped to P, and P
       is later given to another extent.
     - serious
     - A late change is installed at once and asks for another map write,
       which is sent after the B. The entry retires only on a B with no newer
       change.
     - ``model/tpe_protocol.m`` (``late_unmap_rewrite``), ``same_extent``
       (unmap while the map write waits for B, backing map checked)
   * - S3
     - A fabric reset drops a map write whose allocation the host has been
       told. After eviction the extent reads as unmapped and P leaks.
     - serious
     - Each entry keeps its final state until B. After ``fill_abort`` every
       unacknowledged map write is sent again, and the entry stays live
       until its B.
     - ``model/tpe_protocol.m`` (``fabric_reset_reissue``), ``resets``
       (fabric reset with map writes outstanding, then eviction and a read)
   * - S4
     - After a core reset and a fresh pool base, an unmap of an extent from
       the old range releases the bitmap bit that now stands for a live
       extent.
     - serious
     - An unmap releases only an extent inside this slice's range of a
       pool's current base. Otherwise it only clears the mapping.
     - ``model/tpe_protocol.m`` (``unmap_outside_pool``), ``config`` (unmap
       of old extents after a core reset), ``same_extent`` (mappings outside
       the pools)
   * - S5
     - A TAP reset after a completed BIST run flips the start toggle, and the
       core starts BIST over live traffic.
     - serious
     - The start is a level in BIST_CTRL, and only its synchronized rising
       edge starts a run. The last-value register still loads during core
       reset.
     - ``bist`` (Test-Logic-Reset with the start level high, then traffic)
   * - S6
     - An ungated tree of up to 20% of full-load power meets the plan but
       alone exceeds the idle limit of 15%.
     - serious
     - Idle standard-cell power of both levels (ungated tree, ungated flops,
       leakage) is budgeted below 15%, with about 10% for the ungated tree.
     - not covered yet (the ratio check is not written)
   * - M1
     - The pipeline model passes without the stall of a lookup whose set and
       tag match a change in edges 5 to 7, because the change's entry stays
       live until every lookup that read the ways before its install has
       passed edge 7.
     - none
     - The stall is not built (R2). The model was run without it only at
       its own small size.
     - ``model/tpe_pipeline.m`` without the stall, ``same_extent``
   * - M2
     - The fill master's hold of a read behind a write to the same address
       never engages, because the scoreboard never sends such a read.
     - none
     - The hold is not built. The scoreboard rule of R3 alone keeps the
       read back.
     - ``model/tpe_protocol.m`` (asserts that the hold is never needed),
       every bench run
   * - M3
     - Pools whose base was never set all start at 0, so an extent mapped
       before a core reset can lie in a pool's range with its bit already
       free. Its unmap pulsed ``free_release``, and that pool's count rose
       to 131,073.
     - minor
     - The allocator reports a release only when it sets a bit that was
       clear, and ``free_release`` follows that report.
     - ``config`` (unmaps of extents never allocated, then a threshold of
       131,073 whose status record must show every count at 131,072)
   * - D1
     - Hits that all go to one slice. A credit is granted only while the
       free entries outnumber the outstanding credits and the lookups in
       edges 5 and 6, about nine at full rate, and 8 entries gave 890
       accepted per 1,000 cycles.
     - serious
     - ``SCOREBOARD_DEPTH`` is 10, the smallest depth that takes one lookup
       per cycle in a single slice.
     - ``hit_throughput`` (64 warm extents of one slice, 1,000 accepted per
       1,000 cycles)
   * - D2
     - A pool falls below its threshold, and a fabric reset arrives before
       the status record is written or answered. The record was lost.
     - minor
     - After a fabric reset alone, a pool below its threshold raises the
       record request again, and one record is written once the fill port
       is back.
     - ``resets`` (a fabric reset with the record's B outstanding, and one
       with its address handshake waiting, each giving exactly one record)
   * - D3
     - The fabric returns an R or B whose ID has no transaction outstanding.
       The fill master's outstanding count still falls.
     - minor
     - No fix. Such an answer breaks the AXI protocol, and the interface
       states that its effect is undefined.
     - none (outside the protocol)
   * - D4
     - BIST is started while the top holds credits, or a start edge arrives
       during a sweep.
     - minor
     - BIST is started with the request port idle. Credits held when a run
       starts stay valid, so a request already in a slice waits through the
       run and the sweep and is answered ERROR from the cleared directory.
       A start edge that arrives during a sweep is kept, and its run starts
       when the sweep ends.
     - ``bist`` (a run started with hits held in a slice behind held
       responses, at least one answered ERROR, and a start edge written in
       the sweep after a core reset)
   * - D5
     - BIST_STATUS is captured in the first ``tck`` cycle in which a slice's
       synchronized done bit is 1, and showed the previous run's fail bits.
     - minor
     - The done and fail bits that the TAP captures load on the same ``tck``
       edge from held data. A run made while ``tck`` is stopped is row C2 of
       `C0 review`_.
     - ``bist`` (every capture, one of them in the first cycle of done)
   * - D6
     - The TAP has no TRST, so in a four-state simulation of the synthesized
       top its state and ``tdo`` stayed unknown after every reset, where the
       RTL's case statement resolved them.
     - minor
     - The last TMS samples force Test-Logic-Reset on the fifth high sample,
       which the state diagram reaches anyway, and a high last sample clears
       ``tdo``, which no shift state allows.
     - the four-state reset runs of the RTL, the synthesized and the final
       netlists of the top; the TAP proofs (``tdo`` settles, and the forced
       state equals the diagram's after four edges)
   * - D7
     - Synthesis built each reset mux with a consensus term, so in ``func``
       and ``bist`` the raw reset pins reached registers and clock-gate
       enables that the synchronized resets clear.
     - minor
     - Each reset mux is an inverter and an AOI22 of the kit, kept apart in
       synthesis, so that a held ``test_mode`` cuts the pin.
     - the sign-off command's crossings check, with no crossing of kind
       ``other`` in ``func`` and ``bist``
   * - D8
     - The top's channels were 10.26 um, over the specification's 10 um.
     - minor
     - Channels of 36 cell rows (9.72 um); the host edge is read from the
       placed slices.
     - the floorplan check's channel rule, on every placed top
   * - D9
     - Synthesis of the slice warned that ``nonempty[engine_entry]`` in the
       scoreboard can read past entry 9, with ten entries and a 4-bit index,
       where simulation gives X and a netlist any value.
     - none
     - No change. Every read of the index is gated by ``engine_active``, and
       the index is below 10 whenever the engine is active.
     - the scoreboard index proof (unbounded, and failing with the bound
       lowered to 9 and on a copy without the engine's reset)
   * - E1
     - A pool's below flag falls (its threshold is written to 0, or releases
       lift its count to the threshold) and a fabric reset arrives while that
       record is in the crossing, in the fill master's request, on AW or
       waiting for B. The request after a reset was raised again only while a
       pool was below, so no record followed the reset, the host kept a last
       record that showed the pool below, and no record told it that the
       fabric side had been reset.
     - minor
     - After a fabric reset alone, a record is asked for whenever any pool
       has a nonzero threshold. It carries sequence number 0 and the current
       counts and flags, and every record asked for before the reset is
       merged into it. With every threshold at 0 a record in flight can still
       be lost, which Taconite-TPE interface, section Records after a reset,
       states.
     - ``status_resets`` (each reset alone with the recovery record in the
       crossing, in the request, on AW and waiting for B); the reference
       model's tests of release 1.1
   * - E2
     - A sequence counter gated by record issue sees no clock edge during a
       fabric reset, because ``fabric_freeze`` holds ``issue_status`` low, so
       its synchronous clear is never clocked in and the first record after
       the reset carries the old or an unknown number.
     - minor
     - The counter has its own gate, ``u_sequence_gate``, enabled by
       ``issue_status || rst_fabric``.
     - ``status_resets`` (number 0 in the first record after each fabric
       reset, also from a counter of all ones); the four-state reset runs of
       the ECO top's RTL, synthesized and final netlists, which read both
       records and fail with 8 unknown bits each when the gate opens for
       ``issue_status`` alone
   * - E3
     - The sign-off command's frozen check counts a released cell that the
       ECO removes as a placement change, and the plan listed only the added
       cells under ``except``, so the check would fail on the dead gates.
     - minor
     - The ECO's patch writes the removed released cells' names, with the new
       registers and clock gate, for ``except`` in the ECO's sign-off
       configuration, and they count in ``cells_removed``.
     - the frozen check of the ECO's sign-off run (16 removed and 9 added
       cells listed, every other start cell in place) and ``make
       eco1-frozen-check``
   * - G1
     - The full-miss bound of the bench does not hold at 1 GHz. With
       ``clk_core`` at 1.000 ns and ``clk_fabric`` at 1.666 ns the fill port
       carries at most 600 addresses per 1,000 core cycles, and ``workload``
       reaches 598, which the released bench's fixed minimum of 660 fails.
     - minor
     - The minimum is derived from the core and fabric periods (660 at
       1.111 ns, 594 at 1.000 ns) in a bench patch of the grade, its only
       test change, and the grade's limits hold
       ``bench_workload_accepted_per_kcycle`` to at least 594.
     - ``workload`` of the grade's bench at the slice and the top (598
       against 594), and the goal in the grade's limits
   * - G2
     - The plan's only fallback for the grade was a spine register in the
       top, while the find-first-free loop (+29 ps flat at 1.111 ns, so
       about -82 ps at 1.000 ns) and the tag compare after the SRAM read
       (240 ps of derated clock-to-output) set the grade. A swap to SLVT
       shortens a cell by 10 to 15% and leaves wires and the SRAM as they
       are, so the loop's path of about 1,050 ps may not close by swaps.
     - serious
     - The slice is tried first, at placement at 1.000 ns, and the share of
       wire in the loop is read before the top is started. After three
       recorded attempts at one class of paths, the grade may recode the
       find-first-free with its loop still in one cycle, or add a register
       after the map cache read or in the spine within the hit latency of
       11. The trial met 1.000 ns without either: synthesis at 1.000 ns
       built the loop about 85 ps faster in logic, and its wire is 5% of
       its delay.
     - run ``grade-1ghz-1`` (the slice trial, with each path's logic, buffer
       and wire delay) and the setup slack of the grade's sign-off runs
   * - G3
     - SLVT leakage was held to the idle ratio, while the quarter ratio binds.
       Full load is fill-bound at 600 M addresses per second in both grades,
       while the quarter-load run, paced in core cycles, rises by about 11%.
       From 63.7 mW full and 22.3 mW quarter the quarter ratio reaches about
       37% before any swap, and 40,000 cells swapped at about 65 nW each take
       it past 40% while idle stays near 9%.
     - serious
     - Swaps are held to both ratios, with a working budget of about 2 mW of
       added leakage over the block, a swap from RVT counting about forty
       times an RVT cell's leakage, against the grade's own full load. The
       grade's threshold stage swaps only cells of routed paths that miss
       setup, and it used no SLVT: the quarter ratio stayed at 34.74%.
     - the power ratio check on the grade's final netlists (``make
       own-checks-1ghz``, run ``own-checks-1ghz-1``: idle 4.64% and quarter
       load 34.74% of 69.58 mW) and the SLVT count of the cell check (0 at
       each level)

No row is open.

Spare cells and ECO-2 review (B0 and B1)
========================================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A spare flop marked dont_touch, as the other spares are, stops the
       clock tree builder at B0.
     - serious
     - Only the combinational spares and the tie cells are dont_touch. The
       spare flops are left to the clock tree, and the spare check confirms
       on the final DEF that each one kept its place, master, tied input and
       position in its chain.
     - the spare check (``tests/check_spares.py``, ``make spare-check-b0``)
       on B0's final DEFs, and B0's clock tree stage
   * - S2
     - The fill master's region has logic of both domains. With only
       ``clk_fabric`` spare flops there, a change to its ``clk_core`` side
       would have no spare flop of its domain in reach.
     - serious
     - The region holds ``clk_core`` spare flops as well as ``clk_fabric``
       ones, each stitched into its own domain's chain. Every logic cell lies
       within 25 um of a spare flop of its domain.
     - the spare check on B0's final DEFs
   * - S3
     - B1's frozen table did not hold the clock wiring, so a reroute of the
       changed nets could move clock wires without any check failing.
     - serious
     - B1 routes only the changed nets, with every other net held as special
       wiring, and splices the new wires in. The clock wiring check finds
       every clock net's wiring in B1 equal to B0's, and flat insertion and
       skew are equal in both.
     - the clock wiring check (``tests/check_clock_wiring.py``, ``make
       clock-wiring-b1``) and the flat clock insertion and skew check on B1
   * - S4
     - The kit has no 2-input mux, and a metal-only change cannot add a clock
       gate, so neither a select nor a register enable can be built as
       synthesis builds it.
     - minor
     - A select is an AO22 with an inverter, and a new register's enable is a
       hold term, an AO22 or AOI21 around a spare flop. The mix of spare
       cells was checked by a dry run that maps ECO-1's patch onto B0's
       spares.
     - run ``spare-dry-run-1`` (ECO-1's patch mapped onto B0's spares)
   * - S5
     - 99.8% of the slice's registers sit behind its entry clock gate.
       Ungated spare flops would add a clock net that runs while the slice is
       idle, and a slice fix with a register behind the gate (such as
       ``done_q <= install_q``) made from an ungated spare would sample a
       different value from the RTL one edge after the gate closes, failing
       equivalence.
     - serious
     - The slice's spare flops take the entry gate's output like every other
       slice register. Only the top's spare flops are ungated leaves of
       ``clk_core`` and ``clk_fabric``.
     - equivalence and the gated-flop share of B0's slice, and the spare
       check, which reports each slice spare flop behind ``entry_gate``
   * - S6
     - A pool's threshold is written to 0, its flag falls, and a fabric reset
       alone comes while that record is in flight. With every threshold at 0,
       Release 1.1 asked for no recovery record, so the record could be lost
       and the host kept a last record that showed the pool below (E1). A
       record with number 0 also follows a wrap of the sequence, so the host
       could not tell from the records that the fabric side had been reset.
     - minor
     - ECO-2, in Release 1.3 at stepping B1. After a fabric reset alone, the
       recovery record is asked for if a threshold has been written since
       the last core reset (``threshold_written``), and bit 84
       (``record_after_reset``) marks the first record after a fabric reset.
       Both registers are plain flops with a synchronous set or clear and no
       clock gate, so that each maps onto a spare flop.
     - ``status_recovery_zero``, ``status_no_threshold``,
       ``status_both_resets``, ``status_wrap_bit84``, and ``status_resets``
       with the expectations of stepping B1

No row of this review is open.

C0 review
=========

Rows C1 to C3 come from checks of Release 1.3 at its ports and in its
constraints, and each is repaired in C0 (Taconite-TPE specification, section
C0). Their bench runs are those of C0's bench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - Eight first writes to eight extents of one slice, whose words are
       cached unmapped, taken on consecutive cycles, are answered one per
       three cycles, 21 cycles from the first ALLOCATED response to the last.
       The replay engine loaded an entry only while idle, and each write has
       an entry of its own. Unmaps of different extents go at the same rate.
       With that mended, the burst still came two cycles apart, because each
       write's install held the next lookups at edge 4.
     - serious
     - The engine's loader takes the next ready entry in the cycle of the
       last take from the one before, and the taken request executes in the
       next cycle with its entry's state, so requests of different entries
       execute one per cycle. A lookup goes ahead of an install, which waits
       in its register for a free cycle of the ways' port, and its entry
       retires only after it lands.
     - ``alloc_rate`` (``FIGURE alloc_per_kcycle``, at least 1,000, and eight
       unmaps one per cycle) and the goal ``bench_min_alloc_per_kcycle`` in
       C0's limits; ``install_hold`` (an install held behind a stream of
       lookups past its entry's map write, then a read and a write of the
       extent, with the entry first 0 and then 1), which fails on copies
       whose retirement ignores the held install or guards the wrong entry;
       ``same_extent``, ``scoreboard_full`` and ``pool_empty`` for the order
       within an entry's list
   * - C2
     - A BIST run started just before ``tck`` stops, and ended while it is
       stopped, left the previous run's fail bits in BIST_STATUS. The fail
       bits were loaded only on a rising edge of the synchronized done bit,
       and the test clock never saw the done bit low.
     - serious
     - A slice's done bit goes to the test clock only after the test clock
       has shown it 0, so every completed run gives a rising edge there,
       whatever ``tck`` did while it lasted.
     - ``bist_tck_stop`` (a read-disturb fault found by a run of repeat 4
       made with ``tck`` stopped, after a clean run of repeat 1), ``bist``
   * - C3
     - In shift mode, the paths from ``scan_en`` into the ``clk_fabric`` and
       ``tck`` registers and clock gates, and from each reset pin through the
       ``test_mode`` bypass into the other domain, had no hold check, because
       the clock pairs' hold false paths apply in every mode and these inputs
       were referred to one clock.
     - serious
     - In shift mode ``scan_en`` is referred to all three clocks and each
       reset pin also to the other domain's clock, so every one of these
       paths has a hold check against its own clock.
     - the shift-mode hold check (``make shift-hold-c0``) and the sign-off
       command's timing check in shift mode
