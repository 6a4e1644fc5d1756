==============================
Taconite-TPE integration notes
==============================

Taconite-TPE is delivered as one hard block, ``tpe_top``, of about 362 by 470
um in ASAP7, an outline that is derived again from each synthesis. It contains
eight copies of the hardened partition ``tpe_slice`` in two columns of four
either side of a central spine, slice ``2r`` in the west column and slice
``2r + 1`` in the east column of row ``r``. The block takes its
supply from bumps over its whole outline, its core clock at the SW corner, its
host port on the west edge and its fill port on the north edge. Port behaviour
is given in Taconite-TPE interface.

Views
=====

Both levels are delivered with the same set of views, built by the
repository's hand-off target.

.. list-table::
   :header-rows: 1

   * - View
     - ``tpe_top``
     - ``tpe_slice``
   * - GDS
     - full layout, slices and macros merged
     - full layout
   * - LEF
     - abstract with pins, bump pads and obstructions
     - abstract, as used by the top
   * - Liberty
     - SS 0.63 V 100 C and FF corners
     - SS and FF corners
   * - netlist
     - Verilog, slices as instances
     - Verilog
   * - SPEF
     - top routing, slices by their own SPEF
     - slice routing
   * - SDC
     - one file, mode chosen by ``SIGNOFF_MODE``
     - one file, mode chosen by ``SIGNOFF_MODE``

The SRAM macros (``fakeram_256x64``, ``fakeram7_256x32``) have a single
typical timing view. They are timed with 10% OCV, and all figures that rest on
their models are estimates.

The slice abstract has the outline derived in Taconite-TPE specification,
section Floorplan. It obstructs M1 to M6. All of its signal pins and its clock
pin sit on the edge that faces the spine, on M4 and M6. Its supply pins are
its M6 straps. The top places the west column at R0 and the east column at MY.
The slice's width is a whole number of 1.728 um pitches, so both orientations
land on the top's site and vertical track grid.

The top abstract obstructs M1 to M9. Signals route on M1 to M7, and M8 and M9
carry power. No chip wire may cross the block.

Ports and edges
===============

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Position
     - Layers
   * - ``host_req_*``, ``host_rsp_*``
     - west
     - at the middle channel between rows 1 and 2
     - M4, M6
   * - ``fill_*``
     - north
     - at the spine
     - M5, M7
   * - ``clk_fabric``, ``rst_fabric_n``
     - north
     - beside the fill port
     - M5, M7
   * - ``clk_core``, ``rst_core_n``
     - south
     - at the SW corner
     - M5, M7
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - south
     - along the south channel
     - M5, M7

The host and fill ports are timed with the external delays of Taconite-TPE
specification, section Timing budgets, counted from the mean clock arrival at
the port registers. The chip must meet those delays outside the block.

Clocks and the spine
====================

``clk_core`` enters at the SW corner, where the chip's clock spine ends. The
block keeps its insertion delay and skew within the limits that Taconite-TPE
specification, section Clock structure, derives, so the chip can balance the
block against the other blocks on its spine by the latency it gives at the
pin. The trunk runs east along the south channel on M6 and north up the spine
on M7 with a non-default rule, and it taps each slice at the middle of its
spine edge.

``clk_fabric`` enters on the north edge beside the fill port and clocks only
the fabric side of the fill master. It is asynchronous to ``clk_core``, and
all paths between the two are synchronized crossings. ``tck`` enters on the
south edge and clocks only the TAP. No clock is divided inside the block.

The spine carries the request, response and fill buses between the stations
and the top's centre, with a station register at each row. Its routing and the
clock trunk share the spine, and the chip must not route through it.

Power
=====

VDD and VSS bumps sit on a 50 um grid over the whole block, in a checkerboard,
63 sites in all. Each bump feeds the M9 straps under a 20 um pad. The chip's
bump map must follow this grid. The block's static drop at 1.25 times
full-load power is within 3% per rail, counted from the bumps. The package's
drop is outside that figure.

At full load each macro is counted as active at the estimates given in
Taconite-TPE specification, section Power. The standard-cell power at idle, at
quarter load and at full load comes from the workload runs on the routed
design and is reported with the release.

Resets
======

``rst_core_n`` and ``rst_fabric_n`` are active low, may be asserted at any
time without regard to the clocks, and are each synchronized inside the block.
Each must be held low, with both clocks running, for at least the minimum
length given in Taconite-TPE specification, section Resets, alone or together.
The chip may reset either domain alone.

The AXI slave behind the fill port must be reset with ``rst_fabric_n``. A
fabric reset abandons all outstanding transactions and sends the map writes
again, so a write that survived the reset in the fabric could otherwise land
after its newer copy. Apart from that reset, the fabric must answer every
transaction exactly once and answer each map write with OKAY eventually, as
Taconite-TPE interface, section Fill transactions, requires. A core reset
alone waits for the fabric to answer all outstanding transactions before the
host port reopens, so a fabric that cannot answer must be reset too.

After a core reset the block holds no configuration. Before the first read,
write or unmap, the system must write the fill region (configure kind 3), the
pool bases (kind 0), the directory entries of the volumes in use (kind 1) and,
if wanted, the low-water thresholds (kind 2). Every pool in use needs its own
base, because all bases are 0 after the reset and pools whose ranges overlap
can give out one extent twice. The backing map keeps its contents over a core
reset, while all extents in the block are free again and map writes still held
in the block are lost, so the system must either give the pools fresh bases or
clear the backing map.

The TAP has no reset pin. At power-up the chip must hold ``tms`` at 1 for at
least five ``tck`` cycles, or tie ``tms`` to 1 with ``tck`` running, to bring
the TAP to Test-Logic-Reset.

Test
====

Scan
----

The block has 36 scan chains, each on one clock, on ``scan_in`` and
``scan_out`` as Taconite-TPE interface, section Clocks, resets and test, maps
them. In shift mode
``test_mode`` is 1 and all three clocks run at 10 ns on their own pins.
``scan_en`` is also the test enable of all clock gates and reaches them
through its own buffer tree. ``test_mode`` routes each reset pin past its
synchronizer, so the tester controls the resets directly. In functional use
``scan_en`` and ``test_mode`` are tied to 0.

Memory BIST and the TAP
-----------------------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register. It
holds IDCODE, BYPASS, BIST_CTRL and BIST_STATUS, and no boundary-scan
register, so a chip boundary-scan chain must pass it in BYPASS. It can sit in
a chain of TAPs with an instruction length of 4. BIST runs at core speed in
``bist`` mode, with both functional clocks running and the host and fill ports
idle. The procedure and the registers are given in Taconite-TPE interface,
section Test access port. After a BIST run the block must be reset with
``rst_core_n`` and configured again.
