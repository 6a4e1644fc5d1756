=====================
Taconite-TPE models
=====================

The ordering rules of the slice are checked with two Murphi models run by
rumur, and every response of the engine is predicted by a reference model in
Python. ``make model`` runs the Murphi models and ``make model-bugs`` runs
them again with one deliberate protocol fault at a time. Both run outside CI,
use four threads at most and write to ``build/model/``.

Message model
=============

``model/tpe_protocol.m`` holds one slice as messages: host requests, the
scoreboard with its waiting table, the cache lines of one set, one pool of two
extents, the backing map and a fill port with separate read and write
channels. Every outstanding read and write is taken at the memory and answered
in any order, and a read or a write may also return an error. One fabric
reset may occur in a run and drops every outstanding read and write. A
message that its entry does not expect stops the run with an error.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - virtual extents, sharing one set
     - 2
   * - scoreboard entries
     - 2
   * - waiting table slots
     - 3
   * - pool extents in the slice's range
     - 2, and one extent outside every range
   * - host requests a run
     - 5, any opcode on either extent
   * - fabric resets a run
     - 1

A second start state maps the first extent to an extent outside the current
pool range, as after a core reset with fresh pools.

The model leaves out the pipeline timing (a lookup is one step), more than one
set, the core reset and configuration changes in flight.

Pipeline model
==============

``model/tpe_pipeline.m`` advances one clock cycle a rule. A ruleset chooses
the inputs of each cycle: a new request at the spine station, the fetch
response of one entry, the map write response of one entry and an eviction.
It holds the station register, edges 4 to 7, the cache way of each extent in
one set with its single port, a two-deep install queue, the scoreboard, the
waiting table, the backing map and one allocator with its SRAM word, summary
bit, active word register, read-ahead in flight, release queue and
read-modify-write state. Only the stall of the hit pipeline, the replay order
and the allocator's port order of Taconite-TPE specification are modelled.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - virtual extents, sharing one set
     - 2
   * - scoreboard entries
     - 2
   * - waiting table slots
     - 3
   * - pool
     - one word of 2 bits
   * - requests in flight
     - 2
   * - host requests a run
     - 4

The two start states are fresh pools with an unmapped backing map, and both
extents mapped with the pool taken and the SRAM word stale. The model leaves
out the directory, fetch errors and the fabric reset, victim selection (each
extent keeps its own way, and an eviction is an install of an unrelated tag
that takes the port), the response port and a full scoreboard.

Properties
==========

Both models compare every answer with a sequential reference that executes
each extent's requests in request order, and check the following.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - At most one live entry for an extent. A pool extent is free in the
       bitmap exactly when no mapping owns it, and the allocator holds a free
       bit in one place only (active word, SRAM word under a set summary bit,
       release queue or read-modify-write).
   * - data
     - Each answer equals the reference. A cache line of an extent without a
       live entry equals the reference, and so does the backing map entry.
   * - order
     - Answers to one extent leave in request order.
   * - deadlock
     - No state without a next step (``--deadlock-detection stuck``), and
       from every state a state with every request answered and every entry
       retired can be reached (a liveness property).

Results
=======

Run with rumur 2025.02.02 and ``cc -O2 -mcx16``, four threads for the
passing runs and one for the fault runs, so that their traces are shortest.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time
   * - ``tpe_protocol``
     - pass
     - 6,210,328
     - 76 s
   * - ``tpe_pipeline``
     - pass
     - 1,408,625
     - 79 s
   * - ``tpe_pipeline`` without the stall in edges 5 to 7
     - pass
     - 1,475,969
     - 83 s

.. list-table::
   :header-rows: 1

   * - Fault (``BUG``)
     - Found
     - Trace
   * - protocol 1, waiting requests answered against the fetched state
     - read of a mapped extent
     - W(E), R(E) wait on one fetch, the fetch returns unmapped, R is told
       unmapped
   * - protocol 2, entry retired at install
     - backing map differs once quiet
     - W(E) allocates, the map write is lost to a fabric reset with no entry
       left to send it again
   * - protocol 3, entry retired on B while dirty
     - backing map differs once quiet
     - W(E) allocates P, U(E) arrives while the map write is outstanding, B
       retires the entry and the map keeps E=P
   * - protocol 4, map writes dropped on a fabric reset
     - backing map differs once quiet
     - as fault 2
   * - protocol 5, free by bitmap index outside the pool range
     - bitmap differs from the owners
     - U(E) of an old extent and W(F) in the pool, the old extent frees F's
       bit
   * - pipeline 2, entry retired before earlier lookups passed edge 7
     - read of a mapped extent
     - R(E) misses, W(E) misses behind it, R(E) reads the unmapped line
       before W's install, W's entry retires on B and R answers unmapped
   * - pipeline 3, release classified on arrival
     - free bit held twice
     - U(E) and U(F) of a full pool, the second release is queued as a
       read-modify-write, read-ahead takes the word, and the write sets the
       allocated bit again

The traces are kept as directed cases for the bench in
``tests/cases/model_counterexamples.txt``.

With faults 2 and 4 the message model finds only the fabric reset, because
the fill master's hold of a read behind an outstanding write to the same
address still prevents the stale read of the first review's R3. The good
model asserts that the slice never asks for that hold, so the hold is a second
guard and never engages.

The pipeline model passes without the stall of a lookup behind an install or
unmap in edges 5 to 7. A change on a hit takes an entry at edge 7, and the
entry stays live until every lookup that read the ways before its install has
passed edge 7, so the lookup behind finds the entry. The stall stays in the
design as written, and its removal would need this model run again at a
larger size.

Decisions
=========

The models needed the following rules, which Taconite-TPE specification
should state.

#. A request that meets an entry whose fetch is outstanding or whose replay
   is running waits in the table. A request that meets an entry whose map
   write is outstanding, or that has returned B and waits for earlier
   lookups, executes at once against the entry's state.
#. A change made while the map write is outstanding is installed at once and
   marks the entry dirty. B with the dirty flag set sends the current state
   again, and the entry retires only on a B without a newer change.
#. A B with an error sends the entry's current state again.
#. An entry that changed nothing (a fetch answered only reads) retires after
   its install has landed and the lookups that read the ways before it have
   passed edge 7, without a map write.
#. An entry retires only when no lookup of its extent is in edges 5 to 7 and
   its install has left the install queue.
#. A replay executes waiting requests in arrival order and holds at a write
   that must allocate while the allocator has no bit ready and is not empty.
   A write is answered POOL_EMPTY only when the active word, the read-ahead,
   the summary and the release queue hold no free bit.
#. A release is classified when it executes. It merges into the active word,
   waits while the word is being read ahead, writes a one-hot word into a full
   word, and otherwise reads and then, in the next cycle and ahead of
   read-ahead, writes the word.
#. Installs take the way port ahead of the lookup read, and the lookup waits
   one cycle.
#. After a fabric reset, requests waiting on a lost fetch are answered ERROR
   and their entries freed, and every entry with an outstanding map write
   sends its current state again. The fabric is taken to complete or drop
   every transaction that it held at the reset, so no write from before the
   reset lands after one sent again.
#. An unmap releases only inside the slice's range of a pool's current base.
   The release of a bit that is already free is dropped, with no
   ``free_release`` pulse, because pools whose base was never set all start
   at 0 and an old extent can fall into their range.

Reference model
===============

``model/tpe_model.py`` is pure Python 3.11 with the standard library. Its
class ``Engine`` takes host requests as 96-bit words or as ``Request``
fields. ``run`` executes one request at a time and returns the response,
taking the lowest legal allocation. ``apply`` checks an observed response
against every legal outcome and updates the state. The model holds the
configuration in force behind each packet, the directory, the pool bases,
each slice's four allocators, the free counts and the mapping of every
extent that the backing map or a request has touched.

Which free bit an allocation takes depends on the timing of the active and
read-ahead registers once extents have been released. The model therefore
accepts, for each slice and pool, either the lowest bit that has not been
allocated since the last core reset or any bit released since then that is
still free. Bits never allocated are taken in ascending order in every case,
because the active word is used up before find-first-free moves on and no
release can land above the lowest such bit. Taconite-TPE interface,
section Request outcomes, leaves the order free after the first release, so
this is a tighter rule that the specification should adopt or the model
should relax.

``python3 model/tpe_model.py --trace FILE`` checks a transaction log of the
testbench, in the format of ``tests/cases/trace_format.txt``, and exits with
1 on the first mismatch. The tests in ``tests/test_model.py`` hold answers
typed from the specification, replay the counterexample cases, and show that
each of five deliberate faults of the model (selected by ``Engine(fault)``)
fails at least one of them.

Status records
--------------

The model follows the low-water status records of either release, at the
level of flag changes. The timing of the crossing is left out, so every change
made before a record is issued is merged into it. The release is selected by
``Engine(release="1.1")`` or ``LowWater("1.1")``, and ``"1.0"`` is the default.

.. list-table::
   :header-rows: 1

   * - Rule
     - Release 1.0
     - Release 1.1
   * - record asked for
     - when a below flag rises
     - when a below flag changes either way
   * - bits [83:76]
     - 0, with bits [127:76] checked to be 0
     - sequence number, with bits [127:84] checked to be 0
   * - recovery record after a fabric reset
     - while a pool is below
     - while any threshold is nonzero

In Release 1.1 the sequence number is 0 after a fabric reset, steps with each
record issued and is kept over a core reset. In both releases a record asked
for before a fabric reset that writes no recovery record may be written or
lost. The transaction log holds no status records, so ``--trace`` runs as
Release 1.0 and checks none. The tests in ``tests/test_model.py`` run the
record cases under both releases.

Open points
===========

* Physical extent 0 is a legal allocation (base 0, slice 0, bit 0) and also
  the pext of an UNMAPPED answer for an unmapped extent, so an unmap response
  does not show whether extent 0 was freed.
* A core reset loses the map writes still held in the slices. The reference
  model accepts any state, after a core reset, for an extent written or
  unmapped since the testbench last reported the ports quiet.
* The trace check takes a slice's responses to leave the top in the order in
  which the slice made them. If the response merge can reorder one slice's
  responses, the ascending order of new allocations holds per slice but not
  in the log.
