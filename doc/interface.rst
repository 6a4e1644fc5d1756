======================
Taconite-TPE interface
======================

``tpe_top`` meets the chip at three ports: a host port of requests and
responses in ``clk_core``, an AXI4 fill master in ``clk_fabric`` and a TAP in
``tck``. Each of the eight ``tpe_slice`` copies meets the top only at its
station on the spine. The bit layouts of requests, responses, directory
entries and map entries are given in Taconite-TPE specification, section
Formats, and the hash in section Mapping and hash of the same document.

Top ports
=========

Host port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``host_req_valid``
     - in
     - 1
     - ``clk_core``
     - a request is offered
   * - ``host_req_ready``
     - out
     - 1
     - ``clk_core``
     - the engine takes the request, driven from a register
   * - ``host_req_data``
     - in
     - 96
     - ``clk_core``
     - host request
   * - ``host_rsp_valid``
     - out
     - 1
     - ``clk_core``
     - a response is offered, driven from a register
   * - ``host_rsp_ready``
     - in
     - 1
     - ``clk_core``
     - the host takes the response
   * - ``host_rsp_data``
     - out
     - 64
     - ``clk_core``
     - host response

A transfer takes place at a ``clk_core`` edge at which valid and ready are
both 1. ``host_req_ready`` does not depend on ``host_req_valid`` in the same
cycle, and the engine does not require the host to hold a request that has not
been taken. Once ``host_rsp_valid`` is 1 it stays 1, with ``host_rsp_data``
unchanged, until the response is taken. The engine takes at most one request
and sends at most one response per cycle.

The tag is returned unchanged and is not checked. Two outstanding requests
with the same tag are both answered, and the host cannot tell their responses
apart. Responses may return in any order, also for requests on one extent.
Their contents follow the rules in `Request outcomes`_.

Fill port
---------

The fill port is an AXI4 master in ``clk_fabric``. All of its transactions are
single beats.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Value or meaning
   * - ``fill_awvalid``, ``fill_awready``
     - out, in
     - 1, 1
     - write address handshake
   * - ``fill_awid``
     - out
     - 8
     - ``{slice_id, entry}``, or 0xFF for the status record
   * - ``fill_awaddr``
     - out
     - 48
     - map entry address, or status record address
   * - ``fill_awlen``
     - out
     - 8
     - 0
   * - ``fill_awsize``
     - out
     - 3
     - 3 (8 bytes) for a map write, 4 (16 bytes) for the status record
   * - ``fill_awburst``
     - out
     - 2
     - 1 (INCR)
   * - ``fill_wvalid``, ``fill_wready``
     - out, in
     - 1, 1
     - write data handshake
   * - ``fill_wdata``
     - out
     - 128
     - map entry in the lane of address bit 3, other lane 0, or the record
   * - ``fill_wstrb``
     - out
     - 16
     - 0x00FF (address bit 3 = 0), 0xFF00 (bit 3 = 1), 0xFFFF for the record
   * - ``fill_wlast``
     - out
     - 1
     - 1
   * - ``fill_bvalid``, ``fill_bready``
     - in, out
     - 1, 1
     - write response handshake
   * - ``fill_bid``
     - in
     - 8
     - ID of the answered write
   * - ``fill_bresp``
     - in
     - 2
     - any value other than OKAY (0) is an error
   * - ``fill_arvalid``, ``fill_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``fill_arid``
     - out
     - 8
     - ``{slice_id, entry}``
   * - ``fill_araddr``
     - out
     - 48
     - map entry address
   * - ``fill_arlen``
     - out
     - 8
     - 0
   * - ``fill_arsize``
     - out
     - 3
     - 3 (8 bytes)
   * - ``fill_arburst``
     - out
     - 2
     - 1 (INCR)
   * - ``fill_rvalid``, ``fill_rready``
     - in, out
     - 1, 1
     - read data handshake
   * - ``fill_rid``
     - in
     - 8
     - ID of the answered read
   * - ``fill_rdata``
     - in
     - 128
     - map entry in the lane of address bit 3, other lane ignored
   * - ``fill_rresp``
     - in
     - 2
     - any value other than OKAY (0) is an error
   * - ``fill_rlast``
     - in
     - 1
     - must be 1, because the drain after a core reset counts only R beats
       with RLAST 1

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - 900 MHz core clock, 10 ns in shift mode
   * - ``clk_fabric``
     - in
     - 1
     - 600 MHz fill port clock, asynchronous to ``clk_core``, 10 ns in shift
       mode
   * - ``tck``
     - in
     - 1
     - 100 MHz TAP clock
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``rst_fabric_n``
     - in
     - 1
     - fabric reset, active low, asynchronous at the pin
   * - ``tms``, ``tdi``
     - in
     - 1, 1
     - TAP mode select and data in, sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - 1
     - TAP data out, changes on the falling edge of ``tck``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and the test enable of all clock gates
   * - ``test_mode``
     - in
     - 1
     - 1 in shift mode, routes the reset pins past their synchronizers
   * - ``scan_in``
     - in
     - 36
     - chain inputs, unread in the RTL
   * - ``scan_out``
     - out
     - 36
     - chain outputs, 0 in the RTL

Bit ``4*s + c`` of ``scan_in`` and ``scan_out`` is chain ``c`` of slice ``s``.
Bits 32 and 33 are the top's ``clk_core`` chains, bit 34 its ``clk_fabric``
chain and bit 35 its ``tck`` chain. In functional and BIST modes ``scan_en``
and ``test_mode`` are 0.

Request outcomes
================

A read, write or unmap executes against the running state of its extent. That
is the state that the backing map held, changed by every earlier request on
the same (volume, vext) in request order. This holds whether the request hits
in the cache, waits on a fetch or meets a pending change. The state is either
unmapped or mapped to a physical extent.

.. list-table::
   :header-rows: 1

   * - Request
     - State or condition
     - Status
     - pext
     - State after
   * - read, write, unmap
     - directory entry of the volume invalid
     - ERROR
     - 0
     - unchanged
   * - write, unmap
     - volume read_only
     - ERROR
     - 0
     - unchanged
   * - read
     - mapped to P
     - MAPPED
     - P
     - unchanged
   * - read
     - unmapped
     - UNMAPPED
     - 0
     - unchanged
   * - write
     - mapped to P
     - MAPPED
     - P
     - unchanged
   * - write
     - unmapped, the pool has a free extent in this slice
     - ALLOCATED
     - new Q
     - mapped to Q
   * - write
     - unmapped, the pool has no free extent in this slice
     - POOL_EMPTY
     - 0
     - unchanged
   * - unmap
     - mapped to P
     - UNMAPPED
     - P
     - unmapped, P released if in range
   * - unmap
     - unmapped
     - UNMAPPED
     - 0
     - unchanged
   * - read, write, unmap
     - its fetch returned RRESP other than OKAY
     - ERROR
     - 0
     - unchanged
   * - read, write, unmap
     - its fetch was lost to a fabric reset
     - ERROR
     - 0
     - unchanged
   * - configure
     - see `Configuration`_
     - CONFIGURED
     - 0
     - none

A request uses the directory entry (valid, read_only, pool) that is in force
when it is looked up. A new extent ``Q`` is the extent of a free bitmap bit of
the volume's pool in the slice that owns the extent (Taconite-TPE
specification, section Mapping and hash). Within a pool and slice, the bits
that have not been allocated since the last reset or BIST sweep are taken in
ascending order from bit 0 of word 0, and a released bit may be taken at any
time. Extent 0 is a legal allocation (base 0, slice 0, bit 0), so an UNMAPPED
response with pext 0 does not show whether extent 0 was released. An extent
``P`` is released only when it lies in this slice's range of a pool's current
base, as Taconite-TPE specification, section Release, defines. A release
increments that pool's free count and an allocation decrements it. The
release of a bit that is already free changes nothing and pulses nothing
(Taconite-TPE design review, row M3), so a free count never exceeds 131,072.

Only a request accepted before the fifth ``clk_core`` edge after
``rst_fabric_n`` falls, or after the R beat with the error is taken, can be
answered ERROR for a lost or failed fetch.

Configuration
=============

A configure packet is answered exactly once, with CONFIGURED and its tag, by
the top. The slices answer nothing. A packet of kind 0 or 1 waits at the top
until every slice holds a credit, and is then sent to all eight slices and
answered. Each slice holds it in its input register until its scoreboard is
empty, so every earlier request to that slice has been answered and every map
write acknowledged. This can hold the slice's stream for one fill round trip.
Kinds 2 and 3 stay in the top and are answered when they are decoded. The
host need not wait for the response, which may arrive before the responses
of earlier requests.

.. list-table::
   :header-rows: 1

   * - Kind
     - Applied
     - Requests ahead of it
     - Requests behind it
   * - 0, pool base
     - in each slice, once its scoreboard is empty
     - use the old base
     - use the new base
   * - 1, directory
     - in each slice, once its scoreboard is empty
     - use the old entry
     - use the new entry
   * - 2, low-water
     - at the top, at the edge after decode
     - not affected
     - not affected
   * - 3, fill region
     - at the top when decoded
     - their AXI transactions not yet issued may use either region
     - AXI transactions issued after it use the new region

A pool base change moves only the range that the slice's bitmap stands for. It
keeps the bitmap and the free count, so extents allocated before the change are
not freed. The ranges of the pools in use (Taconite-TPE specification, section
Mapping and hash) must not overlap. Where they do, two slices can give out the
same extent, and a release goes to the lowest-numbered pool whose range holds
the extent. After a core reset all bases are 0, so each pool in use must first
be given its own base. A new threshold takes effect at the ``clk_core`` edge
after the packet's decode, which is edge 3 of Taconite-TPE specification,
section Hit pipeline, when nothing ahead of the packet stalls it. A change of
the pool's below flag that it causes leads to a status record as in
`Low-water status`_.

The system sets the fill region while no read, write or unmap is outstanding,
for example after a core reset and before the first request. Words already
cached are kept, so a new region must hold the same map unless it is set after
a core reset. After a core reset all configuration is at its reset value
(Taconite-TPE specification, section Resets).

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - any requests on one (volume, vext)
     - values as if executed one at a time in request order, response order
       free
   * - several first writes to one unmapped extent
     - the first in request order gets ALLOCATED Q, every later one MAPPED
       Q, one allocation in all (if the pool is empty, all get
       POOL_EMPTY)
   * - write, unmap, write on one unmapped extent
     - ALLOCATED Q, UNMAPPED Q, then ALLOCATED with any free extent
       (possibly Q again)
   * - write, read on one unmapped extent
     - ALLOCATED Q, MAPPED Q
   * - unmap, unmap on one extent mapped to P
     - UNMAPPED P, UNMAPPED 0, P released once
   * - unmap, write back to back on one extent mapped to P
     - UNMAPPED P, ALLOCATED Q with any free extent
   * - read right behind the install of its extent
     - sees the installed state
   * - unmap while the map write of the allocation waits for B
     - UNMAPPED Q, and the backing map ends unmapped (a second map write
       follows B)
   * - allocations in one pool and slice
     - distinct extents, at most one per cycle, in the order given in
       `Request outcomes`_
   * - allocations in one pool, different slices
     - disjoint ranges, independent
   * - an unmap and a write that allocates in one pool and slice
     - An extent released before the write executes can be allocated to it.
       The write is not answered POOL_EMPTY while that release is pending.
       Whether the released extent is taken first is free.
   * - installs of different extents in one set
     - may replace each other's words, responses unchanged, hit or miss free
   * - configuration and requests in flight
     - see `Configuration`_
   * - a full scoreboard or waiting table
     - Never reached by a request. The slice withholds credits, the host
       stream stalls, and all requests are answered.
   * - a request for a slice without credit
     - stalls the requests behind it at the top, whatever their slice
   * - a map read and a map write to one address
     - never outstanding together, because no fetch is made while an entry
       for the extent is live
   * - the host holds off ``host_rsp_ready``
     - responses wait, credits run out, the host stream stalls, none is lost
   * - BIST started with requests or AXI transactions outstanding
     - their outcomes are undefined until the next core reset, so BIST is
       started only with both ports idle
   * - low-water flag changes that meet each other or a status record in
       flight
     - see `Low-water status`_
   * - a core or fabric reset in mid-traffic
     - see `Resets`_

Fill transactions
=================

.. list-table::
   :header-rows: 1

   * - Transaction
     - Channels
     - ID
     - Address
   * - map read (fetch)
     - AR, R
     - ``{slice_id, entry}``
     - map entry address (Taconite-TPE specification, section Backing map
       entry)
   * - map write
     - AW, W, B
     - ``{slice_id, entry}``
     - as the map read
   * - status record
     - AW, W, B
     - 0xFF
     - ``{status_address[47:8], 8'h00}``

The fill master keeps the AXI rules. A valid stays 1, with its payload
unchanged, until it is taken. Each AW has exactly one W beat, and the W beats
follow the order of their AWs. A W beat is never presented before its AW is
presented, and may be presented while that AW waits for ``fill_awready``.
No ID is used twice among the outstanding reads, nor twice among the
outstanding writes, so R and B may return in any order and interleaved in any
way. ``fill_rready`` and ``fill_bready`` may be 0 while the response FIFOs are
full. The fabric must answer each transaction exactly once, as the AXI
protocol requires. An R or B whose ID matches no outstanding transaction is
outside the protocol and its effect is undefined. It is discarded in the slice
but lowers the count that the drain after a core reset waits on (Taconite-TPE
design review, row D3). The fill master
never has a read outstanding to an address that has a write outstanding, and
never two writes to one address.

The entry in an ID of a map read or map write is the number of the scoreboard
entry that sent it, and the slice finds that entry again by this number when
the answer returns. Beyond naming an entry of that slice, and the rule above
that no ID is used twice among the outstanding reads or among the outstanding
writes, the entry is free. Which free entry a new extent takes, and for how many
cycles an entry stays in use after its last answer, are not part of this
interface, so the same requests can leave on the fill port with other entry
numbers. The same holds for the entry fields of ``fetch_data`` and
``mapwr_data`` at a slice's ports. The fabric returns the ID unchanged and
depends on it for nothing else.

A read that returns an error answers the requests waiting on it with ERROR and
installs nothing. A map write that returns an error is sent again with the
entry's current state, until a write to that address returns OKAY. The entry
stays live meanwhile, and a configure packet of kind 0 or 1 behind it waits,
so the fabric must answer each map write with OKAY eventually. A status
record write that returns an error is not repeated.

Low-water status
================

The top keeps an 18-bit free count for each pool, set to 8 x 16,384 by a core
reset and decremented by every ``free_alloc`` pulse and incremented by every
``free_release`` pulse of any slice. A pulse sampled at a ``clk_core`` edge
changes the count two edges later. A pool is below its threshold while its
count is less than the threshold, so a threshold of 0 does not report. The
below flag of a pool changes at the ``clk_core`` edge at which its count or
its threshold takes a value on the other side of this comparison. A change of
a count that leaves every flag as it was asks for no record.

From Release 1.1, the fill master writes one 16-byte record to the status
address with ID 0xFF whenever the below flag of any pool changes, whether it
rises or falls. Release 1.0 wrote a record only when a flag rose, and bits
[127:76] of its record were 0. Release 1.1 added the sequence number in bits
[83:76]. Release 1.3 at stepping B1 adds bit 84, which marks the first record
after a fabric reset. Until then bits [127:84] were 0.

At most one record write is outstanding, from its AW until its B has been
taken. Flag changes that meet while a record is asked for or outstanding are
merged into the next record, which is written after that B. A record carries
the last counts and flags that have crossed to ``clk_fabric`` when it is
issued on AW, so a merged record can show the same flags as the record before
it, for example after a flag that rose and fell again. The flags and counts of a record cross from ``clk_core``
together, with the flags computed from the counts and thresholds of one
``clk_core`` cycle before the counts. While counts are changing, a record can
therefore show a count on the other side of its threshold from its flag. Once
the flags have stopped changing and the bound of `Record latency`_ has passed,
the last record issued carries the current flags. A core reset is the one
exception, since it clears the flags without a record (`Records after a
reset`_). Before stepping B1, a fabric reset with every threshold at 0 was a
second exception. A record write that returns an error is not repeated.

.. list-table:: Status record
   :header-rows: 1

   * - Bits
     - Field
   * - [17:0]
     - free count, pool 0
   * - [35:18]
     - free count, pool 1
   * - [53:36]
     - free count, pool 2
   * - [71:54]
     - free count, pool 3
   * - [75:72]
     - below flags, pool ``p`` in bit ``72 + p``
   * - [83:76]
     - sequence number
   * - [84]
     - first record after a fabric reset
   * - [127:85]
     - 0

The sequence number is 0 in the first record after a fabric reset and one
more in each later record, wrapping from 255 to 0. It steps when a record is
issued on AW, and every issued record is presented on AW and W until it is
taken or a fabric reset comes. The records seen at the port therefore carry
consecutive numbers between two fabric resets, and a record whose B returns
an error still uses its number. A core reset does not change the sequence. A
record with number 0 follows either a fabric reset or a wrap.

Bit 84 is 1 in the first record issued after a fabric reset and 0 in every
other record. It is set by the fabric reset and cleared when a record is
issued on AW, so a record whose B returns an error still clears it. A core
reset does not change it. With the bit, the host can tell a record with
number 0 that follows a fabric reset from one that follows a wrap.

Records after a reset
---------------------

After a fabric reset alone, one record is written if a threshold has been
written since the last core reset, whatever the value written, 0 included.
This recovery record carries number 0, bit 84 set and the current counts and
flags, and it is written whether or not a pool is below. A record that was
asked for or in the crossing when the reset came is merged into it. A record
still on AW is withdrawn, and a record waiting for B is no longer outstanding.
Exactly one record therefore follows the reset when no flag changes
afterwards.

The condition has changed twice. Release 1.0 wrote the recovery record only
if a pool was below at a ``clk_core`` edge while the fabric reset was applied
in ``clk_core``. Release 1.1 wrote it if any pool had a nonzero
threshold while the reset was applied in ``clk_core``, so a record asked for
before a reset with every threshold at 0, such as that of a flag that fell
because its threshold was written to 0, was either written once or lost. The
host could then be left with a last record that still showed the old flag.
From Release 1.3 at stepping B1, the write of that 0 is enough for a
recovery record.

A core reset alone clears the counts, thresholds and flags and asks for no
record, and no flag can change again until a threshold is written. A record
asked for but not yet issued is lost. A record already on AW completes its
handshakes, and its B is taken during the drain. The sequence number and bit
84 are kept, so the next record carries the number after the last one issued.
A fabric reset that follows before any threshold has been written asks for no
record, as the flags are still all 0 from the core reset.

Both resets together lose every record and ask for none, and the next record
carries number 0 and bit 84 set.

.. list-table:: Records after a reset, from stepping B1
   :header-rows: 1

   * - Case
     - Records written
   * - A pool's threshold is written to 0, its below flag falls, and a fabric
       reset alone comes while that record is asked for, in the crossing, on
       AW or waiting for B. Every threshold is 0.
     - exactly one recovery record, with number 0, bit 84 set and the current
       counts and flags
   * - a core reset, then a fabric reset alone, with no threshold written in
       between
     - none
   * - both resets together
     - none
   * - a wrap of the sequence from 255 to 0 with no reset
     - the record with number 0 has bit 84 clear

Events that meet
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - flag changes while a record is asked for, in the crossing, on AW or
       waiting for B
     - merged into one record, written after the outstanding record's B
   * - flags of several pools change at one ``clk_core`` edge, in either
       direction
     - one record
   * - a threshold write and a change of the same pool's count at one
       ``clk_core`` edge
     - The flag is compared on the new count and the new threshold together.
       A record is written only if this flag differs from the flag before the
       edge. The value that either change alone would give counts for
       nothing.
   * - a flag change during a fabric reset, up to the first ``clk_core`` edge
       after ``rst_fabric_n`` rises
     - merged into the recovery record
   * - a flag change at the second ``clk_core`` edge after ``rst_fabric_n``
       rises, the edge at which the reset ends in ``clk_core``
     - One or two records. The recovery record can show the flags from before
       the change. The last record shows the new flags.
   * - a flag change at a later ``clk_core`` edge
     - a record of its own, or merged as in the first row
   * - a fabric reset with a record in the crossing, in the fill master's
       request, on AW or waiting for B
     - The record is not written as such. The recovery record, number 0, is
       written once if a threshold has been written since the last core
       reset.
   * - a core reset alone with a record in the crossing or in the fill
       master's request
     - the record is lost and no record follows
   * - a core reset alone with a record on AW or waiting for B
     - the record completes and the sequence continues

Record latency
--------------

The bounds below count each two-flop synchronizer as exactly two cycles of its
clock, as in RTL simulation, and hold while neither reset is applied. They
assume that the fabric holds ``fill_awready`` and ``fill_wready`` at 1. A
record has priority over map writes. Each cycle in which a write already on AW
or W waits for its handshake delays a record by one ``clk_fabric`` cycle.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - At most
   * - a flag change
     - ``fill_awvalid`` of the first record whose values were taken after
       the change
     - 4 ``clk_core`` periods plus 8 ``clk_fabric`` periods after the flag
       change, or 2 ``clk_fabric`` cycles after the B of the record before it
       is taken, whichever is later
   * - the rise of ``rst_fabric_n`` at the end of a fabric reset alone
     - ``fill_awvalid`` of the recovery record
     - the fifth ``clk_fabric`` edge after the third ``clk_core`` edge
       after the rise, or the seventh ``clk_fabric`` edge after the rise,
       whichever is later

The recovery record is not issued before the seventh ``clk_fabric`` edge
after ``rst_fabric_n`` rises, because the fill port stays frozen until its
FIFO pointers have been reset. No bound is given from the host's configure
request of kind 2, because the request can wait at the top behind requests
for slices without credit.

Resets
======

The meaning of each reset and its minimum length are given in Taconite-TPE
specification, section Resets. This table gives what the ports show. A reset
reaches the ports of its own clock domain within four cycles of that clock
after its pin falls, and the ports of the other domain within four further
cycles of the other clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Core reset alone
     - Fabric reset alone
   * - ``host_req_ready``
     - 0 during the reset and until the fabric side has drained, then normal
     - normal
   * - ``host_rsp_valid``
     - 0 during the reset, responses of earlier requests are not sent
     - normal, ERROR for requests whose fetch was lost (`Request outcomes`_)
   * - ``fill_arvalid``, ``fill_awvalid``, ``fill_wvalid``
     - handshakes already begun complete, nothing new until the core side is
       out of reset and drained
     - 0 during the reset
   * - ``fill_rready``, ``fill_bready``
     - 1 until all outstanding transactions have answered, the answers are
       discarded
     - 0 during the reset
   * - status records
     - those not yet issued are lost, one on AW or waiting for B completes,
       none is asked for until a threshold is written
     - those in flight are lost or merged into one recovery record, which is
       written if a threshold has been written since the last core reset
   * - status record sequence number
     - kept
     - 0 in the next record
   * - status record bit 84
     - kept
     - 1 in the next record
   * - TAP, ``tdo``
     - not affected
     - not affected

A request offered in the first cycle after a core reset waits until
``host_req_ready`` is 1. ``host_req_ready`` may rise before the slices' sweeps
have ended, and requests taken then wait in the top for credits. After a fabric
reset the fill port issues nothing until its FIFO pointers have been reset,
four ``clk_fabric`` cycles after the synchronized reset ends. A map write lost
to a fabric reset is sent again before any other transaction for its extent.
The status records of each reset are given in `Records after a reset`_.

After both resets have been held for the minimum length, and TMS has been high
for five ``tck`` cycles, none of these outputs is unknown: ``host_req_ready``,
``host_rsp_valid``, ``fill_awvalid``, ``fill_wvalid``, ``fill_bready``,
``fill_arvalid``, ``fill_rready`` and ``tdo``, and at each slice
``req_credit``, ``rsp_valid``, ``fetch_valid``, ``mapwr_valid``,
``free_alloc``, ``free_release`` and ``bist_done``.

Test access port
================

The TAP follows the IEEE 1149.1 state machine, with no TRST. It is reset only
by holding ``tms`` at 1 for five ``tck`` cycles (Test-Logic-Reset), which
loads IDCODE into the instruction register and clears BIST_CTRL. The core and
fabric resets do not affect it. Data shifts in at ``tdi`` and out at ``tdo``
with the least significant bit first. ``tdo`` is 0 outside Shift-IR and
Shift-DR. Capture-IR loads 4'b0001.

.. list-table:: Instructions
   :header-rows: 1

   * - IR
     - Name
     - DR length
     - Access
   * - 4'b0001
     - IDCODE
     - 32
     - read, 32'h0A7E_C001
   * - 4'b0100
     - BIST_CTRL
     - 5
     - read and write
   * - 4'b0101
     - BIST_STATUS
     - 81
     - read
   * - 4'b1111
     - BYPASS
     - 1
     - captures 0
   * - any other
     - BYPASS
     - 1
     - captures 0

.. list-table:: BIST_CTRL
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [4]
     - start
     - level sent to all slices, a run starts on its rising edge
   * - [3:0]
     - repeat
     - reads per repeated-read step, 1 to 15, 0 counts as 1

Capture-DR loads the register's value and Update-DR writes it. Only a rising
edge of the start level, after its synchronizer in ``clk_core``, starts a run.
A falling edge, Test-Logic-Reset and a core reset while start is 1 start
nothing.

.. list-table:: BIST_STATUS
   :header-rows: 1

   * - Bits
     - Field
   * - [80]
     - all done, the AND of [79:72]
   * - [79:72]
     - done, slice ``s`` in bit ``72 + s``
   * - [71:0]
     - fail, memory ``m`` of slice ``s`` in bit ``9*s + m``

Memory numbers are 0 to 3 for cache ways 0 to 3, 4 to 7 for the bitmaps of
pools 0 to 3 and 8 for the directory. Capture-DR loads the current status and
Update-DR does nothing. A slice's done bit is 0 while it runs and after a core
reset, and 1 from the end of the sweep that follows its run until the next
start. Its fail bits read
0 while its done bit reads 0 and are valid whenever it reads 1, because both
are loaded from held data on the same ``tck`` edge (Taconite-TPE design
review, row D5). A set fail bit means
that at least one read of that memory returned a wrong word.

The status reaches the test clock through a two-flop synchronizer and a held
register, so while ``tck`` runs a capture shows the core's done and fail bits
as they stood before the third rising ``tck`` edge ahead of it. In C0 a slice's done
bit reaches the test clock only after the test clock has shown it 0. A run
that ends while ``tck`` is stopped therefore shows in a capture at the seventh
rising ``tck`` edge after ``tck`` restarts or later, with ``tck`` at its 10 ns
period, and until then the captured done bit reads as before the stop and then
0. Releases 1.0 to 1.3 show such a run only if ``tck`` made at least one
rising edge while its done bit was 0, and otherwise keep the previous run's fail bits (Taconite-TPE
design review, row C2).

A BIST run is made in these steps.

#. Let all responses return and all AXI transactions complete.
#. Write BIST_CTRL with start 0 and the repeat count, so that the next write
   makes a rising edge.
#. Write BIST_CTRL with start 1 and the same repeat count.
#. Read BIST_STATUS until bit 80 is 1. The length of a run is given in
   Taconite-TPE specification, section Memory BIST.
#. Read the fail bits from the same capture.
#. Reset the engine with ``rst_core_n`` before functional use.

Slice ports
===========

All slice ports are in ``clk_core`` and sit on the slice's spine edge. Each
input except ``wake`` goes first to a register inside the slice, and each
output comes from one. ``wake`` drives the enable of the slice's entry clock
gate, which ``rst_core`` and a change of ``bist_start`` also open. The top
overrides no slice parameter.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - core clock, at the middle of the spine edge
   * - ``rst_core``
     - in
     - 1
     - synchronous reset, active high, from the station's pipeline register
   * - ``slice_id``
     - in
     - 3
     - slice number, tied by the top
   * - ``wake``
     - in
     - 1
     - an event is on the slice inputs in this cycle
   * - ``req_valid``
     - in
     - 1
     - a request, against a credit
   * - ``req_data``
     - in
     - 94
     - slice request
   * - ``req_credit``
     - out
     - 1
     - one pulse returns one credit
   * - ``rsp_valid``
     - out
     - 1
     - a response
   * - ``rsp_data``
     - out
     - 64
     - response, host response format
   * - ``rsp_ready``
     - in
     - 1
     - registered permission from the station
   * - ``fetch_valid``
     - out
     - 1
     - a map read request
   * - ``fetch_data``
     - out
     - 45
     - ``{entry[4:0], volume[7:0], vext[31:0]}``
   * - ``fetch_ready``
     - in
     - 1
     - registered permission from the station
   * - ``mapwr_valid``
     - out
     - 1
     - a map write request
   * - ``mapwr_data``
     - out
     - 109
     - ``{entry[4:0], volume[7:0], vext[31:0], map_entry[63:0]}``
   * - ``mapwr_ready``
     - in
     - 1
     - registered permission from the station
   * - ``fill_rsp_valid``
     - in
     - 1
     - a map read answer, always taken
   * - ``fill_rsp_entry``
     - in
     - 5
     - scoreboard entry of the answer
   * - ``fill_rsp_error``
     - in
     - 1
     - RRESP was not OKAY
   * - ``fill_rsp_data``
     - in
     - 64
     - backing map entry, from the lane of address bit 3
   * - ``fill_ack_valid``
     - in
     - 1
     - a map write answer (B), always taken
   * - ``fill_ack_entry``
     - in
     - 5
     - scoreboard entry of the answer
   * - ``fill_ack_error``
     - in
     - 1
     - BRESP was not OKAY
   * - ``fill_abort``
     - in
     - 1
     - one-cycle pulse after a fabric reset
   * - ``free_alloc``
     - out
     - 4
     - one pulse per allocation, bit per pool
   * - ``free_release``
     - out
     - 4
     - one pulse per release, bit per pool
   * - ``bist_start``
     - in
     - 1
     - start level from the top's BIST controller
   * - ``bist_repeat``
     - in
     - 4
     - reads per repeated-read step, 0 counts as 1
   * - ``bist_done``
     - out
     - 1
     - run complete
   * - ``bist_fail``
     - out
     - 9
     - fail per memory, numbered as in BIST_STATUS
   * - ``test_mode``
     - in
     - 1
     - as the top pin
   * - ``scan_en``
     - in
     - 1
     - test enable of all clock gates
   * - ``scan_in``
     - in
     - 4
     - chain inputs, unread in the RTL
   * - ``scan_out``
     - out
     - 4
     - chain outputs, 0 in the RTL

.. list-table:: Slice request, ``req_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [93:92]
     - opcode
   * - [91:80]
     - tag
   * - [79:72]
     - volume
   * - [71:40]
     - vext
   * - [39:32]
     - set, from the hash
   * - [31:0]
     - payload bits [31:0] of the host request

Only configure packets of kinds 0 and 1 reach a slice, each against a credit
like a request. The slice sends no response for them and applies them as
`Configuration`_ describes.

Slice handshakes
================

Cycles below are counted at the slice's pins.

Credits
   The top starts with no credit after a reset. It may put ``req_valid`` at
   1 in a cycle only while it holds a credit, and each request uses one. Each
   cycle in which ``req_credit`` is 1 returns one credit. The slice never has
   more than 8 credits outstanding. It grants none while ``rst_core`` is 1,
   during the sweep after a reset or a BIST run, or during a run, but credits
   granted earlier stay valid. BIST must therefore be started with the
   request port idle. A request that is already in a slice when a run starts
   waits through the run and the sweep and is then answered from the cleared
   state, which is ERROR because every directory entry is invalid
   (Taconite-TPE design review, row D4). After the
   sweep it grants its first credits on consecutive cycles.

Readies
   ``rsp_valid`` may be 1 in cycle ``k`` only if ``rsp_ready`` was 1 in cycle
   ``k - 2``, and each cycle in which it is 1 is a transfer. The station
   therefore takes up to two transfers after ``rsp_ready`` falls.
   ``fetch_valid`` with ``fetch_ready`` and ``mapwr_valid`` with
   ``mapwr_ready`` follow the same rule.

Wake
   ``wake`` is 1 in every cycle in which ``req_valid``, ``fill_rsp_valid``,
   ``fill_ack_valid`` or ``fill_abort`` is 1, so that the edge that ends the
   cycle takes the event into the slice's input register. It may be 1 in
   other cycles too. ``rst_core``, ``bist_start`` and the readies need no
   wake, because the slice opens its gate for the reset and for a change of
   the start level itself, and keeps it open while a transfer waits on a
   ready.

Fill answers
   ``fill_rsp_valid`` and ``fill_ack_valid`` are taken in each cycle in which
   they are 1. Each answers one fetch or map write that the slice sent, by
   entry number.

Fill abort
   ``fill_abort`` is 1 for one cycle after a fabric reset. Every fetch and
   map write that the slice put on its ports before the cycle in which it
   samples the pulse is lost, and no answer for it arrives afterwards. The
   slice sends nothing on ``fetch_*`` and ``mapwr_*`` in that cycle. The
   station holds ``fetch_ready`` and ``mapwr_ready`` at 0 while it empties
   its fetch and map-write buffers, which begins before the pulse. The slice
   answers ERROR to the requests waiting on a lost fetch and sends each lost
   map write again.

Free pulses
   Each cycle in which bit ``p`` of ``free_alloc`` or ``free_release`` is 1
   counts as one allocation or one release in pool ``p``. The registers that
   drive them are clocked by the ungated ``clk_core`` and masked by the entry
   gate's enable, so a pulse lasts one cycle.

BIST
   A rising edge of ``bist_start`` starts a run. An edge that arrives during
   a sweep or a run is kept, and its run starts when that sweep ends. The
   slice's copy of the last level is loaded from ``bist_start`` while
   ``rst_core`` is 1, so a level that is already 1 at the end of a reset
   starts nothing. ``bist_repeat`` is taken when the run starts. ``bist_done``
   is 0 during a run and after a reset, and rises when the sweep that follows
   the run ends, with the slice back in service. ``bist_fail`` is valid while
   ``bist_done`` is 1. Releases that arrive during a run are dropped.

Reset
   ``req_credit``, ``rsp_valid``, ``fetch_valid``, ``mapwr_valid``,
   ``free_alloc``, ``free_release`` and ``bist_done`` are 0 from the third
   cycle in which ``rst_core`` is 1 until the reset ends. After it,
   ``req_credit`` stays 0 until the sweep has ended. Data outputs are
   undefined while their valid is 0.
