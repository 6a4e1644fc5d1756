make-signoff-2: Release 1.1 from a clean checkout
=================================================

A clean clone of commit ``6878df8`` with an empty ``build/`` ran ``make -k signoff
SIGNOFF_THREADS=10 THREADS=8``. It built the slice and the released top from the committed files,
applied the ECO-1 patches to copies, synthesized the patched top, made the ECO on a copy of the
released top's routed database, ran the sign-off command with ``--record`` on ``tpe_slice``,
``tpe_top`` and ``tpe_top_eco1`` one after the other, and then the project's own checks on both
tops. Two DRC draws of ``drc-seeds-2`` (3 threads each) ran beside it for most of the time.

=========================  ==========================================================
Wall time                  1 h 52 min 29 s, exit 0
Largest process            16.1 GB (maximum resident set of any process in the run)
Machine memory in use      31.9 GB at its peak, with the DRC draws
=========================  ==========================================================

Verdicts::

   SIGNOFF PASS tpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tpe_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

With ``--record`` the record check does not apply and writes the figures instead. The slice's and
the top's figures equal those of ``make-signoff-1``, so ``runs/signoff.csv`` changed only by the ECO
top's rows. The ECO top's GDS has the bytes that the ECO's DRC draw of ``drc-seeds-2`` judged
(SHA-256 ``735bd274…``).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tpe_top`` (Release 1.0)
     - ``tpe_top_eco1`` (Release 1.1)
   * - Setup slack, SS (ps)
     - +53.6
     - +53.0
   * - Hold slack, every corner (ps)
     - +17.0
     - +11.9
   * - Static drop, VDD and VSS
     - 1.19%, 0.77%
     - 1.19%, 0.77%
   * - Power at full load (mW)
     - 221.92
     - 221.94
   * - Mutants caught, all and control logic
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Lines and branches covered
     - 99.4%, 96.5%
     - 99.4%, 96.5%
   * - Bench: hits per 1,000 cycles, hit latency, full-miss workload
     - 1,000, 10, 667
     - 1,000, 10, 667
   * - Cells after synthesis, final cells of the top
     - 19,622, 35,073
     - 19,496, 35,144
   * - Cells added, removed, moved, resized; nets rerouted
     -
     - 87, 16, 0, 0; 239
   * - ``frozen``
     - not applicable
     - 7 of 7 items (ports, pins, pin order, outline, placement, clock tree, the list)

The ECO's equivalence check proves every point against the patched netlist; its rtl check leaves 4
of 30,374 compare points of ``u_free_counts.change`` to random cycles, as the released top does
with 5. The three surviving mutants are those of the released top, all in the slice
(``runs/mutants-1.rst``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - ECO-1 top
   * - Flat setup at SS, hold at FF (ps)
     - +29.0, +16.9
     - +29.0, +14.0
   * - Flat insertion and skew (ps, limits 595 and 100)
     - 574.5, 45.9
     - 575.6, 46.6
   * - SLVT share, flops behind clock gates
     - 0%, 98.76%
     - 0%, 98.76%
   * - Floorplan (channels at most 10 um)
     - pass on the placed DEF
     - pass on the final DEF
   * - Scan shift, chains failed
     - 0 of 36
     - 0 of 36 (chain 34 has 1,317 flops)
   * - Four-state reset runs, RTL, synthesized and final netlist
     - 0, 0, 0 unknown outputs
     - 0, 0, 0 unknown outputs; both status records known, sequence 0
   * - Idle and quarter-load power, of full load
     - 4.59%, 35.03% of 63.70 mW
     - 4.60%, 35.03% of 63.71 mW
   * - Netlist BIST, 72 SRAMs and the planted fault
     - 72 of 72, fault at slice 5 bitmap2 alone
     - 72 of 72, fault at slice 5 bitmap2 alone
   * - TAP and scoreboard proofs
     - pass (4 and 5 tests)
     - the same source

The ECO top's worst flat hold path is the new scan link from ``u_fill_master.write_data[26]`` into
``status_sequence[0]``. The floorplan check of the ECO top reads its final DEF, since the ECO starts
from the routed database and has no placed one.

Not run here: the 1.25-times drop check of both levels and the drop maps (``make ir-maps``), which
were last made for Release 1.0 in ``make-signoff-1``; the ECO top's power at full load differs from
the released top's by 0.01 mW.
