signoff-top-3: the routed top under the whole sign-off
======================================================

The top of ``route-4``, on the slice of ``signoff-slice-3``, was run through the whole sign-off
command (``signoff run signoff/tpe_top.toml -j 8``, commit ``c63cc5a``, 52 minutes). Every check
of the design passed. The verdict was SIGNOFF FAIL on the record check alone, because
``runs/signoff.csv`` had no row for the top yet::

    PASS  drc          3 of 3 items passed, 3093 s
            note: the deck ran on 416 of the die's 2080 windows; --seed draws others
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tpe_top: run once with --record, and commit it
    SIGNOFF FAIL tpe_top (not signed off): 29 passed; failed: record

The run before it (``signoff-top-2``, on ``route-3``) was ended by the machine's out-of-memory
killer after 14 minutes, while other jobs held about 25 GB. It had passed its first 18 checks and
had shown that the pending rows of the netlist simulation and power no longer applied. The
drop of ``route-3`` was then measured in a partial run (``route-4``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - setup slack, every mode, SS (ps)
     - at least 0
     - +48.9
   * - hold slack, every mode, worst corner (ps)
     - at least 0
     - +13.8
   * - static drop at full-load power, VDD and VSS
     - 1.9%
     - 1.26%, 0.83%
   * - power at full load, with each slice's own figure (mW)
     -
     - 222.2
   * - router violations, DRC markers beyond the stock rules, LVS
     - none
     - 0, 0, pass
   * - lines and branches covered
     - 90%, 90%
     - pass (99.4%, 96.3% in the bench's own run)
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 26 of 30, 17 of 20
   * - die
     -
     - 392.256 x 511.920 um

What the run left out or estimated, as its notes say:

- The slack check times the slices by their Liberty views, not flat. The flat timing of both
  levels is the project's own check (``flat-1``, ``route-4``).
- LVS traces the GDS's metal and vias to the cells' pins, since the kit has no LVS deck, and does
  not look inside the slice, whose own run checks it.
- DRC ran on 416 of the die's 2,080 windows of 10 um. 375,850 markers lie in the 14 rules that
  stock blocks break too, and are not judged.
- The equivalence of the netlist with the RTL rests on 20,000 random cycles for 6 of its 30,338
  compare points (``u_free_counts.change``).
- The drop and power take each slice at the 27.04 mW of its own run, and the SRAMs at their
  estimates, so both are estimates. The activity comes from a run without cell delays.

The surviving mutants are in the release queues of the allocators (``queue_index``, ``pop``),
the fill's busy term, a pointer synchronizer of a fill FIFO that never nears full, the BIST
write data of a directory SRAM, the pool select of the scoreboard and an allocator's free port.

signoff-top-4
-------------

The same layout and configuration were run through the whole command again with ``--record``
(commit ``728d817``, 60 minutes), which wrote the top's main figures into ``runs/signoff.csv``.
Every check passed again, with the same figures, and the verdict was::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The mutant score was 26 of 30 again, with 17 of 20 in control logic.
