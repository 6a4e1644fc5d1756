b0-bench-checks-1: a bench check for the grade's slice survivor 4
==================================================================

The 1 GHz grade's slice leaves one mutant alive that the released slice's
bench catches: survivor 4 of the grade's draw, ``assign search_hit[i] =
live[i]`` stuck at 0 in ``rtl/tpe_scoreboard.sv``, line 169
(``grade-1ghz-signoff-1``). In the draw's netlist the stuck term is that of
entry 9, the last of the scoreboard's ten, so no lookup finds entry 9. B0 has
the same RTL, and its bench is the grade's with ``b0/tb.patch`` applied after
``grade_1ghz/tb.patch``. The patch adds one check and changes no stimulus.

While entry 9 is live, a request on its extent does not join it but takes a
new entry. When the ways miss, the slice sends a second fetch of the extent,
with another entry number, while entry 9's fetch or map write is still
outstanding, and the new entry can execute its requests against the backing
map instead of the running state. Taconite-TPE interface, section Requests
that meet, says that a map read and a map write to one address are never
outstanding together, "because no fetch is made while an entry for the extent
is live", and section Request outcomes that every request executes against
the running state. At 1.111 ns the bench's check of a read issued while a
write to its address is outstanding catches the mutant in ``scoreboard_full``
(12,198.0 ns in Verilator). At 1.000 ns the second fetches of that run meet
only the first fetch, never a map write.

The new check
-------------

The fabric model keeps the address of every read from its AR to its R and
fails a read whose address is already being read. A fabric reset empties the
list, since it loses every read. The check rests on the same sentence of the
interface: the entry that sent a fetch stays live until the answer comes back
to it by entry number (section Slice handshakes, Fill answers), so no second
fetch of that address may leave meanwhile. It runs in the fabric model's own
process, beside the check against outstanding writes. A first version with a
process of its own in the bench's top moved the simulator's random streams of
the processes declared after it and changed the counts of requests, fetches
and map writes in six runs. In the fabric's process every figure and count of
the twelve runs equals that of the released grade bench, in the simulator and
in Verilator.

Runs
----

The mutant was applied by hand to a scratch copy of the RTL as
``assign search_hit[i] = (i != DEPTH - 1) && live[i]``. The real RTL and the
copy each ran the slice's twelve runs of ``designs/tpe_slice_1ghz.json`` at
``+period_ns=1.000``, in the simulator and in Verilator. Verilator built the
bench with the sign-off command's options and ran it with ``+verilator+seed+1
+verilator+rand+reset+1``, as the command's mutant runs do. The bench was
built from a copy of ``tb/`` with ``eco/tb.patch``, ``grade_1ghz/tb.patch``
and ``b0/tb.patch`` applied in turn, on the working tree at commit
``e42380d``. At 1.000 ns the core cycle of a failure is its time in ns,
rounded.

.. list-table::
   :header-rows: 1

   * - Twelve runs at 1.000 ns
     - Grade bench
     - B0 bench
   * - RTL, simulator
     - all pass
     - all pass
   * - RTL, Verilator
     - all pass (``grade-1ghz-signoff-1``)
     - all pass, also with seeds 2 and 3
   * - mutant, simulator
     - ``resets`` fails at 648.5 ns on a response, the rest pass
     - ``resets`` fails at 589.3 ns and ``scoreboard_full`` at 9,450.8 ns on
       the new check, the rest pass
   * - mutant, Verilator
     - all pass, as in the sign-off draw
     - ``scoreboard_full`` fails at 9,494.1 ns (core cycle 9,494) on the new
       check, the rest pass

The first failing lines of the mutant's runs with the B0 bench::

    Verilator  scoreboard_full  BENCH FAIL 9494.1 ns: read id 45 of 581df428c370 issued while read id 49 of it is outstanding
    simulator  scoreboard_full  BENCH FAIL 9450.8 ns: read id 41 of 581b13fa0358 issued while read id 49 of it is outstanding
    simulator  resets           BENCH FAIL 589.3 ns: read id 44 of 580801800140 issued while read id 49 of it is outstanding

Every failing read meets read ID 0x49, entry 9 of slice 2, in the part of
``scoreboard_full`` that asks again for misses whose entries wait on slow
fetches. In Verilator the mutant's ``scoreboard_full`` failed with seeds 2, 3
and 4 as well, and ``resets`` with seed 2. At 1.111 ns the new check stops
the mutant in ``scoreboard_full`` at 10,067.2 ns, before the check against
outstanding writes at 12,198.0 ns, and the real RTL passes all twelve runs.
The released grade bench lets the mutant through in Verilator but not in the
simulator, whose random streams differ; the sign-off command counts only
Verilator's runs.

The top's runs of B0 that join the status runs (``resets+status_resets`` and
``config+status_records``) passed in the simulator, and so did B1's twelve
runs with ECO-2's bench patch applied after this one, on ECO-2's RTL. ECO-2's
bench patch applies with offsets of one and two lines. The longest run,
``pool_empty``, took 9.6 to 11.0 s in Verilator with either bench, against the
limit of 40 s.

Slice 18
--------

Survivor 18 of both slice draws, ``!failed[i]`` stuck at 1 in the
scoreboard's search, keeps a failed entry in use a little longer, so later
fetches and map writes carry other entry numbers (``mutant-proofs-1``). It
gets no check, because the interface does not fix these numbers. Section Fill
transactions gives the ID of a map read and a map write as ``{slice_id,
entry}`` and requires only that "No ID is used twice among the outstanding
reads, nor twice among the outstanding writes". Section Fill port gives
``fill_arid`` and ``fill_awid`` as ``{slice_id, entry}``, section Slice ports
gives ``fetch_data`` as ``{entry[4:0], volume[7:0], vext[31:0]}`` and
``fill_rsp_entry`` as the "scoreboard entry of the answer", and section Slice
handshakes, Fill answers, says that each answer comes back "by entry
number". None says which entry a new extent takes or when an entry is free
again. The bench already checks the slice number in each ID, that it names an
entry of the scoreboard, and that no ID is used twice. A paragraph in section
Fill transactions now states that the entry is free beyond these rules. Slice
18 stays listed.

Top 7
-----

Top 7, ``fetch_want[1]`` inverted in the busy term of slice 5's fill block,
was not proved. When entry 1 wants no fetch the inverted bit holds that term
at 1, and when it wants one the scoreboard's busy term holds ``|fetch_want`` at
1, so slice 5's entry gate is open in every cycle. The mutant is therefore the
slice with its entry gate always open, and the question is whether the gate
hides anything at the ports.

The attempt was an equivalence in Yosys (``equiv_make``, ``equiv_simple``,
``equiv_induct``) of the slice against a copy with the mutant, after the
clock gates had been turned into enables. Both ran in functional mode, with
``wake`` raised in every cycle that carries a request, a fill answer or an
abort (Taconite-TPE interface, section Slice handshakes, Wake). Each SRAM was
cut to a register of its last access and a parity of its accesses, with its
read data a free input shared by the two copies, so that equal access streams
stand for equal contents. Of 15,076 compare points ``equiv_simple`` proved
9,487 in 18 min. The induction over the other 5,589 did not end in the 12 min
left of a 30 min limit, nor in 40 min without the simple pass. With the SRAMs
kept whole the job had 156,453 points and was stopped during the simple pass.
No counterexample came up. An induction also has to show that the input
registers loaded on every gated edge without an enable (``fill_rsp_entry_q``,
``rsp_ready_q`` and the like), which differ in the mutant while the gate is
closed, are read only after an edge that loads them in both copies. Top 7
stays argued and listed, and no case was added to the mutant proofs.

Not checked
-----------

- The sign-off command's bench and mutant checks have not been run with B0's
  bench. The hand-applied copy stands in for the draw's mutant, and the
  draw's count for B0's slice stays unknown until its mutant check runs.
- The check sees a second fetch only while the first is outstanding on the
  fill port. One made after the first R has left the port, while the slice
  still waits for it or while the first entry installs or retires, is seen
  only if it meets a map write or changes a response.
- Slice 18's entry numbers are free under the interface and are not compared.
