mutants-1: better tests for the surviving mutants
=================================================

The bench was given new checks for the mutants that survived the sign-off
command's default draw at both levels. The RTL was not changed. Both levels
were measured with the command's lock, design, bench, coverage and mutant
checks on 4 threads, on a copy of commit ``43e4103`` with the bench of commit
``5605c85`` (the RTL of ``43e4103`` already holds the TAP that resets after
five TMS samples and the reset muxes built from kit cells)::

    signoff run signoff/tpe_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/slice-1
    signoff run signoff/tpe_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/top-1

Both verdicts were SIGNOFF PARTIAL with every check run passing. The slice's
mutant check reported::

    PASS  mutants      2 of 2 items passed, 392 s
            note: survivor 16 (all): rtl/tpe_allocator.sv:272: pool[0].allocator.queue_index_next[54] stuck at 0
            note: survivor 18 (all): rtl/tpe_scoreboard.sv:170: '!failed[i]' stuck at 1, in the logic of scoreboard.search_hit
            note: survivor 28 (all): rtl/tpe_scoreboard.sv:205: scoreboard.slot_valid[0] stuck at 1 as the condition of 'new_slot = SW'(s);'
            note: survivor 90 (control): rtl/tpe_scoreboard.sv:372: scoreboard.waiter_valid stuck at 1 in '!waiter_valid'

and the top's::

    PASS  mutants      2 of 2 items passed, 982 s
            note: survivor 2 (all): rtl/tpe_allocator.sv:285: u_slice0.pool[2].allocator.queue_index[43] stuck at 0
            note: survivor 7 (all): rtl/tpe_slice_fill.sv:163: u_slice5.fill.fetch_want[1] inverted in '|fetch_want'
            note: survivor 22 (all): rtl/tpe_sram_256x32.sv:26: u_slice3.directory.sram.wdata[7] inverted in 'bist_sel ? bist_wdata : wdata'

A third run, ``top-0``, measured the top before the change, with the bench of
``43e4103`` on the same RTL and the same command (``--out
build/signoff/top-0``). The slice's figures before are those of
the CI run of the bench of ``fdf2ee5`` in the working build
(``ci-tpe_slice``), whose RTL the slice still has.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Slice before
     - Slice after
     - Top before
     - Top after
   * - mutants caught, all
     - 26 of 30
     - 26
     - 27
     - 26
     - 27
   * - mutants caught, control
     - 14 of 20
     - 19
     - 19
     - 17
     - 20
   * - lines and branches covered (%)
     - 90, 90
     - 99.6, 99.3
     - 99.6, 99.3
     - 99.4, 96.5
     - 99.4, 96.5

The bench's twelve runs took 17.0 s in ``top-1`` and 18.1 s in ``slice-1``
against a limit of 40 s. Run alone, ``pool_empty`` grew from 5.2 s to 8.2 s
and the whole bench from 14.4 s to 18.2 s. The top's draw on this RTL differs
from the one before the TAP change by two mutants of the TAP and the reset
mux, both caught by runs that existed before (``bist`` and ``hit_latency``).

The goal of 28 of 30 at each level was not reached. Every mutant of the draw
that changes a response, a fill transaction or a rate that the specification
bounds is now caught. Of the three left in each level's draw, two are argued
below to be unreachable or equivalent, and the third changes only timing
(slice) or power (top).

New checks
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Mutants caught
   * - ``workload``
     - Fails when fewer than 660 full misses are taken per 1,000 cycles, the
       full-miss bound of 667 less 1% for the window.
     - Top 20, bit 1 of the first stage of the read-response FIFO's read
       pointer synchronizer inverted. The fill side then sees the FIFO
       fuller than it is and drops ``fill_rready``, and the rate falls to
       592.
   * - ``pool_empty``
     - Four pools run dry at once instead of one (slice 5 pool 1, slice 0
       pool 1, slice 3 pool 0 and slice 6 pool 3), and the dry slices' other
       pools must still allocate.
     - Slice 2, a find-first fault in group 7 of the pool 3 summary, which a
       pool reaches only past word 111. Top 106, the scoreboard's pool
       select reading pool 1's ready flag for pool 0 in slice 0, which hangs
       there.
   * - ``pool_empty``
     - The release and allocation steps are repeated in every dry pool. Then
       one bit goes back into each of three full words, which are read ahead
       and held, a second bit is merged into the first of them, and two bits
       go into a fourth word as a one-hot write and a read-modify-write. The
       six bits must come back as six allocations, and the seventh write
       finds the pool empty.
     - Top 93, the release queue shifting when it does not pop, which
       corrupts every read-modify-write in slice 3 pool 0. Top 108, a merge
       into a held word that also rewrites the word and lists it again, in
       slice 0 pool 1.
   * - ``pool_empty``
     - Each low-water record is compared with all four free counts and below
       flags of the reference, instead of two counts written in the bench.
     - None in this draw. It holds the four dry pools to the reference.

Each check was seen to fail on the mutant it names in the command's own
mutant runs, and to pass on the RTL there and in runs of the unmutated bench
with three other seeds and random flop values. The first lines of the failing
runs are::

    top 20:    BENCH FAIL 4528.6 ns: 592 full misses accepted per 1000 cycles, short of the fill port's bound
    top 108:   BENCH FAIL 135495.5 ns: tag 28a: extent 0141972 allocated again while mapped by volume 02 vext 00821809
    top 93:    BENCH FAIL 135496.6 ns: tag 28b: extent 004ffc5 allocated again while mapped by volume 01 vext 0081fe2d
    slice 2:   BENCH FAIL 48146.8 ns: tag 00f: extent 0358000 allocated again while mapped by volume 04 vext 00800006

Top 106 hangs, and its run ends with writes to slice 0 unanswered after 5,000 quiet cycles.

Survivors left
--------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason it survives
   * - slice 16, ``queue_index_next[54]`` of pool 0 stuck at 0, and top 2,
       ``queue_index[43]`` of slice 0 pool 2 stuck at 0
     - Both are bits of the fourth entry of an allocator's release queue,
       which only matters when the queue holds four releases. A release is
       executed only in a cycle in which the scoreboard's extent range is
       valid, and that range is invalid in the cycle after any change of
       state, so releases reach an allocator at most every second cycle, and
       every third when an allocation lies between them. A read-modify-write
       takes two port cycles, and a read-ahead takes the port from a queued
       release only after an allocation has emptied a word, which costs the
       scoreboard the cycle that it would spend on a release. The queue
       therefore does not grow past one or two entries. A copy of the bench
       that watched all 32 allocators' queues saw at most one entry in every
       run, before and after the change.
   * - slice 18, ``!failed[i]`` stuck at 1 in the scoreboard's search
     - The search result of a failed entry is masked by ``~failed`` before
       any request attaches to it, so the mutant only keeps a failed entry
       from retiring in a cycle in which a lookup of its extent is searched.
       That delays the entry's retirement and changes no response, map write
       or install. The specification bounds no miss latency or entry count
       that would show it.
   * - slice 28, ``slot_valid[0]`` stuck at 1 in the choice of a free waiting
       slot
     - Equivalent. Slot 0 is then skipped while another slot is free, and
       taken by the default value of the choice when it is the last free one.
       Which free slot holds a request is not visible, and the table's room
       is counted separately.
   * - slice 90, ``waiter_valid`` stuck at 1 in ``!waiter_valid`` of the
       replay engine's finish
     - Equivalent. It differs only when the engine is active, its list is
       empty and no waiter is held. A waiter is held from the cycle after
       each pop, and the list is not empty from the load until the last pop,
       so the engine always finishes in the cycle in which its last waiter is
       done, with or without the mutant. A trial run that ended lists with an
       allocating write and an unmap did not catch it, as this predicts.
   * - top 7, ``fetch_want[1]`` inverted in the slice fill's busy term
     - Changes power only. The scoreboard's busy term already holds
       ``|fetch_want``, so the slice's clock gate is open whenever entry 1
       wants a fetch. Otherwise the mutant holds the gate of slice 5 open,
       which clocks registers whose inputs are idle.
   * - top 22, bit 7 of a directory write inverted
     - Equivalent. Bits 27 to 0 of a directory entry are stored but never
       read (Taconite-TPE specification, section Directory entry), and a
       BIST run writes every row in its first element before it reads any.
       The command's rule that sets aside reads that no output uses did not
       finish on the whole top.

Not checked and weak points
---------------------------

- The arguments for the release queue, the failed entry's search and the
  waiter are reasoning on the RTL with a measurement, not proofs.
- The dry pools cover four of the 32 allocators. A fault in another
  allocator that only loses free bits is still seen only by the free counts
  or by a later double allocation.
- The bench's comment that the release bursts of the ``config`` run fill the
  release queue did not hold, since the queue never held more than one
  release there. The comment now says so. Entries 2 to 4 of every release
  queue are therefore not exercised by any run.
- The full-miss check assumes the bench's fabric, which answers within 1 to 3
  ``clk_fabric`` cycles. It reached 667 with every seed tried.
