scoreboard-proof-1: the replay engine's entry index stays below the depth
=========================================================================

Synthesis of the slice warns that ``nonempty[engine_entry]`` in ``tpe_scoreboard`` can index past
entry 9, because the index is 4 bits wide and the scoreboard holds 10 entries. An index past the
last entry reads X in simulation and any value in the netlist. ``engine_entry`` has no reset and is
loaded only when the engine starts, from the lowest entry that is ready for replay.

The index is read in five places: ``nonempty[engine_entry]`` in ``pop``, in ``finish`` and in the
update of ``engine_head``, and the comparisons with each entry number in ``engine_on`` and in the
update of ``install_pending`` and ``map_pending``. Each of them is gated by ``engine_active``,
directly or through ``engine_on``, so a read matters only while the engine is active. The proof
therefore checks two properties on the unchanged module, from the first reset on, with every input
free at every step:

- while ``engine_active`` is high, ``engine_entry`` is below ``SCOREBOARD_DEPTH``
- while ``engine_active`` is low, ``pop``, ``finish`` and every bit of ``engine_on`` are 0

The wrapper ``tests/formal/scoreboard_index_proof.sv`` instantiates the module with its clock gates
and the ICG model of the testbench, and ``make scoreboard-proof`` runs the four tasks of
``tests/formal/scoreboard_index.sby`` and a planted fault through
``tests/test_scoreboard_proof.py``. The RTL is that of commit ``85c14cc`` (the scoreboard last
changed at ``91643c7``). The tools were SBY 0.68 and Yosys 0.69 with Yices 2.7.0 and ABC.

Results
-------

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Depth
     - Result
     - Wall time
   * - ``proof``
     - ABC PDR
     - unbounded
     - pass, both properties proved by frame 4
     - 2.0 s
   * - ``induction``
     - k-induction, Yices
     - 4 steps
     - pass, successful proof by k-induction
     - 1.3 s
   * - ``bounded``
     - BMC, Yices
     - 30 steps (15 clock cycles)
     - pass
     - 10.7 s
   * - ``lower``, bound 9
     - BMC, Yices
     - 30 steps
     - fail at step 23, as intended
     - 11.3 s
   * - planted fault, ``induction``
     - k-induction, Yices
     - 4 steps
     - fail in the base case at step 1, as intended
     - 1.4 s

The whole target took 27 s on one thread. The first property is inductive on its own (the
induction also passes at a depth of 1), since the index changes only when an idle engine starts and
then takes a value below 10.

Negative cases
--------------

With the bound lowered to 9 the same property fails::

    failed assertion scoreboard_index_proof.index_below_bound at scoreboard_index_proof.sv:83.7-83.61 step 23
    DONE (FAIL, rc=2)

In the counterexample the reset is followed by ten creations on ten consecutive edges, which fill
entries 0 to 9. Entry 0 becomes known by a fetch and is replayed first, entries 1 to 8 stay
unknown, and entry 9 is created known. Once the replay of entry 0 finishes, the engine starts on
entry 9, 11 edges after the reset. The last entry is therefore reached, and the bound of 10 is
exact.

The planted fault is a copy of the module in the test's temporary folder without the reset of
``engine_active``. The engine then keeps its state through reset, and the proof fails at once,
with the engine active on index 10 after the first reset (``index_below_bound`` at step 1). With
``sby`` missing from the path every test of the target fails.

What stays open: the proof covers the RTL alone. The equivalence check takes the RTL's X as any
value, so it accepts whatever a netlist gives at indices 10 to 15, and the proof shows that those
values never reach a register or an output.
