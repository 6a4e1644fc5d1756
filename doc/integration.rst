==============================
Taconite-TPE integration notes
==============================

Taconite-TPE is delivered as one hard block, ``tpe_top``, of 392.256 by
509.760 um (199,956 um2) in ASAP7, the outline of the frozen design. It
contains eight copies of the hardened partition ``tpe_slice``, each 176.256 by
117.720 um, in two columns of four either side of a central spine, slice
``2r`` in the west column and slice ``2r + 1`` in the east column of row
``r``. The block takes its
supply from bumps over its whole outline, its core clock at the SW corner, its
host port on the west edge and its fill port on the north edge. Port behaviour
is given in Taconite-TPE interface.

Channels of 36 cell rows (9.72 um) separate the slice rows and run along the
south edge, and the spine between the columns is 39.744 um wide. The final
build of the frozen design (commit ``5605c85``) has this outline. Release 1.1
keeps the outline and every pin, and changes only the status records that the
block writes (`Release 1.1`_).

Hand-off
========

``make handoff`` collects the views of both levels from their final layouts
into ``build/handoff/tpe_top/`` and ``build/handoff/tpe_slice/``, one folder a
level, each with a manifest, and those of the Release 1.1 top into
``build/handoff/tpe_top_eco1/`` (`Release 1.1`_). It reads the final database,
netlist and GDS of each level where they stand and never starts the layout, so
both levels must be built first (``make tpe_top-final``). A level's hand-off is
made again when the content of those files, of its constraints or of the
scripts changes. The logs and timing figures of the sessions are kept in
``build/handoff-work/``. The tools that run each session are listed in
``tools/README.rst``.

Run ``handoff-2`` built and read back the hand-off of both levels from the
final build of the frozen design (commit ``5605c85``). The read-back gave the
final report's worst setup and hold slack in every mode to 0.01 ps: +49.89 and
+17.13 ps at the top, +21.72 and +16.90 ps in the slice. The first hand-off
(``handoff-1``) was made on the ``route-4`` layout, whose top is 511.920 um
high.

Delivered files
---------------

Each folder holds exactly these files, where ``LEVEL`` is ``tpe_top`` or
``tpe_slice``.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - File
     - Contents
     - Made by
   * - ``LEVEL.gds``
     - the full layout
     - a copy of the flow's ``8_final.gds``
   * - ``LEVEL.lef``
     - the abstract, with pins and obstructions
     - the flow's views script, ``write_abstract_lef``
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS, TT and FF
     - the flow's views script, ``write_timing_model``, one session a corner
   * - ``LEVEL.v``
     - the final netlist
     - a copy of the flow's ``8_final.v``
   * - ``LEVEL.spef``
     - parasitics of the level's own nets
     - the flow's views script, ``extract_parasitics`` and ``write_spef``
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_bist.sdc``
     - the constraints of each mode
     - ``flow/handoff_sdc.tcl``, ``write_sdc``, one session a mode
   * - ``manifest.txt``
     - name, size in bytes and SHA-256 of each file above, one line each
     - the make rule, after the files are copied

.. list-table:: Corners of the timing models
   :header-rows: 1

   * - File
     - Corner
     - Supply
     - Temperature
   * - ``LEVEL_slow.lib``
     - SS
     - 0.63 V
     - 100 C
   * - ``LEVEL_typical.lib``
     - TT
     - 0.70 V
     - 25 C
   * - ``LEVEL_fast.lib``
     - FF
     - 0.77 V
     - 0 C

The views script reads the level's final database through a link in the
work folder and writes its views there, so the level's own ``9_views`` folder
is left alone. The top's views are made from the slice's delivered views.

Layout
------

The flow's GDS already holds the top merged with its eight slices, each from
the slice's own GDS. The 72 SRAMs (``fakeram_256x64`` and
``fakeram7_256x32``) are empty cells under their macro names, because the kit
has no layout for them. The chip must replace them with the memories' own
layout when it is assembled. The slice's GDS holds its nine SRAMs the same way.

Both abstracts state ``SYMMETRY X Y``, which the views script adds so that the
top can mirror its east column of slices. The slice's abstract obstructs M1 to M6. Its signal pins and its clock
pin sit on the edge that faces the spine, on M4 and M6, and its supply pins are
its M6 straps. The top's abstract obstructs M1 to M9, so no chip wire may cross
the block. Its signals route on M1 to M7, and M8 and M9 carry power. Its supply
pins are only the ends of its M1, M2, M6 and M8 straps at the east and west
edges. The M9 straps under the bumps are not pins of the abstract, so the
chip's bump map must follow the grid given in Power below.

Timing
------

The timing models are written in ``func`` mode, from the constraints less the
port driving cells, whose delay would otherwise count into every arc. The
model generator leaves out path exceptions with ``-through`` or ``-to``, so the
top's model is tighter than the block where such an exception applies, for
example on ``scan_out``, which ``func`` leaves untimed. The SRAMs have a single
typical timing view and are timed with 10% OCV in every corner, so all figures
that rest on their models are estimates.

The kit has one set of extraction rules, so one SPEF serves every corner. The
top's SPEF covers the top's own nets, and each slice instance takes the
slice's SPEF (``read_spef -path``). The netlists have their scan chains
stitched and list the fill and tap cells, which have no pins.

Each constraints file holds one mode as the timer holds it on the final
layout, read from ``constraints/LEVEL.sdc`` with that mode and with the clocks
propagated, and written out with ``write_sdc``. It needs neither the sign-off
command's helper script nor ``SIGNOFF_MODE``. The port delays keep their
``-reference_pin``, the register nearest the mean clock arrival that the
source constraints pick on the routed tree. The driving cells name no library,
so a file reads at every corner. Times are in ps and loads in fF, the kit's
units. The files carry no comments, and the reasons for the exceptions are in
the source constraints. The ``bist`` file equals the ``func`` file, because the
constraints differ only in ``shift`` mode.

Read-back
---------

``make handoff-check`` reads each level's folder back and fails on any of the
following.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Files
     - Checked
   * - manifest
     - Every delivered file is listed once with its size and checksum, both
       match, and the folder holds nothing else.
   * - netlist, LEF, Liberty
     - The pins of the abstract and of each timing model are the netlist's
       ports, with the same directions. Each model has a time unit of 1 ps and
       its corner's supply and temperature. The SPEF names the level.
   * - SDC
     - Each file holds only plain constraints, names the level once as its
       design, creates a clock and names no path of the build machine. No
       constraint names a missing object in any session.
   * - GDS
     - The layout has the level as its only top cell, as many slices and SRAMs
       as the netlists, no empty cell but the SRAMs, and the abstract's
       outline to within 0.05 um.
   * - timing
     - A fresh session of the flow's timer reads only the delivered netlist,
       LEF, Liberty, SPEF and SDC of each mode, with each slice by its
       delivered LEF and Liberty as the flow times the top. Its worst setup
       and hold slack at SS and FF are within 1 ps or 1% of those of the
       session that wrote the constraints, and in ``func`` of the flow's final
       report. It finds parasitics for the same drivers.

OpenROAD reads the same files in a second session. Its figures are printed but
not held to the bar, because the two timers differ in two ways, measured in run
``handoff-1`` (commit ``ac5ccb2``). The
flow's timer counts the inputs of a gate that share one net as switching
together, which makes the slice's worst setup path 10.7 ps slower there than in
OpenROAD. It also puts the required time at ``tdo`` in ``shift`` mode 18.3 ps
earlier, about the 5% derate on the arrival at that output's reference pin.
Hold agrees to within 0.1 ps.

Not delivered: the DEF, a power or drop view, noise or current-source timing
models, a netlist with supply connections for LVS (the kit has no LVS deck),
and constraints for the chip, whose external delays are given in Ports and
edges below.

Ports and edges
===============

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Position
     - Layers
   * - ``host_req_*``
     - west
     - middle channel between rows 1 and 2, y 254.940 to 264.252 um
     - M4
   * - ``host_rsp_*``
     - west
     - middle channel between rows 1 and 2, y 255.056 to 264.272 um
     - M6
   * - ``fill_*``
     - north
     - at the spine, x 176.988 to 215.888 um
     - M5, M7
   * - ``clk_fabric``, ``rst_fabric_n``
     - north
     - beside the fill port, x 197.532 and 198.492 um
     - M5
   * - ``clk_core``
     - west
     - SW corner, in the south channel, y 4.860 um
     - M4
   * - ``rst_core_n``
     - south
     - at the foot of the spine, x 193.020 um
     - M5
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - south
     - at the foot of the spine, x 176.316 to 215.964 um
     - M5, M7

The positions are the pin centres in the final layout of commit ``5605c85``.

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
spine edge. Over every flop of both levels at SS, run ``route-5`` measured an
insertion delay of 579.4 ps from the pin and a skew of 48.0 ps, against the
limits of 595 ps and 100 ps.

``clk_fabric`` enters on the north edge beside the fill port and clocks only
the fabric side of the fill master. It is asynchronous to ``clk_core``, and
all paths between the two are synchronized crossings. ``tck`` enters on the
south edge and clocks only the TAP. No clock is divided inside the block.

The spine carries the request, response and fill buses between the stations
and the top's centre, with a station register at each row. Its routing and the
clock trunk share the spine, and the chip must not route through it.

Power
=====

VDD and VSS bumps sit on a 50 um grid over the whole block, in a checkerboard
of 7 columns and 9 rows centred on the outline. The first site, a VDD bump, is
at (46.128, 54.880) um from the block's SW corner, which gives 32 VDD and 31
VSS bumps. Each bump feeds the four M9 straps of its net under a 20 um pad.
The chip's bump map must follow this grid.

Power by load
-------------

The table gives the power of run ``power-3``, made by ``make power-ratio`` on
the final netlists of commit ``5605c85`` at the typical corner, with the
parasitics of both levels and the activity of the bench's ``idle``,
``quarter`` and ``workload`` tests. Each SRAM that is accessed in a run's
window counts at the estimate given in Taconite-TPE specification, section
Power (2.0 mW for a 256x64, 1.2 mW for a 256x32), and the Liberty power of the
kit's stand-in model comes on top. The SRAM columns are therefore estimates. A
slice row is the mean of the eight instances.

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

Full-load standard-cell power (standard cells, clock tree and leakage) is
63.70 mW. Idle takes 4.59% of it and quarter load 35.03%, against the
specification's 15% and 40%. The activity comes from runs without cell delays,
so glitches are not counted.

Static drop
-----------

The limit is a static drop of 3% per rail at 1.25 times full-load power,
counted from the bumps. The package's drop is outside it. The top's and a
slice's drops add, and static drop scales linearly with current, so the sum at
1.25 times full load is 1.25 x (top + slice). The top's figures come from run
``route-5`` and the slice's from ``signoff-slice-3``, both at full-load power.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top, ``route-5``
     - Slice, ``signoff-slice-3``
     - Sum at 1.25 x full load
     - Limit
   * - VDD
     - 1.19%
     - 0.433%
     - 2.03%
     - 3%
   * - VSS
     - 0.77%
     - 0.422%
     - 1.49%
     - 3%

The figures of the frozen layout come from its whole sign-off run, and the
maps of its drop at full load are ``doc/images/tpe_top_ir_vdd.png``,
``tpe_top_ir_vss.png``, ``tpe_slice_ir_vdd.png`` and ``tpe_slice_ir_vss.png``,
drawn by ``make ir-maps`` from that run's drop data. Each map names its run and
commit in its title.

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
after its newer copy. The fill port's valids can stay 1 for up to four
``clk_fabric`` cycles after ``rst_fabric_n`` falls, so the slave must take no
transfer while it is in reset. Apart from that reset, the fabric must answer
every transaction exactly once and answer each map write with OKAY eventually,
as Taconite-TPE interface, section Fill transactions, requires. A core reset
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

``make bist-netlist`` runs BIST through the TAP on the final netlists of both
levels, with the top's netlist, the slice's netlist in each of the eight
instances and the project's SRAM models, at the core and fabric clocks of
``bist`` mode and with every flop and latch starting unknown. In run
``bist-netlist-1`` the netlists were byte for byte those of the final build of
commit ``5605c85``. Every slice read done 1 and all 72 memories passed. With a
stuck-at bit planted in the pool 2 bitmap of slice 5, only that memory's fail
bit was set. The simulation has no cell or wire delays, so the timing of the
BIST paths rests on the ``bist`` mode of the sign-off timing, and the only
fault planted was a stuck-at bit in the read data.

Release 1.1
===========

Release 1.1 is Release 1.0 with ECO-1, a change of the low-water status
records made on the released top's routed layout (Taconite-TPE specification,
section ECO-1). The slice is unchanged. No port or pin is added, removed or
moved. The outline, the pin positions and their order, the layers, the bump
grid, the clock entries and the timing budgets of the host and fill ports are
those of Release 1.0, given in the sections above.

The status record keeps its address, ID 0xFF, size, strobes and bits [75:0].
The changes are below, and Taconite-TPE interface, section Low-water status,
gives the rules.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - record written
     - when the below flag of a pool rises
     - when the below flag of any pool changes, in either direction
   * - bits [83:76]
     - 0
     - sequence number
   * - bits [127:84]
     - 0
     - 0
   * - after a fabric reset alone
     - one record if a pool was below at a ``clk_core`` edge while the reset
       was applied in ``clk_core``
     - one record, number 0, if any threshold was nonzero while the reset was
       applied in ``clk_core``

The sequence number is 0 in the first record after a fabric reset and one more
in each later record, wrapping from 255 to 0, and a core reset keeps it.
Software can therefore tell a new record from one it has already read, and it
must not take bits [83:76] to be 0. A flag that falls, because the count has
come back to the threshold or the threshold was lowered, now causes a record
too, so the fill port carries a record write for each fall of a flag as well
as for each rise, less the changes that are merged.

The eight flops of the sequence counter are scan flops in the top's
``clk_fabric`` chain (bit 34 of ``scan_in`` and ``scan_out``), which is eight
flops longer than in Release 1.0. The other 35 chains are unchanged. Scan
patterns for the block must be made from the Release 1.1 netlist.

``make handoff`` delivers the Release 1.1 top into
``build/handoff/tpe_top_eco1/`` from the ECO build in ``build/tpe_top_eco1``,
which ``make eco1-final`` makes. The folder holds the files listed in
`Delivered files`_ under the design name ``tpe_top`` (``tpe_top.gds``,
``tpe_top.lef`` and so on), made in the same way and from the released top's
constraints. Its timing models and constraints are made with the slice's
delivered views, and its GDS holds the slice's own GDS, both those of Release
1.0, so ``build/handoff/tpe_slice/`` serves both releases. ``make
handoff-check`` reads the folder back as it does for Release 1.0. Both top
folders hold a block named ``tpe_top``, so a chip takes one of them.

The sign-off figures of Release 1.1 are kept in the README and in the run
records.

1 GHz grade
===========

The 1 GHz grade (Taconite-TPE specification, section Speed grade of 1 GHz) is a
drop-in for the 900 MHz part: the outline, the floorplan, the macro places, the
pins, their order and layers, the bump grid and the clock entries are those of
Release 1.0 at both levels, which the sign-off command's frozen check holds at
each level. ``clk_core`` runs at 1.000 ns in the functional and BIST modes;
``clk_fabric`` stays at 1.666 ns and ``tck`` and the shift clocks at 10 ns. The
host and fill budgets outside the block are those of the 900 MHz part, so the
chip gives the block the same 500 ps outside on the host port. The function is
that of Release 1.1, with the status records of ECO-1. The full-miss workload is
bounded by the fill port at 600 full misses per 1,000 core cycles (Taconite-TPE
specification, section Full-miss throughput).

``make handoff`` delivers the grade's slice into ``build/handoff/tpe_slice_1ghz/``
and its top into ``build/handoff/tpe_top_1ghz/``, from the grade's build folders,
under the design names ``tpe_slice`` and ``tpe_top`` and with the files of
`Delivered files`_, made in the same way from the grade's constraints. The top's
timing models and constraints are made with the grade slice's delivered views,
and its GDS holds the grade slice's GDS. ``make handoff-check`` reads both
folders back. A chip takes either the 900 MHz top or the grade's top, never both,
since both hold a block named ``tpe_top``; the layout of every slice and of the
top is new in the grade, so the netlists, scan patterns and GDS of the 900 MHz
part do not serve it.

Run ``handoff-4`` built and read back the hand-off of all five folders from the
build of a clean checkout. The grade's folders read back the final reports'
worst setup and hold slack in every mode to 0.01 ps: +8.89 and +14.78 ps at the
top, +39.45 and +17.18 ps in the slice (the layout timer's figures; the
sign-off command's are in the README).

Spare cells and B1 (Release 1.3)
================================

Release 1.3 is the 1 GHz part at two steppings. B0 is a base-layer revision
of the grade with spare cells at both levels (Taconite-TPE specification,
section Spare cells (B0)) and no change of function, and B1 is B0 with ECO-2
made in metal only (Taconite-TPE specification, section ECO-2). Both are
drop-ins for the grade: the outline, floorplan, macro places, pins, their order
and layers, the bump grid and the clock entries are the grade's, which the
sign-off command's frozen check holds against the grade's routed layout at each
B0 level, and B1's base layers, clock tree and M8 and M9 are B0's.

``make handoff`` delivers B0's slice into ``build/handoff/tpe_slice_b0/``, B0's
top into ``build/handoff/tpe_top_b0/`` and B1's top into
``build/handoff/tpe_top_b1/``, under the design names ``tpe_slice`` and
``tpe_top`` and with the files of `Delivered files`_. Both tops hold B0's
slice. A chip of the B1 stepping takes B1's top with B0's slice; its netlist,
timing views and scan chains differ from B0's only in the 18 nets of the
change.

What a metal-only fix keeps:

* Every cell of B0, its master, its place and its orientation, the fill and
  the taps, so the base layers of B0's masks serve every later stepping.
* The supply grid on M8 and M9, and every clock net's wiring, so the clock
  tree's insertion and skew stay as signed off. A rerouted net beside a clock
  wire can move a register's clock arrival by a few picoseconds through its
  coupling (B1 moved 6,955 of 56,283 by at most 4.5 ps, with the same insertion
  and skew), and the flat timing check covers that.
* The scan chains, in length and order. A spare flop that a fix uses stays in
  its chain, so the chain's length and inversions, and with them the test
  patterns' shift, do not change. The capture response of the changed logic
  does, so the chip's scan patterns must be generated again for a new stepping.
* The ports, pins and hand-off constraints of every mode.

The spare cells are dont_touch in the delivered netlists except the spare
flops, which sit on the scan chains with their data inputs tied. A chip-level
tool must not remove them as unloaded logic. Their leakage and the clock power
of the spare flops are part of the block's figures in the README.

C0 (Release 1.4)
================

Release 1.4 is stepping C0 of the 1 GHz part (Taconite-TPE specification,
section C0), a new base-layer revision with B1's function and three repairs,
and a drop-in for B1: the outline, floorplan, macro places, pins, their order
and layers, the bump grid and the clock entries are the grade's, which the
sign-off command's frozen check holds at both C0 levels. C0 carries spare cells
of B0's mix and reach in clusters of its own, so the spare cells' places and
names differ from B0's, and a later metal fix maps onto C0's spares. ``make
handoff`` delivers C0's slice into ``build/handoff/tpe_slice_c0/`` and its top
into ``build/handoff/tpe_top_c0/``, under the design names ``tpe_slice`` and
``tpe_top``.

What changes for the chip:

* A slice answers first writes and unmaps of different extents, and the other
  requests that each take a scoreboard entry of their own, one per cycle
  instead of one per three cycles. No port's protocol changes.
* BIST_STATUS shows the last completed run also when ``tck`` was stopped while
  it ran. A capture lags the core by the cycles that Taconite-TPE interface,
  section Test access port, gives, so a tester that stops ``tck`` during a run
  captures the status at the seventh rising ``tck`` edge from the restart or
  later.
* The shift-mode constraints refer ``scan_en`` to all three clocks and each
  reset pin also to the other domain's clock. A chip-level test constraint
  must do the same, or the hold paths from these pins into the ``clk_fabric``
  and ``tck`` registers go unchecked at the chip level too.
* The scan chains hold C0's registers, so the chip's scan patterns must be
  generated again for C0.
