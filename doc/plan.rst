==========================
Taconite-TPE specification
==========================

Design
======

Taconite-TPE is the thin-provisioning allocation and remap engine of a storage
virtualization controller. A host request names a volume and a virtual extent
(vext). The engine answers with the physical extent (pext) that the extent is
mapped to. On the first write to an unmapped extent it allocates a physical
extent from the volume's pool, and on an unmap it releases it. The
authoritative mapping lives in a backing map in fabric memory, which the
engine reads and writes over an AXI4 fill port. The engine is built in ASAP7
and runs at 900 MHz (``clk_core``), with the fill port at 600 MHz
(``clk_fabric``).

The engine has two levels. The top accepts one request per cycle, hashes it to
one of eight slices, decodes configuration packets, merges the responses and
owns the fill port. A slice holds the cached mappings, the free bitmaps and
the pending changes of its share of the extents. The slice is hardened once
and placed eight times.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Cells (estimate)
     - Cells (synthesized)
     - Macros per copy
   * - top
     - ``tpe_top``
     - 1
     - 14,000
     - 19,622
     - none
   * - partition
     - ``tpe_slice``
     - 8, hardened
     - 26,000
     - 28,995
     - 8 ``fakeram_256x64``, 1 ``fakeram7_256x32``

The synthesized counts are standard cells of the frozen design (commit
``5605c85``), and `Cells as built`_ gives the reasons for the difference and
the cells that layout adds.

Release 1.0 is this design. Release 1.1 changes the low-water status records of
the top by an engineering change order (ECO) on the released layout
(`ECO-1`_), and the slice stays as released.

The top contains the host ingress and egress registers, the hash and
configuration decoder, four spine stations (one for each row of slices), the
response merge, the fill master with its asynchronous FIFOs, the free-count
aggregator, the TAP and the BIST controller.

The slice contains the lookup pipeline (``tpe_lookup``: four cache ways and
the tag compare), the volume directory (``tpe_directory``), one allocator per
pool (``tpe_allocator``, each with a bitmap SRAM and a 256-bit summary), the
scoreboard with its waiting-request table (``tpe_scoreboard``), the fill
interface (``tpe_slice_fill``), the response stage (``tpe_slice_response``)
and the BIST engine (``tpe_slice_bist``). SRAMs, clock gates and synchronizers
are instantiated only through the wrappers ``tpe_sram_256x64``,
``tpe_sram_256x32``, ``tpe_clock_gate`` and ``tpe_sync``.

The slice is sized by ``SCOREBOARD_DEPTH`` in ``tpe_pkg``, which is 10. Trial
synthesis at 8, 10, 16 and 24 entries gave 26,996, 28,341, 30,591 and 34,328
cells. Depth 8 is nearest the estimate but cannot sustain one lookup per cycle
in a single slice (see the credit paragraph in `Hit pipeline`_), so 10, the
smallest depth that does, was taken (run record Scoreboard depth trial). The ID rule in
`Fill master`_ allows at most 31. The top instantiates the slices without
parameter overrides, and each copy reads its number from its ``slice_id``
pins.

The slices stand in four rows, numbered from the south. The station of row
``r`` serves slice ``2r`` in the west column and slice ``2r + 1`` in the east
column.

Formats
=======

Host request
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - [95:94]
     - reserved
     - ignored
   * - [93:92]
     - opcode
     - 0 read, 1 write, 2 unmap, 3 configure
   * - [91:80]
     - tag
     - returned unchanged in the response
   * - [79:72]
     - volume
     - 8 bits
   * - [71:40]
     - vext
     - 32-bit virtual extent, or kind and index of a configure packet
   * - [39:0]
     - payload
     - read by configure packets only

Configure packets
-----------------

A configure packet carries its kind in ``vext[9:8]`` and an index in
``vext[7:0]``. Its volume, ``vext[31:10]`` and the payload bits that the kind
does not name are ignored.

.. list-table::
   :header-rows: 1

   * - Kind
     - Index
     - Payload
     - Held in
   * - 0, pool base
     - pool in ``index[1:0]``
     - ``[27:0]`` base extent
     - all slices (broadcast)
   * - 1, directory
     - volume in ``index[7:0]``
     - ``[31:0]`` directory entry
     - all slices (broadcast, full copy)
   * - 2, low-water
     - pool in ``index[1:0]``
     - ``[17:0]`` threshold
     - top, free-count aggregator
   * - 3, fill region
     - 0: map base
     - ``[4:0]`` fill address bits [47:43]
     - top, fill master
   * - 3, fill region
     - 1: status record
     - ``[39:0]`` fill address bits [47:8]
     - top, fill master

Index bits above those named are ignored. A kind 3 packet with an index other
than 0 or 1 changes nothing and is answered like any other configure packet.
The order of a configure packet against the requests around it is given in
Taconite-TPE interface, section Configuration.

Directory entry
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31]
     - valid
   * - [30]
     - read_only
   * - [29:28]
     - pool
   * - [27:0]
     - reserved, written as 0, stored but not read

Host response
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:52]
     - tag
   * - [51:48]
     - status
   * - [47:28]
     - zero
   * - [27:0]
     - pext, zero where the status carries none

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Status
     - pext
   * - 0
     - MAPPED
     - the mapped extent
   * - 1
     - ALLOCATED
     - the extent just allocated
   * - 2
     - UNMAPPED
     - the released mapping for an unmap of a mapped extent, else 0
   * - 3
     - POOL_EMPTY
     - 0
   * - 4
     - ERROR
     - 0
   * - 5
     - CONFIGURED
     - 0

Codes 6 to 15 are not used.

Cache word
----------

Each cache way holds one 64-bit word per set.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63]
     - valid
   * - [62]
     - mapped
   * - [61:57]
     - reserved, 0
   * - [56:28]
     - tag ``k`` (see `Mapping and hash`_)
   * - [27:0]
     - pext, 0 when not mapped

A valid word with ``mapped`` clear records that the extent is known to be
unmapped, so reads of unmapped extents hit as well.

Backing map entry
-----------------

The backing map holds one 64-bit entry per (volume, vext) at fill address
``{map_base[4:0], volume[7:0], vext[31:0], 3'b000}``, where ``map_base`` is
set by configure kind 3, index 0. Bit 3 of the address, which is ``vext[0]``,
selects the 64-bit lane of the 128-bit data bus.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63]
     - mapped
   * - [62:28]
     - 0 when written, ignored when read
   * - [27:0]
     - pext, ignored when not mapped

A read that returns OKAY with bit 63 clear means that the extent is unmapped.

Mapping and hash
================

The volume and the upper bits of the extent form the key ``k = {volume[7:0],
vext[31:11]}`` (29 bits). Two hashes are folded from it::

  h8 = k[7:0] ^ k[15:8] ^ k[23:16] ^ {3'b000, k[28:24]}
  h3 = h8[2:0] ^ h8[5:3] ^ {1'b0, h8[7:6]}
  slice = vext[2:0] ^ h3
  set   = vext[10:3] ^ h8

Both hashes depend on ``k`` alone. Given ``k``, the slice number and the set,
``vext[10:0]`` follows by the same XOR, so the cache stores only ``k`` as its
tag. Eight extents that differ only in ``vext[2:0]`` land in eight different
slices, which spreads sequential traffic of one volume over the whole engine.

Each pool's bitmap in a slice covers 16,384 extents, 256 words of 64 bits. Bit
``b`` of word ``w`` of pool ``p`` in slice ``s`` stands for the physical
extent ``pool_base[p] + s*16384 + 64*w + b``, computed as a 28-bit sum that
wraps. A pool therefore spans 8 x 16,384 = 131,072 extents over the engine.

.. list-table:: Worked examples
   :header-rows: 1

   * - Input
     - Result
   * - volume 0x12, vext 0x00001234
     - k = 0x2400002, h8 = 0x40, h3 = 1, slice 5, set 0x06
   * - volume 0x12, vext 0x00ABCDEF
     - k = 0x2401579, h8 = 0x2E, h3 = 3, slice 4, set 0x93
   * - pool base 0x0100000, slice 5, word 3, bit 7
     - pext 0x01140C7
   * - map base 0x01, volume 0x12, vext 0x00ABCDEF
     - fill address 0x0890_055E_6F78, upper lane

Hit pipeline
============

Each boundary between the top and a slice has a register on both sides, and
requests travel from a station to its slice against credits, so no
combinational path crosses the boundary. A lookup that hits passes the
following edges of ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level and place
   * - 1
     - ingress register, with slice and set hashed from the pins
     - top, west edge
   * - 2
     - configuration decode and credit check (``tpe_hash``)
     - top, centre of the spine
   * - 3
     - station output
     - top, spine beside the slice's row
   * - 4
     - slice input register, SRAM address
     - slice, spine edge
   * - 5
     - cache ways and directory read
     - slice
   * - 6
     - tag compare of the four ways
     - slice, between the way macros
   * - 7
     - hit select, scoreboard, response register
     - slice
   * - 8
     - station response merge
     - top
   * - 9
     - centre response merge
     - top
   * - 10
     - egress register, drives ``host_rsp_*``
     - top, west edge

Hit latency is counted in ``clk_core`` cycles from the edge that transfers the
request (``host_req_valid`` and ``host_req_ready`` both 1) to the edge that
transfers its response with ``host_rsp_ready`` held at 1. The request is taken
at edge 1 and the egress register is loaded at edge 10, so the response
transfers at edge 11. The latency is 11 - 1 = 10 cycles against the
specification's limit of 11, a margin of one cycle. No stage may be added to
this path without taking that margin.

The hash takes five XOR levels, so it sits ahead of the ingress register and
out of the credit loop at the centre. The top passes requests in order, one per
cycle. A request whose slice holds no credit stalls the requests behind it,
whatever their slice. A slice starts at most one lookup per cycle. An install
is written from a scoreboard register into one word of one way, and it takes
the ways' port for that cycle. In Releases 1.0 to 1.3 the lookup at edge 4
waits in any cycle in which an install writes. In C0 the lookup goes first,
and the install waits in its register for a cycle in which no lookup reads
the ways; its entry does not retire before it lands (`Scoreboard`_). Installs
never pass through edges 5 to 7. A lookup
behind an unmap or an allocating write of its extent that is still in edges 5
to 7 finds that request's scoreboard entry, and does not act on the stale word
it read (`Scoreboard`_).

The bench reports the hit figures as ``FIGURE hit_latency_cycles N`` (the
largest uncontended hit latency, from ``test=hit_latency`` only) and ``FIGURE
accepted_per_kcycle N`` (requests accepted per 1,000 cycles of sustained
offered load after warm-up, from ``test=hit_throughput``, whose measured hits
all go to one slice, so the figure holds for a slice as well as for the top). The target for the latter is at least 1,000. The RTL gives
the latency derived above and 1,000.

Flow control
============

The top sends requests to a slice against credits, which it counts in
``tpe_hash``. The slice returns one ``req_credit`` pulse for each credit that
it grants, within the limit given in Taconite-TPE interface, section Slice
handshakes. Its input register and a 7-entry buffer behind it hold every
request for which a credit is outstanding. From a grant to the lookup that uses
it takes six edges: the slice's credit register, the station, the credit
count at the centre, the hash output register, the station output register
and the slice's input register.

A credit also reserves room in the scoreboard. The slice grants a credit only
while the free scoreboard entries, and likewise the free waiting-table slots,
outnumber the requests for which a credit is outstanding or which are in edges
5 and 6. A request therefore never meets a full scoreboard or a full waiting
table. When the scoreboard fills, the credits run out and the host stream
stalls at the top. A stream at full rate keeps about nine requests in flight
(six credits in the loop, two lookups in edges 5 and 6, and one in the input
register), so the reservation needs at least ten entries to leave one lookup
per cycle in a single slice unhindered. At 8 entries it admitted only 890 hits
per 1,000 cycles to one slice, which set ``SCOREBOARD_DEPTH`` at 10
(Taconite-TPE design review, row D1).

The other streams across the boundary (``rsp_*``, ``fetch_*``, ``mapwr_*``)
use a registered ready. The station drops ready at edge ``e``. The slice
samples it at edge ``e+1`` and stops sending from edge ``e+2`` on, so the
transfers launched at edges ``e`` and ``e+1`` still arrive. The station
therefore keeps room for two transfers beyond the point at which it drops
ready.

Miss, allocation and fill
=========================

Scoreboard
----------

A change to the mapping of an extent is always made by a scoreboard entry of
the slice that owns the extent. An entry is found by (volume, vext), and at
most one live entry that has not failed exists for an extent. An entry holds
the extent's running state (mapped or unmapped, and the pext), whether its
fetch, install and map write are still to be done, and the list of requests
that wait on it. The waiting-request table holds these lists for the whole
slice in 32 slots (``WAIT_SLOTS`` in ``tpe_scoreboard``), each list in arrival
order. Every request that an entry handles takes one slot.

The scoreboard is searched at edge 5 with the lookup's (volume, vext). An
entry created at edge 7 in the same cycle is caught by a bypass, so a lookup
one cycle behind the request that creates an entry also finds it. At edge 7 a
request is handled in this order.

#. A request whose directory entry is invalid, and a write or unmap to a
   read_only volume, is answered ERROR and changes nothing.
#. A request that matches a live entry joins that entry's list.
#. A request that hits in the ways and needs no change is answered from the
   cache word: a read, a write to a mapped extent and an unmap of an unmapped
   extent.
#. A write that hits an unmapped word, or an unmap that hits a mapped word,
   takes a new entry with the word's state and joins its list.
#. A request that misses takes a new entry, which sends a fetch of the map
   entry, and joins its list.

One replay engine per slice executes the lists of entries whose state is
known, one request per cycle in arrival order, against the running state. Its
loader holds one entry and takes one request from the head of its list in
each cycle, and the request executes in the next cycle. In the cycle of the
last take the loader loads the next entry whose list is ready, lowest number
first, so requests of different entries also execute one per cycle, and each
pool can allocate in every cycle. An entry is loaded only while none of its
requests executes, so it is loaded with its final state. Releases 1.0 to 1.3
load an entry only while the engine is idle, which costs two cycles for each
entry, so requests that each have an entry of their own, such as first writes
to different extents whose words are cached unmapped, execute one per three
cycles (Taconite-TPE design review, row R4). C0 loads as described above.
Requests that join a list during its replay go to its end, so a request that
meets an entry whose fetch has returned executes within a few cycles.
Executing a request gives the outcomes that Taconite-TPE interface, section
Request outcomes, lists. A write to an unmapped state allocates from the pool
of the entry's directory entry, and an unmap of a mapped state releases the
extent under the rule in `Release`_. A write that must allocate while the
allocator has no extent ready, but is not empty, waits and holds the replay
behind it.

A fetch that returns OKAY sets the entry's state. Once the list has run
empty, the state is installed in the cache, and if the replay changed it, the
map write of the final state is sent. A fetch that returns an error, or that
is lost to a fabric reset, marks the entry failed. Its waiting requests are
answered ERROR, nothing is installed, and a later lookup of the extent takes
a new entry.

A request that meets an entry whose map write is outstanding joins the list
and executes at once against the entry's state. A change made there is
installed at once and asks for another map write, which is sent after the B
of the outstanding one. A B with an error also asks for the current state to
be written again. The entry retires only when no map write is outstanding or
asked for, so the backing map always ends with the last state that the host
was told. A fabric that keeps answering a map write with an error keeps that
entry live, and the slice keeps working until its other entries are used up.

An entry also retires only after its install has landed and every lookup
that read the ways before it has passed edge 7. A later lookup therefore
finds either the installed word or the live entry, and does not fetch a map
entry that is about to change.

A configure packet waits in the slice's input register, with the requests
behind it, until edges 5 and 6 are empty and no entry is live. A packet of
kind 1 then writes the directory and a packet of kind 0 sets the pool base.
All requests of one entry have therefore read the same directory entry.

Install
-------

The way is chosen when the lookup takes its entry, from the ways that it read:
the way that holds the tag, else the lowest-numbered invalid way, else the way
named by a two-bit counter of the slice that advances on each such
replacement. Misses in one set whose installs are in flight together can
therefore take the same way. Each cache word agrees with the backing map or
with a live entry, so a word is not written back when it is replaced. The
replacement choice changes which later lookups hit, but not the responses.

Allocator
---------

Each pool has its own allocator with a 256 x 64 bitmap (bit set means free), a
256-bit summary in flops, three word registers (the active word and up to two
words read ahead) and a release queue of four entries. A summary bit is set
for a word that holds a free bit and is in no register. An allocation takes
the lowest free bit of the active word. When the active word empties, the
next word held becomes active. While fewer than three words are held or being
read, a find-first-free over the summary picks the lowest listed word, clears
its summary bit in the same cycle and starts its read. This loop decides
whether a pool can allocate in each cycle, and it cannot be pipelined, so it
is the slice's tightest path and must close without exceeding the SLVT share.

The single SRAM port is used once for each word taken, which keeps one
allocation per cycle even when each word holds a single free bit. An emptied
word is not written back, because its clear summary bit already marks it as
full. A release is classified when it leaves the queue, not when it arrives.

* A release into a word held in a register, or whose read is under way, sets
  the bit in that word.
* A release into a word whose summary bit is clear and which is not held (a
  full word) writes the one-hot word without a read and sets its summary bit.
* A release into a partly free word is a read-modify-write in port cycles
  that the read-ahead does not use, or ahead of it when the queue is full.
  Between its read and its write the word is out of the summary, so it
  cannot be selected.

The allocator reports empty, and a write is answered POOL_EMPTY, only when the
summary, the word registers, the word being read, a read-modify-write and the
release queue hold no free bit. After a reset or a sweep the summary is all
ones and no word is held. Releases that arrive during BIST are dropped.

Release
-------

An unmap of a mapped extent ``P`` frees a bitmap bit only if ``P`` lies in
this slice's range of a currently configured pool. For pools ``p`` = 0 to 3 in
turn, the offset ``(P - pool_base[p] - slice_id*16384) mod 2^28`` is formed,
and the first pool whose offset is below 16,384 gets bit ``offset`` released
and a ``free_release[p]`` pulse. If no pool matches, only the mapping is
cleared. An extent allocated before a core reset, in a pool whose base has
since changed, is thus not released into the new range. The pool of the
unmapping volume does not matter. Taconite-TPE interface, section Request
outcomes, gives the rule for a bit that is already free.

Fill master
-----------

A slice sends map reads on its fetch stream and map writes on its map-write
stream. Each station merges the streams of its two slices, and the streams run
separately along the spine to the fill master at the north end. The fill
master writes them into two asynchronous FIFOs (fetches and map writes) toward
``clk_fabric``, and returns read responses and write responses through two
more FIFOs toward ``clk_core``. Each FIFO uses Gray-coded pointers and has at
least 8 entries, enough for the pointer round trip of about six cycles.

On the fabric side a fetch becomes one AR and a map write one AW with one W
beat. The AXI ID is ``{slice_id[2:0], entry[4:0]}``. The status record write
uses ID 0xFF, so entry 31 of slice 7 must stay unused, which limits
``SCOREBOARD_DEPTH`` to 31. A read to an address whose map write is still
waiting for B is never sent, because the entry that made the write stays live
until its B. The fill master holds no such read itself. The transaction
formats are given in Taconite-TPE interface, section Fill transactions.

The fill master also writes the low-water status records, one at a time, from
the counts and below flags that cross from the free-count aggregator. From
Release 1.1 a record is asked for whenever the below flag of any pool changes,
in either direction, and each record carries a sequence number that a counter
on the fabric side steps at each record issued. Release 1.0 asked for a record
only when a flag rose, and its records carried no sequence number. The record,
its merging and its latency are specified in Taconite-TPE interface, section
Low-water status.

Full-miss throughput
--------------------

One request per cycle applies to lookups that hit. Under the full load, an
allocation burst in which every lookup misses, each request needs one AR and
one AW with its W beat. The fill port issues at most one address per channel
in each ``clk_fabric`` cycle, which is 600 / 900 x 1,000 = 667 addresses per
1,000 ``clk_core`` cycles on each of AR and AW. The AR and AW channels run in
parallel, so the engine accepts at most 667 full-miss requests per 1,000 core
cycles. This is the specification's full-miss bound. ``test=workload``
prints the rate it reaches, and on the RTL it reached the bound with the
bench's fabric answering within 1 to 3 ``clk_fabric`` cycles.

The bound follows from the two clock periods. The fill port carries one
address per ``clk_fabric`` cycle on each channel, so 1,000 core cycles carry
at most 1,000 x (``clk_core`` period) / (``clk_fabric`` period) addresses.
The testbench takes the core period from its ``+period_ns`` argument and holds
``test=workload`` to the whole addresses of that bound less 1%, rounded up, to
allow for the rounding of its window.

.. list-table:: Full-miss bound by speed grade
   :header-rows: 1

   * - Speed grade
     - ``clk_core`` period (ns)
     - ``clk_fabric`` period (ns)
     - Bound (per 1,000 core cycles)
     - Testbench minimum
   * - 900 MHz
     - 1.111
     - 1.666
     - 667
     - 660
   * - 1 GHz
     - 1.000
     - 1.666
     - 600
     - 594

The scoreboard sets the fabric latency at which the bound is still reached.
With the requests spread evenly, each slice takes 667 / 8 = 83 misses per
1,000 cycles. A slice holds 10 entries, about two of which stay reserved for
requests in flight, so an entry must retire within about 8 / 0.083 = 96 core
cycles. The engine's own pipeline and crossings take about 20 core cycles of
that, which leaves about 76 core cycles (51 fabric cycles) for the fabric's
read and write latencies together. These figures are estimates.

Protocol models
---------------

The ordering rules above are checked with two Murphi models, each at the
smallest size at which requests collide. Their sizes, runs and findings are
given in Taconite-TPE models.

``model/tpe_protocol.m`` models the messages between the lookup, the
scoreboard with its waiting table, the allocator and the backing map: miss,
fetch, allocate, install, unmap and map write, with fetch and map-write errors
and one fabric reset. Its fill port delivers read and write responses in any
order, and any message that a state does not expect is an error. It checks
that an extent is owned by one entry at a time, that no physical extent is
held by two virtual extents, that the backing map ends with the last state
given to the host, and that no state deadlocks.

``model/tpe_pipeline.m`` models the slice cycle by cycle from the station
register to edge 7, with the cache ways and their single port, the install
queue, the scoreboard, the waiting table with its slots reserved for requests
in flight, and one allocator with its SRAM word, summary bit, word registers,
release queue and read-modify-write. It checks the same properties for
back-to-back requests on one extent.

The models leave out the hash and the other slices, the readies, the
crossings, the configuration packets and the core reset. Each counterexample
that either model found is kept as a directed case in
``tests/cases/model_counterexamples.txt``, which the reference model's tests
replay. The bench does not replay these cases yet.

Memories
========

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Per slice
     - Access
   * - cache ways
     - ``fakeram_256x64``
     - 4
     - read on each lookup, written by installs
   * - free bitmaps
     - ``fakeram_256x64``
     - 4
     - read ahead, one-hot and read-modify-write releases
   * - volume directory
     - ``fakeram7_256x32``
     - 1
     - read on each lookup, written by configure kind 1

The engine holds 72 macros. Read data is valid in the cycle after the access
and is unknown otherwise, so a unit that needs it later registers it. A write
also reads the old word. Each wrapper gates its macro's clock with the macro's
chip enable through ``tpe_clock_gate``.

After a core reset, and after each BIST run, the BIST engine sweeps all 256
rows of the nine macros in 256 cycles. The sweep writes zero to the ways and
the directory and all ones (all extents free) to the bitmaps. The slice grants
no credit until the sweep has ended.

Clocks and crossings
====================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Enters
     - Clocks
   * - ``clk_core``
     - 1.111 ns
     - SW corner
     - everything except the fill master's fabric side and the TAP
   * - ``clk_fabric``
     - 1.666 ns
     - north edge
     - fill master's fabric side, asynchronous to ``clk_core``
   * - ``tck``
     - 10 ns
     - south edge
     - TAP

.. list-table:: Crossings
   :header-rows: 1

   * - Signals
     - From, to
     - Method
   * - fetch and map-write FIFOs
     - ``clk_core``, ``clk_fabric``
     - asynchronous FIFO, Gray pointers through two-flop synchronizers
   * - read-response and write-response FIFOs
     - ``clk_fabric``, ``clk_core``
     - as above
   * - four 18-bit free counts and four below flags, status record address
     - ``clk_core``, ``clk_fabric``
     - held data under a synchronized toggle
   * - core reset, fabric busy and draining flags
     - pin to ``clk_fabric``, flags back to ``clk_core``
     - two-flop synchronizer, level
   * - fabric reset
     - pin to ``clk_core``
     - two-flop synchronizer, level
   * - BIST start level
     - ``tck``, ``clk_core``
     - two-flop synchronizer, rising edge detected in ``clk_core``
   * - BIST repeat count
     - ``tck``, ``clk_core``
     - quasi-static, taken at the start edge
   * - BIST done, one bit per slice
     - ``clk_core``, ``tck``
     - two-flop synchronizer per bit; in C0 raised only after the test clock
       has shown it 0
   * - BIST done as shown to the test clock (C0)
     - ``tck``, ``clk_core``
     - two-flop synchronizer per bit
   * - BIST fail bits
     - ``clk_core``, ``tck``
     - held data under the synchronized done of their slice
   * - ``rst_core_n``, ``rst_fabric_n``
     - pin, own clock
     - two-flop synchronizer, bypassed in shift mode

The free counts can change by up to 8 in one cycle, so they cross as held data.
The core side loads a new word only after the fabric side has taken the
previous one. The sequence number of the status records (Release 1.1) is
counted on the fabric side and does not cross. The repeat count is written in
the same TAP update as the start level or earlier, and the start edge needs at
least two ``clk_core`` cycles to pass its synchronizer, so the count is stable
when a slice takes it.

Resets
======

``rst_core_n`` and ``rst_fabric_n`` are asynchronous active-low pins. Each
passes a two-flop synchronizer in its own clock and then acts synchronously.
The synchronized core reset reaches each slice through a pipeline register in
its station (``rst_core``). Each reset is also synchronized into the other
clock wherever it must clear the far side of the fill FIFOs or of the
free-count crossing. The TAP has no reset pin and is reset only through TMS.

Core reset alone
----------------

A core reset clears all ``clk_core`` registers. Afterwards all pool bases,
low-water thresholds and fill bases are 0, all directory entries are invalid,
and requests are answered ERROR until a directory entry is written. Each free
count is 131,072, all extents are free and all cache words are invalid.
Responses of requests accepted before the reset are not sent, and map writes
still held in the slices and stations are lost, so the backing map can lack
changes that the host was told about. The backing map keeps its contents, so
the system must configure fresh pools, or clear the map, before it writes
again.

In each domain, either reset freezes that domain's side of the fill master at
once, and the FIFO pointers on that side are reset four cycles later. The
fabric side counts the AR and AW that it has issued and not seen answered,
and only a fabric reset clears that count. After a core reset it drops the
requests still queued, completes each AXI handshake already begun, and
accepts and discards R and B until the count is zero. ``host_req_ready``
stays low until that drain has finished, so no late response can meet a
reused ID. The BIST
engine stops, and its last-value register is loaded from the start
synchronizer during the reset, so a start level that is already high does not
start a run.

Fabric reset alone
------------------

A fabric reset loses all outstanding AXI transactions and all requests queued
on the fabric side. It resets both sides of each fill FIFO. Once the core
side's pointers have been reset, the fill master pulses ``fill_abort``, which
each station passes to its two slices, and the stations empty their fetch and
map-write buffers. A slice then answers ERROR to each request that waits on a
fetch already sent, installs nothing for it and frees the entry. Each entry
whose map write was sent and not acknowledged keeps its state and sends the map
write again before anything else is sent for that extent, so no change that the
host was told about is lost. Fetches and map writes that the slice has not yet
sent are sent normally. Hits continue to be answered throughout.

The core side sends the free counts and below flags to the fabric side again.
From Release 1.1, one recovery record with sequence number 0 follows the
reset, once the fill port is back, whenever any pool has a nonzero threshold,
whether or not a pool is below. Release 1.0 wrote this record only if a pool
was below at a ``clk_core`` edge while the fabric reset was applied in
``clk_core`` (Taconite-TPE design review, row D2). Records in flight
at the reset, and the case of every threshold at 0, are given in Taconite-TPE
interface, section Records after a reset.

Both resets
-----------

Both resets together do both of the above. Nothing needs to drain, because the
fabric side is in reset too.

Minimum length
--------------

Each reset pin must be held low for at least 16 ``clk_fabric`` cycles (26.7
ns, 24 ``clk_core`` cycles), alone or together with the other. Each pin has
its own two-flop synchronizer in each clock. The side of the pin's own clock
must stay frozen until the far side has frozen, reset its pointers and
reported back through its busy flag. Counting 3 edges for each synchronizer,
a core reset alone has the longest such chain.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Sum
   * - fabric synchronizer, fabric side frozen
     - 3 x 1.666 ns
     - 5.00 ns
   * - fabric side's pointers reset
     - 4 x 1.666 ns
     - 11.67 ns
   * - busy flag register and core synchronizer
     - 1.666 + 3 x 1.111 ns
     - 16.67 ns

The core side stays frozen for the pin time and at least six more core
cycles (its synchronizer and the four-cycle delay), so the pin must be low for
at least 16.67 - 6.67 = 10.0 ns. A fabric reset alone needs less, because the
core side has reset its pointers within 7 x 1.111 = 7.8 ns, before the fabric
side can leave its freeze. The slice, two register stages behind the core
synchronizer, is in reset 6.7 ns after the pin falls, and the BIST start
synchronizer settles in three core cycles. The specified 16 fabric cycles give
more than twice the 10.0 ns.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core`` 1.111 ns, ``clk_fabric`` 1.666 ns, ``tck`` 10 ns
   * - ``shift``
     - 1
     - free, timed
     - all three at 10 ns on their own pins
   * - ``bist``
     - 0
     - 0
     - as ``func``, BIST engines started through the TAP

In shift mode ``test_mode`` routes each reset pin straight past its
synchronizer, so the resets are controlled from the pins.

Test
====

Scan
----

All flops are scan flops. No chain mixes clocks. A slice has four chains of
its own, and the top has two ``clk_core`` chains, one ``clk_fabric`` chain and
one ``tck`` chain, on which the TAP's falling-edge TDO register is the last
element. Taconite-TPE interface, section Clocks, resets and test, maps the 36
chains to the scan pins. No chain ends on the first stage of a synchronizer.
The test enable of each clock gate is ``scan_en``, so all gated clocks run
during shift. In the RTL the ``scan_out`` ports are tied to 0 and ``scan_in``
is unread. The chains are stitched in layout.

Memory BIST
-----------

Each slice runs BIST on its nine macros together, through the BIST bundle that
drives all macro ports while the run lasts. The algorithm is the SRAM form of
March-SONOS, after *Investigation on disturbance characteristics and test
algorithm of SONOS embedded flash memory*, sections 3.3 and 4, with its erase
and program steps made writes of the background and its inverse. Section 4
shows that only the variant with repeated reads finds read-disturbance
faults, which is why each write is followed by ``n`` reads of the row.

The background ``B`` is a row-alternating checkerboard: even rows
0xAAAA_AAAA_AAAA_AAAA, odd rows 0x5555_5555_5555_5555. ``~B`` is its inverse.
The directory takes bits [31:0]. ``n`` is ``bist_repeat``, where 0 counts as
1, and ``rX^n`` is ``n`` reads of the same row in a row.

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations on each row
   * - 0
     - ascending
     - wB
   * - 1
     - ascending
     - rB, w~B, r~B^n
   * - 2
     - ascending
     - r~B
   * - 3
     - descending
     - r~B, wB, rB^n
   * - 4
     - descending
     - rB
   * - 5
     - ascending
     - w~B, r~B^n
   * - 6
     - ascending
     - r~B
   * - 7
     - descending
     - wB, rB^n
   * - 8
     - descending
     - rB

Each operation takes one cycle. The read data is compared in the next cycle,
and any mismatch sets the memory's fail bit, which stays set until the next
start. The elements take 256 x (11 + 4n) cycles, and the sweep that follows
takes 256 more, at the end of which ``bist_done`` rises and the slice is back
in service. A run therefore takes 4,096 cycles (4.6 us) for ``n`` = 1 and
18,432 cycles for ``n`` = 15. The registers, the procedure and the slice's
start rules are given in Taconite-TPE interface, sections Test access port and
Slice handshakes.

A run destroys the mappings held in the slice, while the top keeps its free
counts and the slices keep their pool bases. The engine must therefore be
reset with ``rst_core_n`` before functional use after BIST. The slice grants
no credit during a run, but credits that the top already holds stay valid.
Requests sent on them wait through the run and are answered ERROR after the
sweep, because the sweep leaves all directory entries invalid.

Floorplan
=========

Slice
-----

The slice area follows from its macros and cells at the starting utilization
of 54%.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Area
   * - cache ways and bitmaps
     - 8 x 16.72 x 42.0 um
     - 5,618 um2
   * - directory
     - 8.36 x 42.0 um
     - 351 um2
   * - standard cells (estimate)
     - 26,000 x 0.13 um2
     - 3,380 um2
   * - core at 54%
     - (5,969 + 3,380) / 0.54
     - 17,313 um2

A 1.5:1 rectangle of 17,313 um2 is sqrt(17,313 x 1.5) = 161.2 um wide and
107.4 um high. The width must be a multiple of 1.728 um, the least common
multiple of the 0.054 um placement site and the vertical pitches of M3, M5 and
M7 (0.036, 0.048 and 0.064 um), so that the mirrored copies stay on the same
tracks. The outline is therefore 93 x 1.728 = 160.704 um wide and 397 rows of
0.27 um = 107.19 um high, 17,226 um2 at 54.3% and 1.499:1. The outline is
derived again by these steps from each synthesis, with the synthesized
cells' area in place of the estimate and every flop counted as its scan twin.

At RTL freeze the outline is frozen as derived from the 10-entry netlist
(about 30,400 cells): the slice die is 102 x 1.728 = 176.256 um by 117.720 um
(20,749 um2), with a core of 172.8 x 115.56 um (19,969 um2), 52.7% used at the
start and 54.0% after placement, at 1.497:1. The frozen design (commit
``5605c85``) fills 53.9% of the core after placement and 55% in the final
layout.

The long side runs across the spine, so all ports sit on the 107.19 um edge
that faces it. The macros form two clusters of four, each two columns of two
that face a shared channel of about 15 um, so a cluster is 16.72 + 15 + 16.72
= 48.4 um wide and 84 um high. The cache-way cluster is next to the spine
edge, with the directory between it and the port registers. The bitmap cluster
sits at the outer edge. The allocators' summaries and the scoreboard share the
remaining 160.7 - 2 x 48.4 - 8.4 = 55 um of width with the port strip, and use
the 23 um of rows above and below the clusters. Macros are placed R0, MX, MY
or R180, never rotated, with their pins (on M4, on one long side) facing the
logic. The macros block M1 to M4, so signals cross them on M5 and M6.

The slice has 438 signal and clock pins (194 inputs, 244 outputs). They sit on
the horizontal layers M4 and M6 of the spine edge, at a spacing of 0.192 um
(four M4 tracks, three M6 tracks). Split evenly, each layer needs 219 x 0.192
= 42 um of the 107 um edge.

Top
---

The slices stand in two columns of four, west column R0 and east column MY,
either side of a spine 23 x 1.728 = 39.744 um wide, a whole number of pitches
that keeps the east column on track. Rows are separated by channels of at
most 10 um, and one such channel runs along the south edge. The plan sized the
die from the planning outline of the slice and channels of 10 um. The die is
built from the frozen slice outline and channels of 36 cell rows (9.72 um).

.. list-table::
   :header-rows: 1

   * - Dimension
     - Planning estimate
     - As built
   * - width
     - 2 x 160.704 + 39.744 = 361.2 um
     - 2 x 176.256 + 39.744 = 392.256 um
   * - height
     - 4 x 107.19 + 3 x 10 + 10 = 468.8 um
     - 4 x 117.720 + 4 x 9.72 = 509.760 um
   * - area
     - 169,331 um2
     - 199,956 um2

Each slice's origin is snapped down to the 0.048 um grid of M4, so the placed
channels are 9.696 um along the south edge and 9.72 um between the rows, and
0.024 um is left above the north row.

The spine carries pipelined buses with a station at each row. Its widest
cross-section holds about 600 signals, against 1,111 + 833 + 625 = 2,569
vertical tracks of M3, M5 and M7 in 40 um, so it is about a quarter used.

The host ports sit on the west edge at the middle channel, and the host bus
runs east through that channel to the spine. Its 164 signals take 46% of the
354 tracks of M4 and M6 in the 9.72 um channel (202 and 152). With the pins
two tracks apart and one pair of supply straps across the channel on M6, the
pin placer finds 100 slots on M4 and 67 on M6. The 98 request pins keep their
order on M4, and the 66 response pins take 66 of the M6 slots, so two M4 slots
and one M6 slot are spare (commit ``5605c85``). On ``route-5`` two response
pins took the spare M4 slots instead. The fill port leaves at the north end of
the spine. Its 442 signals take 30% of the 1,458 tracks of M5 and M7 in 40 um.
The test pins sit on the south edge.

The clock trunk runs along the south channel on M6 at 5.0 um, between the
supply strap pairs that end at 1.04 um and start at 5.77 um. That gap holds 73
M6 tracks, of which the trunk's doubled width and spacing take three, and its
buffers sit in the 31 cell rows below the halo of the south slices.

Cells as built
--------------

The requirements estimate 26,000 cells for a slice and 14,000 for the top,
about 222,000 for the whole block. The counts below are from the build of
commit ``5605c85``: the synthesized netlist's cell report, the placed DEF and
the final netlist. They leave out the macros (nine SRAMs in a slice, eight
slices in the top), and the whole block is the top plus eight slices. No decap
cells are used.

.. list-table::
   :header-rows: 1

   * - Cells
     - Slice
     - Top's own
     - Whole block
   * - estimate
     - 26,000
     - 14,000
     - 222,000
   * - synthesized
     - 28,995
     - 19,622
     - 251,582
   * - of which registers
     - 5,782
     - 9,481
     - 55,737
   * - placed, without tap cells
     - 31,838
     - 25,403
     - 280,107
   * - final, without tap and fill cells
     - 34,151
     - 35,073
     - 308,281
   * - tap cells
     - 3,562
     - 5,561
     - 34,057
   * - fill cells
     - 279,903
     - 824,636
     - 3,063,860
   * - final, with tap and fill cells
     - 317,616
     - 865,270
     - 3,406,198

A slice is 2,995 cells (11.5%) above its estimate. The scoreboard depth sets
its size. The depth trial gave 26,996 cells at 8 entries and 28,341 at 10, and
only 10 entries keep one lookup per cycle in a single slice (890 hits per
1,000 cycles at 8 entries, see `Flow control`_). The other 654 cells came with
the synthesis that keeps every register of the RTL, so that the netlist pairs
with the RTL register by register for the equivalence check, and with the RTL
changes after the trial. The two were not measured apart.

The top is 5,622 cells (40%) above its estimate, which gave no breakdown by
unit. Registers are nearly half of its cells. The combinational cells keep no
unit name through synthesis, so the registers of each unit are counted
instead.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
   * - four spine stations
     - 5,012
   * - fill master, of which 1,864 in its four FIFOs
     - 2,581
   * - centre response merge
     - 513
   * - ingress
     - 428
   * - free-count aggregator
     - 395
   * - hash and configuration decoder
     - 200
   * - egress
     - 138
   * - BIST controller
     - 103
   * - TAP
     - 103
   * - reset synchronizers
     - 8
   * - total
     - 9,481

The stations and the fill master hold 7,593 of the registers. Each station
buffers three transfers on the fetch, map-write and response streams of each
of its two slices, because a registered ready needs room for two transfers
beyond the drop of ready (`Flow control`_). Each of the fill master's four
clock-crossing FIFOs has 8 entries. The scan flops replace the flops one for
one after synthesis and add only the scan-enable tree below, and the four
reset muxes are two kit cells each.

Layout adds the following cells to the synthesized ones.

.. list-table::
   :header-rows: 1

   * - Cells
     - Slice, placed
     - Slice, final
     - Top, placed
     - Top, final
   * - synthesized
     - 28,995
     - 28,995
     - 19,622
     - 19,622
   * - port buffers
     - 400
     - 400
     - 599
     - 599
   * - scan-enable and test-mode buffer trees
     - 329
     - 336
     - 582
     - 778
   * - slew, load and setup repair buffers
     - 2,146
     - 2,146
     - 4,540
     - 6,734
   * - logic changed by the repairs, net
     - -32
     - -32
     - 60
     - 60
   * - hold buffers
     -
     - 2,032
     -
     - 6,483
   * - clock tree, with the top's trunk
     -
     - 274
     -
     - 797
   * - total
     - 31,838
     - 34,151
     - 25,403
     - 35,073

Against the estimate of about 222,000 cells, the whole block has 251,582
after synthesis (13% more) and 280,107 once placed (26% more). Of the 58,107
cells above the estimate at placement, 29,582 come from synthesis as given
above and 28,525 from the layout's port buffers, scan-enable trees and repair
buffers.

Clock structure
===============

The core clock enters at the SW corner, where the chip's clock spine ends. The
trunk runs east in the south channel on M6, because M7 is vertical in this
kit, and north up the spine on M7, both with a non-default rule. It taps each
slice's clock pin at the middle of its spine edge.

The far north slices set the insertion delay. The east leg is 160.7 + 20 = 181
um long, and the north leg reaches the top row's mid-edge at 10 + 3 x 117.2 +
53.6 = 415 um. The trunk is therefore about 600 um. Of the 595 ps insertion
limit, the trunk may take about 250 ps at the slow corner, which leaves 345 ps
for each slice's own tree from its clock pin. The south row's taps are about
240 um down the trunk, about 350 um (about 145 ps at the same rate) nearer
than the north row's. This exceeds the 100 ps skew limit, so the near taps are
delayed until the eight taps arrive within about 50 ps of each other. That
leaves about 50 ps for differences between the slices' own trees.

As built (commit ``5605c85``), the trunk leaves ``clk_core`` on the west edge
4.86 um above the SW corner and runs 196.6 um east on M6 to the middle of the
spine, then 446 um north on M7 to the north row's tap. It has seven buffers
(``BUFx12f``) at most 160 um apart. A tap buffer (``BUFx8``) at each row drives
an M6 branch of about 20 um to each of its two slices' clock pins. The legs are
longer than planned because the frozen slice is larger than the planning
outline. The wire lengths below were measured along the routed wires of the
final DEF. The arrivals are the tree stage's placement estimates at the slow
corner, and an arrival at a slice's registers counts 222 ps for the slice's
own tree.

.. list-table::
   :header-rows: 1

   * - Row
     - Wire from the pin to the slices' clock pins (um)
     - Arrival at the pins before balancing (ps)
     - Delay buffers
     - Arrival at the registers after balancing (ps)
   * - 0, slices 0 and 1
     - 283, 281
     - 186
     - 6
     - 539.1
   * - 1, slices 2 and 3
     - 411, 410
     - 228
     - 3
     - 512.4
   * - 2, slices 4 and 5
     - 540, 538
     - 269
     - 2
     - 531.1
   * - 3, slices 6 and 7
     - 667, 665
     - 297
     - 0
     - 510.2
   * - the top's own registers
     -
     -
     - 6
     - 532.5

The trunk takes about 297 ps to the north row against the 250 ps planned, and
a slice's own tree takes 197 to 248 ps from its clock pin at the slow corner,
well within the 345 ps left for it. Before balancing, the south row is 111 ps
earlier than the north row. Over every flop of both levels at SS, the flat
clock check of ``route-5`` measured an insertion delay of 579.4 ps and a skew
of 48.0 ps, against limits of 595 ps and 100 ps.

Gating has two levels. The enable of the gate at each slice's clock entry is
``wake``, the reset pipeline, the sweep, BIST, a change of the BIST start
level, or the slice's own busy signal. Busy is formed from registers and
covers a credit being granted, a request in the lookup pipeline, a fill
answer or abort just taken, a replay, install, retirement or allocator step
in progress, a fetch or map write not yet sent, and a response not yet sent.
An entry that waits only on the fabric does not count, so requests that wait
on the fill port sit in gated flops and a slice is closed between events even
while misses are outstanding. Fine gates cover each register bank and each
SRAM.

The station launches ``wake`` in the cycle of each event at the slice pins,
from a register on the balanced tree, so that the edge that ends the cycle
takes the event into the slice. The entry gate's enable is timed as an ordinary
clock-gating check. The entry gate is clocked about 345 ps before the balanced
flops, so of the 1,111 - 345 - 33 = 733 ps left, the station register's
clock-to-output delay, the gate's setup and OCV take an estimated 330 ps, and
about 400 ps remain for the wire. The free pulse registers, which can be high
when the gate closes, are clocked by the ungated ``clk_core`` and mask their
inputs with the gate's enable. The registers that take ``rst_core`` and
``bist_start`` are on the ungated side too.

Power
=====

Full-load power is taken from the full-load workload (``test=workload``). Each
macro counts as active at the specification's estimates, 2.0 mW for a 256x64
and 1.2 mW for a 256x32, on top of its gated Liberty power: 8 x 2.0 + 1.2 =
17.2 mW per slice and 137.6 mW for the engine. The standard-cell figures come
from the routed design.

The idle and quarter-load targets are set against full-load standard-cell
power, taken as 100 units. Idle is the engine configured, with its clocks
running and no request for at least 1,000 cycles (``test=idle``). The quarter
load is the full-load workload offered at a quarter of the rate that
``test=workload`` accepts (``test=quarter``).

.. list-table:: Budget at idle, both levels together
   :header-rows: 1

   * - Part
     - Budget
     - ``power-3``
   * - ungated clock tree
     - about 10 units
     - 3.33 units, with its clock gates
   * - ungated flops and leakage
     - about 5 units
     - 1.27 units
   * - idle total (target 15)
     - below 15 units
     - 4.59 units

The ungated tree switches at the full rate when the engine is idle, so it
cannot take a larger share than the idle target allows. With an idle floor of
15 units and the rest scaling with the request rate, the quarter load comes to
15 + 0.25 x 85 = 36.25 units against the target of 40. The ungated tree's
share is checked on the first slice clock tree, before the gate positions and
``wake`` timing are fixed. At least 90% of the flops sit behind a clock gate,
and SLVT cells are at most 25% of the cells. As built, 99.8% of the slice's
flops and 93.8% of the top's are behind a gate.

Measured power
--------------

The power check (``make power-ratio``) runs the ``workload``, ``idle`` and
``quarter`` tests on the final netlists of both levels and analyses each run
at the typical corner with the parasitics of both levels. The figures below
are from run ``power-3``, on the final build of commit ``5605c85``.

Standard cells are the dynamic power of the cells off the clock network, the
clock tree is that of the buffers, inverters and gates on it, and leakage is
that of all standard cells. An SRAM is active in a run when its chip enable is
high for part of the window while its clock toggles. Each active SRAM counts
at the specification's estimate, and its Liberty power, from the kit's
stand-in model, comes on top. A slice row is the mean of the eight instances.

.. list-table:: Power in mW, ``power-3``, commit ``5605c85``
   :header-rows: 1

   * - Load
     - Part
     - Standard cells
     - Clock tree
     - Leakage
     - SRAMs, estimate
     - SRAMs, Liberty
     - Total
     - Active SRAMs
   * - idle
     - slice
     - 0.013
     - 0.064
     - 0.009
     - 0.000
     - 1.160
     - 1.246
     - 0 of 9
   * - idle
     - top's own logic
     - 0.623
     - 1.606
     - 0.012
     - 0.000
     - 0.000
     - 2.240
     - none
   * - idle
     - whole block
     - 0.726
     - 2.116
     - 0.084
     - 0.000
     - 9.281
     - 12.208
     - 0 of 72
   * - quarter
     - slice
     - 1.522
     - 0.851
     - 0.009
     - 9.200
     - 1.469
     - 13.052
     - 5 of 9
   * - quarter
     - top's own logic
     - 1.440
     - 1.804
     - 0.011
     - 0.000
     - 0.000
     - 3.255
     - none
   * - quarter
     - whole block
     - 13.620
     - 8.614
     - 0.079
     - 73.600
     - 11.755
     - 107.668
     - 40 of 72
   * - full
     - slice
     - 4.707
     - 2.483
     - 0.008
     - 17.200
     - 2.410
     - 26.809
     - 9 of 9
   * - full
     - top's own logic
     - 3.758
     - 2.346
     - 0.011
     - 0.000
     - 0.000
     - 6.115
     - none
   * - full
     - whole block
     - 41.415
     - 22.209
     - 0.075
     - 137.600
     - 19.283
     - 220.583
     - 72 of 72

The judged shares are those of standard-cell power (standard cells, clock tree
and leakage), with the SRAMs left out. Full load is 63.70 mW, idle is 2.93 mW
(4.59%) and quarter load 22.31 mW (35.03%), against 15% and 40%. The SRAM
estimates are not checked against any SRAM model, and a bitmap that is read
once in the window counts at its whole estimate. The activity comes from runs
without cell delays, so glitches are not counted, and no other corner was
analysed.

Power grid and IR drop
======================

Bumps lie on a 50 um grid over the die, VDD and VSS in a checkerboard, so the
nearest bumps of one rail are 50 x sqrt(2) = 70.7 um apart. The planned die of
about 362 x 470 um held 7 x 9 = 63 sites. The built die of 392.256 x 509.760
um holds the same 7 columns and 9 rows, centred on it with the first site at
(46.128, 54.880) um, which gives 32 VDD and 31 VSS bumps. Each bump feeds the
four M9 straps of its net under its 20 um pad. The drop analysis of the
sign-off command takes five feed points on each of these straps, 640 for VDD
and 620 for VSS.

The top's grid runs M7 straps over the slices' M6 pins, with M8 and M9
meshes. A slice's grid has M1 and M2 rails, M5 straps with a finer set over
the SRAMs that joins their M4 supply stripes, and M6 straps that are its
supply pins. The pitch below is the distance between two straps of one net.

.. list-table::
   :header-rows: 1

   * - Layer
     - Level
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - both
     - 0.018
     - 0.27, every row
     - cell rails
   * - M5
     - both
     - 0.12
     - 5.4
     - joins the rails to the M6 straps
   * - M5
     - slice, over the SRAMs
     - 0.12
     - 2.16
     - joins the SRAMs' M4 stripes to the M6 straps
   * - M6
     - both
     - 0.288
     - 5.4
     - the slice's supply pins, and the straps of the top's own cells
   * - M7
     - top
     - 0.288
     - 5.4
     - crosses the slices' M6 pins
   * - M8, M9
     - top
     - 1.5
     - 5.0
     - mesh from the bumps

The limit is a static drop of 3% per rail at 1.25 times full-load power. The
drop scales with current, so at full-load power it is 3 / 1.25 = 2.4%, 15.1 mV
at 0.63 V. The two levels' drops add, so the limit is shared.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at full load
     - At 0.63 V
   * - top
     - 1.9%
     - 12.0 mV
   * - slice
     - 0.5%
     - 3.2 mV

Nearly all of the top's current flows into the slices, so most of the top's
drop lies along the slices' M6 pins between the crossings of the top's M7
straps, and then in the M8 and M9 meshes. The top's M7 straps therefore run
every 5.4 um (0.288 um wide), and its M8 and M9 straps every 5 um (1.5 um
wide), so that each bump's pad covers four straps of its net.

The measured drops at full-load power are below. The top's figures come from
run ``route-5``, with each slice at the power of its own run, and the slice's
from ``signoff-slice-3``. Because static drop scales linearly with current,
the sum of the two levels' drops at 1.25 times full-load power is
1.25 x (top + slice). The figures of the frozen layout will come from its
whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top, ``route-5``
     - Slice, ``signoff-slice-3``
     - Sum at full load
     - Sum at 1.25 x full load
     - Limit
   * - VDD
     - 1.19%
     - 0.433%
     - 1.62%
     - 2.03%
     - 3%
   * - VSS
     - 0.77%
     - 0.422%
     - 1.19%
     - 1.49%
     - 3%

Each level also stays within its own share of the limit.

Timing budgets
==============

Setup is checked at SS, 0.63 V and 100 C with 5% OCV (10% on the macros, which
have a single timing view), 33 ps of setup uncertainty and 8 ps of hold
uncertainty. Hold is checked at SS and FF. Port delays count from the mean
clock arrival at the port registers, so the insertion delay is not charged to
them.

.. list-table:: Top ports
   :header-rows: 1

   * - Ports
     - Period
     - External delay
     - Left on the die
   * - ``host_*`` in and out
     - 1.111 ns
     - 0.500 ns
     - 1.111 - 0.500 - 0.033 = 0.578 ns
   * - ``fill_*`` in and out
     - 1.666 ns
     - 0.870 ns
     - 1.666 - 0.870 - 0.033 = 0.763 ns

The host and fill registers sit at their edges, so the time left covers the
pin wire, the register's setup or clock-to-output, and OCV.

A slice's inputs come from station registers and its outputs go to station
registers. Each transfer has 1.111 - 0.033 = 1.078 ns, shared about evenly.
The slice is constrained with 0.55 ns of input delay and 0.55 ns of output
delay on all ports except the clock, which leaves it 0.528 ns from a pin to
its input register and from its output register to the pin. The top's 0.55 ns
covers the station register's clock-to-output delay, the spine wire to the
slice's pin and up to 0.1 ns of skew between the station and the slice's port
registers. These are budgets, to be checked in flat timing.

Verification
============

The bench is self-checking and is written from this specification and
Taconite-TPE interface. Its own reference (``tb/tpe_tb_ref.sv``) checks every
response and, once the fill port is quiet, the backing map, and its fabric
model fails a run on each breach of the fill port rules that it checks (ID
reuse, a read or second write to an address with a write outstanding, sizes,
strobes and the order of AW and W). The Python reference
model (``model/tpe_model.py``) can check the bench's transaction log, and it
models the status records of either release. The runs below are named by their
``test=`` argument. They are the runs of the Release 1.0 bench, whose status
record checks expect a record only on a rising flag and bits [127:76] at 0.
The bench of Release 1.1 is given in `ECO-1`_.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - full-load allocation burst in which every lookup misses, prints its
       accepted rate and fails below 660 per 1,000 cycles (the full-miss
       bound less 1% for the window), gives the full-load activity
   * - ``idle``
     - configured engine without requests, gives the idle activity
   * - ``quarter``
     - the workload at a quarter of its accepted rate, gives the
       quarter-load activity
   * - ``hit_throughput``
     - sustained hits spread over all eight slices, prints ``FIGURE
       accepted_per_kcycle``
   * - ``hit_latency``
     - single uncontended hits, prints ``FIGURE hit_latency_cycles``
   * - ``resets``
     - a core reset alone in mid-traffic with a request held on the port
       through it, a fabric reset alone with map writes outstanding followed
       by eviction and a read of their extents, both resets together at
       minimum length at 40 offsets behind a write
   * - ``same_extent``
     - on one extent: read, unmap, write and read of mappings outside the
       pools, W-U-W, W-R, four first writes, U-W, U-U-W, a second access at
       each distance from 0 to 31 cycles, an unmap while the map write waits
       for B, random requests to two extents of one set, four installs into a
       full set after an attached read, which take the ways in turn, and a
       map write whose B returns during a long replay, followed by exactly
       one more
   * - ``config``
     - each configure kind, a low-water record, directory and pool base
       changes among requests, reserved bits set, read-only, invalid and
       unconfigured volumes, an unmap of old extents after a core reset with
       fresh pool bases, directory changes among random traffic
   * - ``scoreboard_full``
     - 40 requests to one extent, a miss burst into one slice, hits beside
       waiting misses, hits to one slice with responses held off, misses
       asked for again while their entries wait on a slow fetch
   * - ``pool_empty``
     - four pools run dry at once, one each in slices 5, 0, 3 and 6, while
       each of these slices' other pools still allocates, then in each dry
       pool one free bit in every fourth word, releases among allocations, a
       full word given back one bit at a time and emptied by one allocation,
       and a merge into a held word, a one-hot write and a read-modify-write
       of a listed word, whose six bits must come back as exactly six
       allocations; threshold writes that put a pool below, with all four
       free counts of each low-water status record checked against the
       reference
   * - ``fill_errors``
     - RRESP errors, repeated BRESP errors, responses returned in any order,
       ready withheld on each fill channel
   * - ``bist``
     - IDCODE, BYPASS and an unused instruction, two BIST runs through the
       TAP with the ports idle, a core reset and a Test-Logic-Reset with the
       start level high, each followed by traffic that must not be disturbed,
       a run started while hits wait in a slice behind held responses, at
       least one of which must be answered ERROR, and a start edge written
       during the sweep after a core reset

In a four-state simulator every run starts from unknown flop values and fails
if a control output is unknown after reset. The project's own checks cover what
the sign-off command does not: flat timing of both levels at SS and FF with each
slice instance on its own parasitics, clock insertion and skew over every flop
of both levels, the SLVT and gated-flop shares, the floorplan (utilization,
keep-outs, pin sides, macro orientation, routing layers, chains), a scan shift
simulation through all chains, and the idle and quarter-load power ratios from
the bench's runs on the final netlists.

The TAP has no TRST. Five rising edges of ``tck`` with TMS high reach
Test-Logic-Reset from any state, so the TAP keeps the last four TMS samples and
forces that state on the fifth, which the gates resolve from an unknown state
as well. ``tdo`` is cleared while the last TMS sample is high, because no
shift state is entered or held with TMS high. Two proofs on the RTL show that
neither term changes what the TAP does. From any register state, ``tdo`` is 0
from the first falling edge after a rising edge with TMS high, and once four
rising edges have passed, the state diagram leads to Test-Logic-Reset wherever
the TMS samples force it. Each proof has a variant that must fail.

The four-state reset run of the top passes on the RTL, on the synthesized
netlist and on the routed netlist. In the routed netlist ``scan_out`` is tied
low as in the RTL, because layout ends some chains on registers without a
reset, which leave those pins unknown while ``scan_en`` is low.

The sign-off command's comparison of the routed top with the RTL leaves five
to seven of its 30,350 compare points to random cycles, all of them bits of
the free-count change (``u_free_counts.change``). Synthesis builds each pool's
change, the difference of two counts of eight bits, as one tree of full adders.
The comparison reads the RTL as two chains of adders and a subtraction, and its
SAT limit does not decide the middle bits across the two forms. Keeping
``tpe_free_counts`` apart in synthesis left seven points and keeping its
``change_next`` nets left six, and the RTL is frozen. These bits are covered by
the equivalence checker, which proves the routed top equal to the RTL at every
output and every slice pin, and by the sign-off command's proof that the routed
netlist equals the synthesized one at every register.

RTL freeze
==========

The RTL is frozen at the commit that declares it, with ``SCOREBOARD_DEPTH``
at 10. The outlines that follow from it and join the limits are:

.. list-table::
   :header-rows: 1

   * - Level
     - Die width (um)
     - Die height (um)
     - Die area (um2)
   * - ``tpe_slice``
     - 176.256
     - 117.720
     - 20,749
   * - ``tpe_top``
     - 392.256
     - 509.760
     - 199,956

The top was frozen at 511.920 um high, with channels of 38 cell rows (10.26
um). Its channels were then narrowed to 36 rows (9.72 um) to meet the
specification's 10 um (run ``route-5``), and the height above is that of the
frozen design.

A later change of the RTL needs a reason from a sign-off report, a review
row or a failing test, and is recorded with it in the run records.

ECO-1 changes the top after the freeze, and ``rtl/`` keeps the source of
Release 1.0 (`ECO-1`_). ECO-2 changes the top again, in metal only (`ECO-2`_).

ECO-1
=====

Function
--------

ECO-1 is the change from Release 1.0 to Release 1.1. It changes only when the
top writes low-water status records and what they carry.

* A record is asked for whenever the below flag of any pool changes, in either
  direction. Release 1.0 asked for one only when a flag rose.
* Bits [83:76] of a record carry a sequence number, 0 in the first record
  after a fabric reset and one more in each later record, wrapping from 255 to
  0. Bits [127:84] stay 0.
* After a fabric reset alone, the recovery record is written whenever any pool
  has a nonzero threshold. Release 1.0 wrote it only if a pool was below at a
  ``clk_core`` edge while the fabric reset was applied in ``clk_core``.

Taconite-TPE interface, section Low-water status, gives the exact rules. No
port, mode or register of the TAP changes.

In the free-count aggregator (``tpe_free_counts``) the record request is
raised by any difference between the new and the old flags, and a reset of the
crossing alone raises it again while any threshold is nonzero. The fill master
(``tpe_fill_master``) holds the 8-bit counter ``status_sequence`` on its fabric
side. The counter steps when a record is issued on AW, and the record takes the
value before the step. It is clocked through its own clock gate
(``u_sequence_gate``), enabled by a record issue or by the fabric reset. The
reset holds the record issue low, so without the second term the counter's
synchronous clear would never be clocked in.

Method
------

ECO-1 is made on the signed-off top, and the released RTL, bench, constraints
and flow scripts stay as they are. The change is the patch ``eco/rtl.patch``,
which make applies to a copy of the RTL (``make eco1-final``). The level is
named ``tpe_top_eco1`` and is built in ``build/tpe_top_eco1``, while the design
and the GDS top cell keep the name ``tpe_top``.

#. The patched top is synthesized as the released one was, with the same
   script, constraints, libraries and kept hierarchy.
#. The released routed netlist and the patched netlist are simulated on the
   same random values at every register output and input port. A quarter of
   the words are unbiased and the rest lean to ones or zeros, so that wide AND
   and OR terms, such as the test of 72 threshold bits for zero, also take
   both values. A register or block input whose values differ between the
   two netlists has changed, and a net of the database with the same values
   as a net of the patched netlist is its twin.
#. The fan-in cone of each changed input is copied from the patched netlist
   into a copy of the released routed database, down to nets that the database
   already has. Each copied input takes the twin net nearest to its cell.
#. The released gates that nothing reads once the changed inputs are moved
   are removed.
#. The new cells are placed near the cells that they connect to and legalized
   with every released cell locked.
#. Slew, capacitance, setup and hold repairs touch only the new cells and the
   nets whose pins changed, with the released hold margin of 12 ps.
#. The new flops are scan flops. They are stitched into the top's
   ``clk_fabric`` chain (``scan_out[34]``) at the link nearest to them, never
   between the two stages of a synchronizer. Their clock gate takes the leaf
   net of the ``clk_fabric`` tree nearest to it, so the tree is not rebuilt.
#. The nets whose pins changed lose their wires and are routed again
   incrementally, with the new nets.
#. The released fill cells are put back in their places, except under the new
   cells, and the gaps that remain are filled.

The slice is unchanged. The ECO top is timed and merged with the released
slice's views (``build/tpe_slice/9_views``) and its GDS, as the released top
was.

Size and timing
---------------

The figures are those of trial 5 in run ``eco1-1``. Setup is at SS and hold at
FF, as the sign-off command reports them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - cells copied from the patched netlist
     -
     - 75
   * - new registers and clock gate
     -
     - 8 scan flops, 1 clock gate
   * - repair buffers
     -
     - 3
   * - released gates removed
     -
     - 16
   * - released cells moved or resized
     -
     - 0
   * - fill cells taken out
     -
     - 404
   * - nets rerouted
     -
     - 239
   * - top's own cells, final, without tap and fill cells
     - 35,073
     - 35,073 + 87 - 16 = 35,144
   * - worst setup slack (ps)
     - +53.6
     - +53.0
   * - worst hold slack (ps)
     - +17.0
     - +11.9

The worst hold path is the new scan link into the first sequence flop, whose
own clock gate makes its clock later than that of its neighbours. The
comparison of the ECO top with the patched RTL leaves 4 of its 30,374 compare
points to 20,000 random cycles, where Release 1.0 left five to seven of 30,350
(`Verification`_).

Sign-off
--------

The ECO top is signed off with the configuration ``tpe_top_eco1``
(``signoff/tpe_top_eco1.toml``), which takes the released top's limits, modes,
macros and crossings and reads the patched top's synthesized netlist and the
ECO layout. Its frozen table compares the layout with the released top's final
DEF. The ports, pins, pin order, outline, placement and clock tree must stay as
released, except for the cells that it lists: the eight sequence flops and
their clock gate, which join the clock tree, and the 16 removed gates. The
list is the one that the patch writes, and ``make eco1-frozen-check`` compares
the two. Its goals keep the ECO small: 84 to 100 cells added (84 from the
patch and up to 16 repair buffers), exactly 16 removed, none moved or resized,
and at most 280 nets rerouted. The goals were set from the patch's figures
after the first partial runs.

In run ``eco1-1`` the partial sign-off runs of trial 5 passed equivalence, the
comparison with the RTL, the frozen, structure and crossing checks, timing in
every mode and corner, and the layout checks. Power, drop, DRC, the bench,
coverage and mutants were not run on the ECO top there. The bench of Release
1.1 is a patch of the released bench (``eco/tb.patch``), which make applies to
a copy as it does for the RTL.

Speed grade of 1 GHz
====================

The 1 GHz grade is a second speed grade of Release 1.1 with ``clk_core`` at
1.000 ns in the functional and BIST modes. It has the function of Release 1.1,
and it is a drop-in for the 900 MHz part: both levels keep the outline,
floorplan, macro places, pins and pin order of Release 1.0, so chip
integration changes only the timing views. ``clk_fabric`` stays at 1.666 ns,
and ``tck`` and the shift clocks at 10 ns. Uncertainty, OCV, corners and the
host and fill budgets are those of the 900 MHz grade, so the host side has
111 ps less time inside the top.

Method
------

The grade's levels are ``tpe_slice_1ghz`` and ``tpe_top_1ghz``, built by
``make grade1ghz`` into ``build/tpe_slice_1ghz`` and ``build/tpe_top_1ghz``.
The module and GDS top cell names stay ``tpe_slice`` and ``tpe_top``. The
slice is built from ``rtl/`` and the top from the ECO-1 patched copy. The
900 MHz grade's RTL, bench, constraints, scripts and results do not change.
What differs by grade stands in files of its own:

* the constraints ``constraints/tpe_slice_1ghz.sdc`` and
  ``constraints/tpe_top_1ghz.sdc``, with the core period at 1,000 ps. The
  slice's ports keep half the period less 100 ps of spine wire on each side,
  so each port has 550 ps outside the slice.
* the settings in ``flow/tpe_slice_1ghz`` and ``flow/tpe_top_1ghz``, which
  read the released level's settings and add those of the grade.
* the stages in ``flow/grade_1ghz.mk``, which run the released stage scripts
  with the grade's constraints, settings and build folders.

Synthesis maps at 1.000 ns with RVT and LVT, as for the 900 MHz grade. The
floorplan, scan and grid stages are those of Release 1.0. The pin placer places
pins by the netlist that it is given, so after the floorplan and again after
the grid ``flow/grade_pins.tcl`` puts every signal pin at its shape and place
in the released level's final DEF. Placement, clock tree, routing and the last
repairs run with the released settings, and barred from SLVT.

SLVT cells have the footprints of LVT ones. They come in only at the grade's
threshold stage (``flow/grade_vt.tcl``), which runs on the routed top after
its last repairs. Where setup on extracted wires is below 5 ps, it swaps
cells of the failing paths to a faster threshold of the same footprint, so
that no cell moves and no wire changes, and it then reads hold again in the
functional and the shift mode and stops the flow if either misses. The slice
meets its clock without the stage. SLVT stays at most 25% of the cells of
each level and of the whole block. At SS and 100 C an SLVT cell leaks about
six times an LVT one and about forty times an RVT one, so swaps are held to a
working budget of about 2 mW of added leakage over the block, to keep the
quarter-load ratio, which binds before the idle ratio, under 40%.

The testbench is Release 1.1's, with the full-miss bound derived from the
clock periods (`Full-miss throughput`_) as its only change, applied as
``grade_1ghz/tb.patch`` to a copy after ECO-1's patch. Every run of the grade
gets ``+period_ns=1.000``.

No RTL change was needed. The find-first-free loop and the tag compare after
the SRAM read, which the plan expected to set the grade, met 1.000 ns in the
slice by placement and sizing alone (run ``grade-1ghz-1``).

Sign-off
--------

Each level of the grade has its own sign-off configuration
(``signoff/tpe_slice_1ghz.toml``, ``signoff/tpe_top_1ghz.toml``) with the
grade's limits, the released level's checks, and a frozen table whose start is
the released level's final DEF and which keeps ports, pins, pin order and
outline. The top reads the grade slice's views, GDS and sign-off report. The
drop is shared as 0.6% in the slice and 1.8% at the top, which is still 3% at
1.25 times full load. The idle and quarter-load ratios are taken against the
grade's own full load.

Measured power of the grade
---------------------------

The power check runs the grade's ``workload``, ``idle`` and ``quarter`` tests
on its final netlists at 1.000 ns, as for the 900 MHz grade (`Measured
power`_), and takes the ratios against the grade's own full load. The figures
are from run ``own-checks-1ghz-1``.

.. list-table:: Standard-cell power of the whole block, 1 GHz grade, ``own-checks-1ghz-1``
   :header-rows: 1

   * - Load
     - Standard cells (mW)
     - Of which clock tree (mW)
     - Of full load
   * - idle
     - 3.227
     - 2.313
     - 4.64%
   * - quarter
     - 24.173
     - 9.248
     - 34.74%
   * - full
     - 69.577
     - 24.144
     - 100%

Full load rises from 63.70 mW to 69.58 mW, mostly in the clock tree, since
the fill port holds the all-miss burst to the same address rate in both
grades. The quarter-load run is paced in core cycles and rises with the clock,
so its ratio stays near the 900 MHz grade's 35.03%. With the SRAMs' estimates
and Liberty power, the whole block takes 226.4 mW at full load, 27.51 mW for
a mean slice and 6.33 mW for the top's own logic.

Spare cells (B0)
================

B0 is the 1 GHz part of Release 1.2 laid out again at both levels with spare
cells, so that a fix found after tape-out can be made in metal only, on wafers
already through the base layers. Function, outline, floorplan, macro places,
pins and pin order are those of the grade, and each B0 level's sign-off
configuration holds its ports, pins, pin order and outline to the grade's
routed DEF. Placement, clock tree and routing are new.

Spare stage
-----------

The spares are placed by a stage of their own, after placement and before the
clock tree (``flow/spare.tcl``, settings in ``flow/tpe_slice_b0/spare.tcl``
and ``flow/tpe_top_b0/spare.tcl``).

#. Every placed logic cell is given its domains. A register belongs to the
   clock port that its CLK traces back to, and a combinational cell to every
   domain whose registers or clock gate enables it feeds. Scan enable and
   scan data pins are left out, so the scan enable tree joins no domain.
#. Cluster centres are chosen from the cells' own places, so that each lies
   in the rows, such that every logic cell has a centre within 22 um. Of a
   greedy cover and a hexagonal lattice at several offsets, the one with
   fewer centres is kept. At the top, the clusters within 22 um of a
   ``clk_fabric`` cell, and up to 15 um beyond, also hold ``clk_fabric``
   flops, for the repair buffers that later stages put on the fabric side's
   nets.
#. The cells of each cluster are created at its centre and legalized beside
   it (at most 2.8 um away), and then fixed in place. Every input of a
   combinational spare is tied to one of two tie-low cells of the cluster,
   and its output is left open.
#. Each spare flop has its data input on the cluster's tie-high cell, its scan
   enable on its neighbour's, and is inserted in the chain of its domain
   after the nearest register of that domain whose QN feeds a scan input
   directly. A top spare flop is an ungated leaf on its domain's port net. A
   slice spare flop takes the output of the entry clock gate, like every other
   slice register, so that a slice fix with a register behind the gate keeps
   the gate's timing and an idle slice's clock stays off.
#. The combinational spares, the tie cells and their nets are dont_touch. The
   flops are left free, because the clock tree builder stops on a dont_touch
   register, and the spare check confirms that each kept its place, master,
   tied input and chain position.

A cluster holds these RVT cells:

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - Each cluster
   * - Scan flop of ``clk_core``
     - SDFHx1
     - 2
   * - Scan flop of ``clk_fabric`` (top, near the fabric side)
     - SDFHx1
     - 2
   * - 2-input NAND
     - NAND2x1
     - 5
   * - 2-input NOR
     - NOR2x1
     - 3
   * - Inverter
     - INVx2
     - 3
   * - AOI21 and OAI21
     - AOI21x1, OAI21x1
     - 2 each
   * - AO22, for a select or a hold term
     - AO22x1
     - 2
   * - AOI22
     - AOI22x1
     - 1
   * - XOR2
     - XOR2x1
     - 1
   * - Buffer
     - BUFx2
     - 2
   * - Hold delay cell
     - HB2xp67
     - 2
   * - Tie-high and tie-low
     - TIEHIx1, TIELOx1
     - 1 and 2

That is 28 cells, or 30 with fabric flops. The count follows from the reach:
the top's logic lies in a spine of 50 x 510 um and a channel of 170 x 7 um,
and the slice's in 155 x 115 um less its memories, so that a reach of 25 um
takes 39 clusters at the top and 20 in the slice. The plan's figures of about
2% and 1% of the placed cells give way to the reach.

.. list-table:: Spares as built (``make spare-check-b0`` on the layouts of ``make-signoff-4``)
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Clusters (with fabric flops)
     - 20
     - 39 (34)
   * - Spare cells, share of the final standard cells
     - 560, 1.64%
     - 1,160, 3.09%
   * - Spare flops of ``clk_core`` and ``clk_fabric``
     - 40 and 0
     - 78 and 68
   * - Largest distance from a logic cell to a spare flop of its domain
     - 22.6 um
     - 22.1 um (core), 21.4 um (fabric)
   * - Largest distance to a spare of any kind
     - 23.6 um
     - 22.6 um

Dry run
-------

Before the mix was fixed, ECO-1's patch was mapped onto B0's top spares by
count and place (``make spare-dry-run``, run ``spare-dry-run-1``). Each added
cell was rewritten in spare kinds, the new clock gate as a hold term for each
of its 8 registers, and each took the nearest free spare of its kind within
50 um. With three NAND2 a cluster, NAND2 ran out first (48 of 81 short), so
the mix took two more. ECO-1 as a whole does not fit in metal, since it copied
whole cones from a new synthesis (221 spare cells); ECO-2 fits in one cluster
of each domain.

A metal-only fix
----------------

A fix on B0 changes only wires and vias. A new register takes a spare flop of
its domain, which is already on its clock tree and scan chain, so no clock
sink and no chain changes. Its enable, set or clear becomes a hold term in
front of the flop's D input, an AOI21 or OAI21 or an AO22 around the flop's QN.
A select is an AO22 with an inverter. Hold is fixed only with the spare delay
cells and buffers, since no cell can be added. The changed nets are routed
with every other net held as special wiring, and their wires are spliced into
the routed design, so that the clock wiring and M8 and M9 stay as they are.

Measured power of B0 and B1
---------------------------

The power check runs B0's and B1's tops with B0's slice on their final
netlists at 1.000 ns, as for the grade (`Measured power of the grade`_), and
takes the ratios against each top's own full load. The spares' share is read
in the same analysis from the same activity (``make spare-power-b0`` and
``make spare-power-b1``). B1's figures are from run ``make-signoff-4`` and
B0's from the same checks on the working build, whose layouts have the same
bytes.

.. list-table:: Standard-cell power of the whole block, B0 and B1
   :header-rows: 1

   * - Load
     - B0 (mW)
     - B0, of full load
     - B1 (mW)
     - B1, of full load
     - Spare leakage (uW)
     - Spare flops' clock (uW)
     - Spares' share
   * - idle
     - 3.678
     - 5.24%
     - 3.680
     - 5.25%
     - 0.56
     - 150.1
     - 4.1%
   * - quarter
     - 24.659
     - 35.15%
     - 24.661
     - 35.15%
     - 0.55
     - 278.8
     - 1.1%
   * - full
     - 70.155
     - 100%
     - 70.157
     - 100%
     - 0.55
     - 554.0
     - 0.8%

The spares leak little at the typical corner (0.6 uW, RVT). Their cost is the
clock of the spare flops: the top's 146 ungated spare flops run in every mode,
which is most of the 0.45 mW that idle power gained over the grade's 3.227 mW,
and the slice's 40 spare flops run while their slice's entry gate is open.
ECO-2 changes B1's power by 2 uW at each load.

Timing at the host inputs
-------------------------

The grade top's smallest setup margin, +8.8 ps at sign-off, was on the host
request paths into ``u_ingress.captured_data``, which carried four hold
buffers of about 160 ps. The shift mode does not ask for them: both modes give
the host inputs the same hold bound, 0 against the reference pin's early
arrival, and the sign-off runs show the same hold slack in both to 1 fs (run
``shift-hold-1``). The buffers came from the hold repair of the functional
mode, which put them on wires that the adder paths from ``host_req_data`` to
``captured_data[102:104]`` share with their setup paths. B0 repairs hold with
a setup margin of 30 ps (``flow/b0_repair.tcl``), so that a hold buffer goes on
the branch that needs it, and the top's threshold stage swaps to SLVT up to a
setup margin of 25 ps, where the grade stopped at 5 ps. That stage swapped 8
cells.

ECO-2
=====

Function
--------

ECO-2 makes Release 1.3 at stepping B1 from the B0 top. Like ECO-1, it changes
only the low-water status records.

* After a fabric reset alone, the recovery record is written if a threshold
  has been written since the last core reset, whatever its value. Release 1.1
  wrote it only if a threshold was nonzero during the reset.
* Bit 84 of a record is 1 in the first record issued after a fabric reset and
  0 in every other record. Bits [127:85] stay 0.

A core reset alone and both resets together still ask for no record.
Taconite-TPE interface, section Records after a reset, gives the exact rules.
No port, mode or register of the TAP changes.

The free-count aggregator gains the ``clk_core`` register
``threshold_written``, set by a threshold write and cleared by the core reset.
It replaces the OR of the thresholds in the record request that a reset of the
crossing raises, and the per-pool ``threshold_set`` terms of ECO-1 are
removed. The fill master gains the ``clk_fabric`` register
``record_after_reset``, set by the fabric reset and cleared when a record is
issued on AW, and the record carries it in bit 84. Both are plain registers on
the ungated clock of their domain, with a synchronous set or clear from that
domain's synchronized reset and no clock gate, so that each maps onto a spare
flop. The change is the patch ``eco2/rtl.patch``, which applies to the RTL
after ``eco/rtl.patch``, and the RTL so patched is the reference for B1.

Method
------

ECO-2 is made in metal only on the routed B0 top, and the result is stepping
B1. Every cell keeps its place and master, and the slice is unchanged.

#. Each new register takes a spare flop of its own domain near the logic that
   it joins, ``threshold_written`` a ``clk_core`` flop near the free-count
   aggregator and ``record_after_reset`` a ``clk_fabric`` flop near the fill
   master. The top's spare flops are already ungated leaves of the
   ``clk_core`` and ``clk_fabric`` trees and already links of their domains'
   scan chains, so neither the trees nor the chains change.
#. A spare flop has no reset pin and no enable, and a metal change cannot add
   a clock gate. The enable and the synchronous set or clear therefore become
   a hold term in front of the flop's D input, an AO22 or an AOI21 of spare
   cells that feeds the flop's output back while no term is active. The
   flop's D input is taken off its tie cell.
#. The other logic of the change is built from spare cells near the flops. A
   select is an AO22 with an inverter, since the kit has no 2-input mux.
#. Only the changed nets are routed, with every other net, the clock nets
   included, held as special wiring, and the new wires are spliced into B0's
   routing.
#. Hold is fixed only with spare delay cells and buffers, since no cell can
   be added.

The bench of B1 adds the runs ``status_recovery_zero``,
``status_no_threshold``, ``status_both_resets`` and ``status_wrap_bit84``, and
its ``status_resets`` expects the records of stepping B1.

C0
==

C0 is a new base-layer stepping of the 1 GHz part, with B1's function (ECO-1
and ECO-2 as at B1) and three repairs. It is a drop-in for B1, with the
grade's outline, ports, pins and pin order, and it keeps B0's spare cells. Its
levels are ``tpe_slice_c0`` and ``tpe_top_c0``, and it is Release 1.4.

Function
--------

* The replay engine executes one request per cycle also across entries, as
  `Scoreboard`_ describes, and a lookup goes ahead of an install on the ways'
  port (`Hit pipeline`_), so each pool of a slice can allocate in every cycle
  (Taconite-TPE design review, row C1).
* A slice's BIST done bit goes to the test clock only after the test clock
  has shown it 0, so BIST_STATUS shows the last completed run also when
  ``tck`` stopped while it ran (row C2, and Taconite-TPE interface, section
  Test access port).
* In shift mode ``scan_en`` is referred to all three clocks and each reset pin
  also to the other domain's clock, so that the paths from these inputs into
  every domain have a hold check against their own clock, and the shift-mode
  hold repair sees them (row C3).

The change is the patch ``c0/rtl.patch``, which applies to B1's RTL, and the
constraints of both levels are ``constraints/tpe_slice_c0.sdc`` and
``constraints/tpe_top_c0.sdc``. The bench of C0 adds the runs ``alloc_rate``,
which prints the figure ``alloc_per_kcycle``, ``install_hold``, which holds an
install behind a stream of lookups until its entry's map write is
acknowledged and then reads the extent, and ``bist_tck_stop`` and
``bist_repeat4``, which plant an SRAM fault and so run with the bench's own
SRAM models (``make bench-faults-c0``).

Method
------

Both levels are laid out from synthesis with B0's stages and settings, the
spare stage among them, so that C0 has spare cells of the same mix and reach
as B0 (`Spare cells (B0)`_). The slice and the top take the grade's pins, as
B0 does. The scripts of ECO-2's metal change stay in the tree for B1 and are
not used by C0.
