bist-netlist-1: memory BIST through the TAP on the final netlists
=================================================================

``make bist-netlist`` ran the memory BIST of all eight slices through the TAP on the final
netlists of ``route-4`` (``60d44c9``). The top's ``8_final.v`` was simulated with the slice's
``8_final.v`` in each of its eight instances, the kit's cell models and the project's SRAM
models. That is 36,639 cells in the top and 34,151 in each slice, 309,847 in all, without fill,
tap and decap cells. The bench and its generator are at ``774de6a`` and the make target at
``b38f010``, where the flops and latches started from a random known state (seed 1). The run
used the core clock at 1,111 ps, the fabric clock at 1,666 ps and ``tck`` at 10 ns, with
``scan_en`` and ``test_mode`` at 0 and the host and fill ports idle (the ``bist`` mode). Each
run followed the procedure in Taconite-TPE interface, section Test access port. The TAP was
reset by ``tms`` while the core and fabric resets were held, and IDCODE was read. After the
sweep BIST_STATUS read zero. BIST_CTRL was written with start 0 and then with start 1 at repeat
count 1, and BIST_STATUS was read until bit 80 rose, with the fail bits taken from the same
capture.

The algorithm is the SRAM form of March-SONOS after *Investigation on disturbance
characteristics and test algorithm of SONOS embedded flash memory*, sections 3.3 and 4, as
given in Taconite-TPE specification, section Memory BIST.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Planted fault
     - Exit
     - All done read after (core cycles)
     - Memories passing
     - Wall time
     - Peak memory
   * - 1
     - none
     - 0
     - 5,185 (run 4,096, 6 polls)
     - 72 of 72
     - 7.1 s
     - 1.61 GB
   * - 2
     - slice 5, memory 6 (bitmap of pool 2), row 147, bit 37 stuck at 1
     - 0
     - 5,185 (run 4,096, 6 polls)
     - 71 of 72
     - 3.5 s
     - 1.65 GB

The whole target took 31 s, of which the generator spent about 18 s reading the two netlists.
Each simulation ran on 2 threads, and earlier runs of the same target took 3.1 to 3.6 s each.
The all-done figure is bounded by the polling, because one read of BIST_STATUS takes 96 ``tck``
cycles (about 860 core cycles).

Every slice read done 1. Run 1 read every fail bit as 0. Run 2 read a single fail bit, bit 51
of BIST_STATUS (slice 5, memory 6), and the log check passed both::

    planted fault: slice 5 memory 6 (bitmap2) row 147 bit 37 stuck at 1
    slice 5: done 1, fail way0 0 way1 0 way2 0 way3 0 bitmap0 0 bitmap1 0 bitmap2 1 bitmap3 0 directory 0
    FIGURE bist_passing_memories 71
    PASS the planted fault is reported at slice 5 bitmap2 and nowhere else, 71 of 72 memories pass

.. list-table::
   :header-rows: 1

   * - Slice
     - Done, runs 1 and 2
     - Fail bits [8:0], run 1
     - Fail bits [8:0], run 2
   * - 0 to 4
     - 1, 1
     - 000000000
     - 000000000
   * - 5
     - 1, 1
     - 000000000
     - 001000000
   * - 6 and 7
     - 1, 1
     - 000000000
     - 000000000

Planted fault
-------------

The SRAM models already carry fault fields for a testbench. The bench sets them in the chosen
instance, here ``u_slice5`` and ``pool[2].allocator.u_bitmap.u_ram``, so both runs use the
models unchanged and no second model is needed. The fault is a stuck-at bit on the read port,
so bit 37 of row 147 reads 1 whatever was written. Row 147 is odd, so the background ``B`` is
0x5555_5555_5555_5555 there and bit 37 is 0 in it. Elements 1, 3, 4, 7 and 8 read ``B`` from
that row and each sees the fault. The slice number of every instance comes from the ties of its
``slice_id`` and each memory number from its instance name, both read from the netlists.

Other runs by hand
------------------

The slice's netlist alone, driven at its ports with ``slice_id`` 5, was run first. With no
fault it reached done 4,099 cycles after the start level rose with all fail bits 0, and with
the same fault it flagged memory 6 alone. The slice needs no random start, and the clean run
also passed from unknown flop values. On the whole block a directory fault (slice 2, row 0, bit 31 stuck at
0) was flagged at slice 2 memory 8 alone with start seeds 2 and 3 and with all flops starting
at 0 or at 1, and one in slice 0's directory with repeat count 15 and seed 7 (19,874 cycles, 23
polls). The log check was seen to fail on the real logs when told the wrong place::

    FAIL the log plants faults in slice 5 bitmap2, not in slice 4 bitmap2 alone
    FAIL a fault is planted in slice 5 bitmap2

Re-run on the TAP with the five-sample reset
--------------------------------------------

On ``route-4`` the runs need the random start. The TAP has no reset pin, and from unknown values
its gates keep the state unknown, so ``tdo`` reads x from the first Test-Logic-Reset on and both
runs fail::

    FAIL the run failed: BENCH FAIL 56.9 ns: tdo is x in TAP state TEST_LOGIC_RESET

``7afe3fd`` forces the TAP into Test-Logic-Reset after five samples of ``tms`` high and clears
``tdo`` while the last sample is high. The working build had no netlist of it yet, so the top
was built from ``df298ba`` in this check's own build folder up to its final netlist (1 min 52 s
and 2.4 GB on 2 threads, no router violations), beside the slice's unchanged final netlist. The
top then held 35,073 cells without fill, tap and decap cells. Since ``232f5bb`` the target
starts every flop and latch unknown, and ``BIST_START`` gives the random start for older
netlists.

.. list-table::
   :header-rows: 1

   * - Top netlist
     - Start
     - Run 1
     - Run 2
   * - ``route-4`` (``60d44c9``)
     - unknown
     - fails, ``tdo`` unknown
     - fails, ``tdo`` unknown
   * - ``route-4`` (``60d44c9``)
     - random, seed 1
     - 72 of 72 pass
     - slice 5 memory 6 alone
   * - ``df298ba``
     - unknown
     - 72 of 72 pass, 2.6 s, 1.60 GB
     - slice 5 memory 6 alone, 2.1 s, 1.59 GB

On the new netlist every done bit read 1, and the fail bits of both runs were the same as in
the per-slice table above. The whole target took 21 s.

Not checked and weak points
---------------------------

- The top built from ``df298ba`` is this check's own build. Its timing and the sign-off checks
  were not run on it here.
- The simulation has no cell or wire delays (the models' timing blocks are off), so it checks
  the function of the netlists alone. The timing of the BIST paths rests on the ``bist`` mode of
  the sign-off timing.
- The only fault planted is a stuck-at bit in the read data. Coupling faults, faults in the
  stored word and read-disturb faults, which only the repeated reads find, were not planted.
- Each make run plants one fault. Faults in the other 71 memories were not tried, apart from
  the two directories above.
