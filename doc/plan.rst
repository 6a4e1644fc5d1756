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
     - Macros per copy
   * - top
     - ``tpe_top``
     - 1
     - 14,000
     - none
   * - partition
     - ``tpe_slice``
     - 8, hardened
     - 26,000
     - 8 ``fakeram_256x64``, 1 ``fakeram7_256x32``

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

The slice is sized by ``SCOREBOARD_DEPTH`` in ``tpe_pkg`` (16 entries). Trial
synthesis may move it between 8 and 31 (the ID rule in `Fill master`_ excludes
32). The top instantiates the slices without parameter overrides, and each
copy reads its number from its ``slice_id`` pins.

Slices 0 to 3 form the west column and slices 4 to 7 the east column, each
column numbered from the south. The station of row ``r`` serves slices ``r``
and ``r + 4``.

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
     - ingress register
     - top, west edge
   * - 2
     - hash and configuration decode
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

The top passes requests in order, one per cycle. A request whose slice holds
no credit stalls the requests behind it, whatever their slice. A slice starts
one lookup per cycle. An install writes one word of one way, which takes that
way's single port for one cycle. A lookup whose set and tag match an older
write or unmap still between edges 5 and 7, or an install that has not yet
landed, is held at edge 4 until the way holds the final word, so it does not
read a stale word. Lookups of other tags are not held.

The bench reports the hit figures as ``FIGURE hit_latency_cycles N`` (the
largest uncontended hit latency, from ``test=hit_latency`` only) and ``FIGURE
accepted_per_kcycle N`` (requests accepted per 1,000 cycles of sustained
offered load after warm-up, from ``test=hit_throughput``). The specification's
targets are at most 11 and at least 1,000.

Flow control
============

The station sends requests to its slice against credits. The slice returns one
``req_credit`` pulse for each input slot that it frees, and has at most 8
credits outstanding. The loop from a freed slot to the next request in that
slot takes four edges: the slice registers the credit pulse, the station
registers it, the station registers the request in its output register, and
the slice's input register takes it. Four credits therefore sustain one
request per cycle. The other four cover the cycles in which the slice holds a
lookup at edge 4, so that one request per cycle continues after such a stall
without a bubble.

A credit also reserves room in the scoreboard. The slice grants a credit only
while it can hold one more request in its input buffer, one more scoreboard
entry and one more waiting-table slot, counting each request for which a
credit is outstanding or which is between the input register and the
scoreboard. A request therefore never meets a full scoreboard or a full
waiting table. When the scoreboard fills, the credits run out and the host
stream stalls at the top.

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
most one entry exists for an extent. An entry holds the extent's running state
(mapped or unmapped, and the pext), a dirty flag and the list of requests that
wait on it. The waiting-request table holds these lists for the whole slice.
It has as many slots as the scoreboard has entries (16), and each request that
waits on a fetch takes one slot.

At edge 7 a request is handled in this order.

#. A request whose directory entry is invalid, and a write or unmap to a
   read_only volume, is answered ERROR and changes nothing.
#. A request that matches a live entry is handled by that entry. It joins the
   entry's list if the entry's fetch is still outstanding or requests are
   still waiting. Otherwise it executes at once against the entry's state.
#. A request that hits in the ways and needs no change is answered from the
   cache word: a read, a write to a mapped extent and an unmap of an unmapped
   extent.
#. A write that hits an unmapped word, or an unmap that hits a mapped word,
   takes a new entry with the word's state and executes at once.
#. A request that misses takes a new entry, which sends a fetch of the map
   entry, and waits on it.

A configure packet of kind 1 writes the directory at edge 5 in its place in
the stream. A packet of kind 0 waits at edge 7, with the lookups behind it,
until no request waits in the slice, and then sets the pool base. Each request
keeps the directory fields (pool, read_only) that it read at edge 5.

Executing a request against a running state gives the outcomes that
Taconite-TPE interface, section Request outcomes, lists. A write to an
unmapped state allocates from the pool of its directory entry, and an unmap of
a mapped state releases the extent under the rule in `Release`_.

When the fetch returns OKAY, the waiting requests are replayed in arrival
order against the fetched state, one per cycle. Requests that match the entry
during the replay join the end of the list. The final state is then installed
in the cache. If the replay changed the state, the map write of the final
state is sent, and the entry stays live until its write response (B) returns.
A fetch that returns an error answers all waiting requests with ERROR,
installs nothing and frees the entry. A write that must allocate while the
allocator has no extent ready, but is not empty, waits and holds the replay
behind it.

While its map write is outstanding, an entry keeps answering requests for its
extent at once. A request that changes the state there updates the state,
installs it and sets the dirty flag. When B returns OKAY with the dirty flag
set, the entry clears the flag and writes the current state again. When B
returns an error, the entry writes the current state again. The entry retires
only when B returns OKAY with the flag clear, so the backing map always ends
with the last state that the host was told. A fabric that keeps answering a
map write with an error keeps that entry live, and the slice keeps working
until its other entries are used up.

An entry retires only after all lookups that read the ways before its last
install has passed edge 7, a few cycles after the install. A later lookup
therefore finds either the installed word or the live entry, and does not
fetch a map entry that is about to change.

Install
-------

An install writes the way that already holds the tag. Otherwise it writes the
lowest-numbered invalid way of the set, and otherwise the way named by a
two-bit counter of the slice that advances on each such replacement. Each
cache word agrees with the backing map or with a live entry, so a word is not
written back when it is replaced. The replacement choice changes which later
lookups hit, but not the responses.

Allocator
---------

Each pool has its own allocator with a 256 x 64 bitmap (bit set means free), a
256-bit summary in flops, an active word register and a read-ahead word
register. A summary bit is set for a word that holds a free bit and is neither
the active word nor the word read ahead. An allocation takes the lowest free
bit of the active word. When the active word empties, the read-ahead word
becomes active. A find-first-free over the summary picks the next word, clears
its summary bit in the same cycle and starts its read. This loop decides
whether a pool can allocate in each cycle, and it cannot be pipelined, so it
is the slice's tightest path and must close without exceeding the SLVT share.

The single SRAM port is used once for each word taken, which keeps one
allocation per cycle even when each word holds a single free bit. An emptied
word is not written back, because its clear summary bit already marks it as
full. A release is classified when it executes, not when it arrives.

* A release into the active or the read-ahead word sets the bit in that
  register.
* A release into a word whose summary bit is clear and which is neither
  active nor read ahead (a full word) writes the one-hot word without a read
  and sets its summary bit.
* A release into a partly free word is a read-modify-write, queued and run in
  port cycles that allocation does not use. Between its read and its write the
  word cannot be selected by find-first-free.

The allocator reports empty, and a write is answered POOL_EMPTY, only when the
summary, both word registers and the release queue hold no free bit. After a
reset or a sweep the summary is all ones and both registers are empty.

Release
-------

An unmap of a mapped extent ``P`` frees a bitmap bit only if ``P`` lies in
this slice's range of a currently configured pool. For pools ``p`` = 0 to 3 in
turn, the offset ``(P - pool_base[p] - slice_id*16384) mod 2^28`` is formed,
and the first pool whose offset is below 16,384 gets bit ``offset`` released
and a ``free_release[p]`` pulse. If no pool matches, only the mapping is
cleared. An extent allocated before a core reset, in a pool whose base has
since changed, is thus not released into the new range. The pool of the
unmapping volume does not matter.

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
``SCOREBOARD_DEPTH`` to 31. The fill master never issues a read to an address
whose map write is still waiting for B. The scoreboard already keeps such a
read from being sent, and the hold is a second guard at the port. The
transaction formats are given in Taconite-TPE interface, section Fill
transactions.

Full-miss throughput
--------------------

One request per cycle applies to lookups that hit. Under the full load, an
allocation burst in which every lookup misses, each request needs one AR and
one AW with its W beat. The fill port issues at most one address per channel
in each ``clk_fabric`` cycle, which is 600 / 900 x 1,000 = 667 addresses per
1,000 ``clk_core`` cycles on each of AR and AW. The AR and AW channels run in
parallel, so the engine accepts at most 667 full-miss requests per 1,000 core
cycles. This is the specification's full-miss bound, and
``test=workload`` prints the rate it reaches.

The scoreboard sets the fabric latency at which the bound is still reached.
With the requests spread evenly, each slice takes 667 / 8 = 83 misses per
1,000 cycles. A slice holds 16 entries, about two of which stay reserved for
requests in flight, so an entry must retire within about 14 / 0.083 = 168 core
cycles. The engine's own pipeline and crossings take about 20 core cycles of
that, which leaves about 148 core cycles (99 fabric cycles) for the fabric's
read and write latencies together. These figures are estimates.

Protocol models
---------------

The ordering rules above are checked with two Murphi models, each at the
smallest size at which requests collide. Their runs and findings are kept with
the other run records.

``model/tpe_protocol.m`` models the messages between the lookup, the
scoreboard, the allocator and the backing map: miss, fetch, allocate, install,
unmap and map write. Its fill port delivers read and write responses in any
order, and any message that a state does not expect is an error. It checks
that an extent is owned by one entry at a time, that no physical extent is
held by two virtual extents, that the backing map ends with the last state
given to the host, and that no state deadlocks.

``model/tpe_pipeline.m`` models the slice pipeline cycle by cycle from edge 4
to edge 7, with the cache ways, the scoreboard and the waiting table, and with
only the stall of `Hit pipeline`_ and the replay order of this section. It
checks the same properties for back-to-back requests on one extent.

Both models leave out the hash and the other slices, the allocator's words and
summary (an allocation returns any free extent of a small pool), the credits
and readies, the crossings, the configuration packets and the resets. Each
counterexample that either model finds becomes a directed case of the bench.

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
   * - four 18-bit free counts and four below flags
     - ``clk_core``, ``clk_fabric``
     - held data under a synchronized toggle
   * - core reset, drain done
     - ``clk_core``, ``clk_fabric`` and back
     - two-flop synchronizer, level
   * - fabric reset
     - ``clk_fabric``, ``clk_core``
     - two-flop synchronizer, level
   * - BIST start level
     - ``tck``, ``clk_core``
     - two-flop synchronizer, rising edge detected in ``clk_core``
   * - BIST repeat count
     - ``tck``, ``clk_core``
     - quasi-static, taken at the start edge
   * - BIST done, one bit per slice
     - ``clk_core``, ``tck``
     - two-flop synchronizer per bit
   * - BIST fail bits
     - ``clk_core``, ``tck``
     - held data under the synchronized done of their slice
   * - ``rst_core_n``, ``rst_fabric_n``
     - pin, own clock
     - two-flop synchronizer, bypassed in shift mode

The free counts can change by up to 8 in one cycle, so they cross as held
data. The core side loads a new word only after the fabric side has taken the
previous one. The repeat count is written in the same TAP update as the start
level or earlier, and the start edge needs at least two ``clk_core`` cycles to
pass its synchronizer, so the count is stable when a slice takes it.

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
Responses of requests accepted before the reset are not sent. The backing map
keeps its contents, so the system must configure fresh pools, or clear the
map, before it writes again.

The core reset also clears the fabric side of each fill FIFO and of the
free-count crossing. The fabric side drops the requests still queued, but it
completes each AXI handshake already begun and accepts and discards the R and
B of all transactions still outstanding. ``host_req_ready`` stays low until
that drain has finished, so no late response can meet a reused ID. The BIST
engine stops, and its last-value register is loaded from the start
synchronizer during the reset, so a start level that is already high does not
start a run.

Fabric reset alone
------------------

A fabric reset loses all outstanding AXI transactions and all requests queued
on the fabric side. It clears both sides of each fill FIFO. When the core side
leaves this reset, each station sends one ``fill_abort`` pulse to its slices.
A slice then answers ERROR to each request that waits on a fetch already sent,
installs nothing for it and frees the entry. Each entry whose map write was
sent and not acknowledged keeps its state and sends the map write again before
anything else is sent for that extent, so no change that the host was told
about is lost. Fetches and map writes that the slice has not yet sent are sent
normally. Hits continue to be answered throughout.

The fabric side's copy of the free counts and below flags is cleared, and the
core side sends the current values again. A pool that is below its threshold
then causes one status record write.

Both resets
-----------

Both resets together do both of the above. Nothing needs to drain, because the
fabric side is in reset too.

Minimum length
--------------

Each reset pin must be held low for at least 16 ``clk_fabric`` cycles (26.7
ns, 24 ``clk_core`` cycles), alone or together with the other. The length is
set by the longest path that a reset must clear before either side leaves it,
counting 3 edges for each two-flop synchronizer.

.. list-table:: Core reset alone
   :header-rows: 1

   * - Step
     - Time
     - Sum
   * - core synchronizer
     - 3 x 1.111 ns
     - 3.33 ns
   * - into ``clk_fabric``, fabric side of the FIFOs reset
     - 3 x 1.666 ns
     - 8.33 ns
   * - reset pointers back through the core side's synchronizers
     - 3 x 1.111 ns
     - 11.67 ns

.. list-table:: Fabric reset alone
   :header-rows: 1

   * - Step
     - Time
     - Sum
   * - fabric synchronizer
     - 3 x 1.666 ns
     - 5.00 ns
   * - into ``clk_core``, core side of the FIFOs reset
     - 3 x 1.111 ns
     - 8.33 ns
   * - reset pointers back through the fabric side's synchronizers
     - 3 x 1.666 ns
     - 13.33 ns

A side leaves reset no earlier than one cycle of its own clock after its pin
rises, so the pin must be low for at least 13.33 - 1.67 = 11.7 ns, seven
fabric cycles. The slice, two register stages behind the core synchronizer, is
in reset 6.7 ns after the pin falls, and the BIST start synchronizer settles
in three core cycles, both well inside that time. The specified 16 fabric
cycles give more than twice the 11.7 ns.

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
algorithm of SONOS embedded flash memory* (Microelectronics & Computer, 2021),
section 3.3. Its erase steps become writes of zero, because an erased SONOS
cell reads 0, and its program steps become writes of the background. Section 4
of the same paper shows that only the variant with repeated reads finds
read-disturbance faults, which is why each write element is followed by ``n``
reads of the row.

The background ``B`` is a row-alternating checkerboard: even rows
0xAAAA_AAAA_AAAA_AAAA, odd rows 0x5555_5555_5555_5555. ``~B`` is its inverse.
The directory takes bits [31:0]. ``n`` is ``bist_repeat``, where 0 counts as
1, and ``rX^n`` is ``n`` reads of the same row in a row.

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations on each row
   * - M0
     - ascending
     - w0
   * - M1
     - ascending
     - r0, wB, rB^n
   * - M2
     - ascending
     - rB
   * - M3
     - ascending
     - w0
   * - M4
     - descending
     - r0, w~B, r~B^n
   * - M5
     - descending
     - r~B
   * - M6
     - ascending
     - w0
   * - M7
     - ascending
     - w~B, r~B^n
   * - M8
     - ascending
     - r~B
   * - M9
     - ascending
     - w0
   * - M10
     - descending
     - wB, rB^n
   * - M11
     - descending
     - rB

Each operation takes one cycle. The read data is compared in the next cycle,
and any mismatch sets the memory's fail bit, which stays set until the next
start. A run takes 256 x (14 + 4n) cycles: 4,608 cycles (5.1 us) for ``n`` = 1
and 18,944 cycles for ``n`` = 15. ``bist_done`` rises after the last compare,
and the sweep then takes 256 more cycles before credits return. The registers
and the procedure are given in Taconite-TPE interface, section Test access
port.

A run destroys the mappings held in the slice, while the top keeps its free
counts and the slices keep their pool bases. The engine must therefore be
reset with ``rst_core_n`` before functional use after BIST. Requests presented
during a run wait for credits and are answered ERROR after the sweep, because
the sweep leaves all directory entries invalid.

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
0.27 um = 107.19 um high, 17,226 um2 at 54.3% and 1.499:1. The first synthesis
replaces the cell estimate, and the height is then set again for 54%.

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
either side of a spine about 40 um wide. Rows are separated by 10 um channels,
and a 10 um channel runs along the south edge.

* Width: 2 x 160.704 + 40 = 361.4 um, about 362 um. The spine's exact width
  is a whole number of 1.728 um pitches, which keeps the east column on
  track.
* Height: 4 x 107.19 + 3 x 10 + 10 = 468.8 um, about 470 um.

The spine carries pipelined buses with a station at each row. Its widest
cross-section holds about 600 signals, against 1,111 + 833 + 625 = 2,569
vertical tracks of M3, M5 and M7 in 40 um, so it is about a quarter used.

The host ports sit on the west edge at the middle channel, and the host bus
runs east through that channel to the spine. Its 164 signals take 45% of the
364 tracks of M4 and M6 in the 10 um channel (208 and 156). The fill port
leaves at the north end of the spine. Its 442 signals take 30% of the 1,458
tracks of M5 and M7 in 40 um. The test pins sit on the south edge.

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

Gating has two levels. A gate at each slice's clock entry opens only for
events and for work the slice already holds: a request, a fill response, a
write response or an abort arriving, an allocation, replay or install in
progress, a transfer waiting on a ready, the reset pipeline, the sweep and
BIST. Requests that wait on the fill port sit in gated flops, so a slice is
closed between events even while misses are outstanding. Fine gates cover each
register bank and each SRAM.

The station launches ``wake`` one cycle ahead of each event, from a register
on the balanced tree, and the entry gate's enable is timed as an ordinary
clock-gating check. The entry gate is clocked about 345 ps before the balanced
flops, so of the 1,111 - 345 - 33 = 733 ps left, the station register's
clock-to-output delay, the gate's setup and OCV take an estimated 330 ps, and
about 400 ps remain for the wire. The free pulse registers, which can be high
when the gate closes, and the register that takes ``rst_core`` are on the
ungated side.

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
   * - ungated clock tree
     - about 10 units
   * - ungated flops and leakage
     - about 5 units
   * - idle total (target 15)
     - below 15 units

The ungated tree switches at the full rate when the engine is idle, so it
cannot take a larger share than the idle target allows. With an idle floor of
15 units and the rest scaling with the request rate, the quarter load comes to
15 + 0.25 x 85 = 36.25 units against the target of 40. The ungated tree's
share is checked on the first slice clock tree, before the gate positions and
``wake`` timing are fixed. At least 90% of the flops sit behind a clock gate,
and SLVT cells are at most 25% of the cells.

Power grid and IR drop
======================

Bumps lie on a 50 um grid over the die, VDD and VSS in a checkerboard. A 362 x
470 um die holds 7 x 9 = 63 sites, and the nearest bumps of one rail are 50 x
sqrt(2) = 70.7 um apart. The top's grid runs M7 straps over the slices' M6
pins, with M8 and M9 meshes, and each bump feeds the M9 straps under a 20 um
pad. A slice's grid has M1 and M2 rails, M5 straps with a grid onto the SRAMs'
M4 power pins, and M6 straps that are its power pins.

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

The bump spacing sets most of the drop, and the top's drop is estimated near
1.6% at full load, which leaves about 0.3% of margin at the top.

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
Taconite-TPE interface. A reference model (``model/tpe_model.py``) predicts
every response. The runs below are named by their ``test=`` argument.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - full-load allocation burst in which every lookup misses, prints its
       accepted rate, gives the full-load activity
   * - ``idle``
     - configured engine without requests, gives the idle activity
   * - ``quarter``
     - the workload at a quarter of its accepted rate, gives the
       quarter-load activity
   * - ``hit_throughput``
     - sustained hits, prints ``FIGURE accepted_per_kcycle``
   * - ``hit_latency``
     - single uncontended hits, prints ``FIGURE hit_latency_cycles``
   * - ``resets``
     - each reset alone in mid-traffic, an access in the first cycle after,
       both resets at minimum length, a random start state, a reset in each
       cycle of a crossing transfer, a fabric reset with map writes
       outstanding followed by eviction and a read of their extents
   * - ``same_extent``
     - concurrent first writes and unmaps on one extent: W-U-W, W-R,
       back-to-back U-W, U-U, install then read, an unmap while the map
       write waits for B
   * - ``config``
     - each configure kind, configuration against requests in flight,
       fresh pool bases after a core reset and an unmap of an extent from the
       old range
   * - ``scoreboard_full``
     - 40 requests to one extent, and a miss burst that fills the scoreboard
   * - ``pool_empty``
     - a pool run dry, one free bit per word then back-to-back allocation,
       releases into words being read ahead, free counts checked through the
       low-water status records
   * - ``fill_errors``
     - RRESP and BRESP errors, reads returned ahead of writes, back-pressure
       on each fill channel
   * - ``bist``
     - BIST through the TAP with the ports idle, then core and TAP resets
       that must start nothing

The project's own checks cover what the sign-off command does not: flat timing
across the hierarchy, clock insertion and skew, the SLVT and gated-flop
shares, the idle and quarter power ratios, the floorplan check (utilization,
keep-outs, pin sides, macro orientation, routing layers, chains), a scan shift
simulation through all chains, and a four-state reset simulation in which no
control output is unknown after reset.
