c0-1: stepping C0, its bench and its layout
============================================

C0 is B1's function with three repairs (Taconite-TPE specification, section C0), laid out from
synthesis at both levels with B0's stages and spare cells. The RTL is ``c0/rtl.patch`` on B1's,
the bench ``c0/tb.patch`` on B1's. Layouts and own checks ran in the working build at commit
``0805c39``; the whole sign-off runs are in ``signoff-c0-1``.

Allocation rate
---------------

The bench's new run ``alloc_rate`` reads eight extents of one volume that hash to one slice, lets
each answer UNMAPPED, and then offers eight first writes on eight consecutive cycles with
``host_rsp_ready`` at 1, then eight unmaps of the same extents. ``make alloc-rate-releases`` runs it
on the RTL of each release::

    release10 at 1.111 ns: alloc_per_kcycle 333, eight unmaps in 21 cycles
    eco1 at 1.000 ns: alloc_per_kcycle 333, eight unmaps in 21 cycles
    b1 at 1.000 ns: alloc_per_kcycle 333, eight unmaps in 21 cycles
    c0 at 1.000 ns: alloc_per_kcycle 1000, eight unmaps in 7 cycles

ECO-1's RTL is that of Releases 1.1 and 1.2 and of B0. Two causes were found, one behind the
other.

#. The replay engine loaded an entry only while it was idle, popped its first waiter in the next
   cycle and executed it in the cycle after, so each write, which has an entry of its own, took
   three cycles. With the engine split into a loader and an execute stage, the burst came two
   cycles apart (``alloc_per_kcycle 500``, 14 cycles from the first response to the last).
#. A trace of the scoreboard then showed seven entries executed on consecutive cycles and the
   eighth created seven cycles late: each install took the ways' port, and the lookup at edge 4
   waited for it, so the eighth write's lookup waited behind seven installs. In C0 the lookup goes
   first, and the install waits in its register for a free cycle of the port. Its entry does not
   retire before the install lands, so a lookup that reads the old word finds the entry.

.. list-table::
   :header-rows: 1

   * - RTL
     - Writes, first to last response (cycles)
     - ``alloc_per_kcycle``
     - Unmaps, first to last (cycles)
   * - Releases 1.0 to 1.3
     - 21
     - 333
     - 21
   * - loader and execute stage alone
     - 14
     - 500
     - 14
   * - C0
     - 7
     - 1,000
     - 7

Every other run of the bench passed on C0's RTL with seeds 1 to 5 in the simulator, and in
Verilator, with the figures of B1 (workload 598, hit throughput 1,000, hit latency 10).

BIST status with tck stopped
----------------------------

``bist_tck_stop`` plants a read-disturb fault in cache way 1 of slice 2 (bit 59 of row 0x33, from
the second read of the row in a row), makes a run of repeat 1 with ``tck`` running, then a run of
repeat 4 with ``tck`` stopped low after the edge into Run-Test/Idle, and reads BIST_STATUS after
``tck`` restarts. ``bist_repeat4`` makes the same second run with ``tck`` running. The sign-off
command's bench takes the kit's SRAM models, which plant no fault, so both run in ``make
bench-faults-c0``::

    B1:  status 1ff000000000000000000 after a run with repeat count 4 made while tck was stopped
         BENCH FAIL: BIST_STATUS fail bits 000 of slice 2 ..., expected 002
    C0:  status 1ff000000000000080000 after a run with repeat count 4 made while tck was stopped
         BENCH PASS

``bist_repeat4`` passes on both, with fail bits 002 of slice 2.

Shift-mode hold
---------------

``make shift-hold-c0`` times, on the flat netlists at FF in shift mode, every path from
``scan_en`` into each domain and from each reset pin into the other domain, and fails when a group
has no hold check or a negative slack. ``make shift-hold-released`` reads the same netlists with
the constraints of Releases 1.0 to 1.3. Each of them checks only ``scan_en`` into ``clk_core``; the
four other groups have no hold check, and with every group required the check fails on them, as
it must. The paths are the same in every release, so these are the hold checks that the released
levels were signed off without::

    sdc constraints/tpe_top_b1.sdc
    scan_en      clk_core   checked 55665 worst hold slack     51.9 ps
    scan_en      clk_fabric checked     0 of     0 endpoints, no hold check
    scan_en      tck        checked     0 of     0 endpoints, no hold check
    rst_core_n   clk_fabric checked     0 of     0 endpoints, no hold check
    rst_fabric_n clk_core   checked     0 of     0 endpoints, no hold check

    sdc constraints/tpe_top_c0.sdc
    scan_en      clk_core   checked 55665 worst hold slack     51.9 ps  scan_en -> g_row[0].u_station.req_data[14]$_DFF_P_/SE
    scan_en      clk_fabric checked  1408 worst hold slack    306.4 ps  scan_en -> u_fill_master.u_status_address_crossing.held_data[5]$_DFF_P_/SE
    scan_en      tck        checked   210 worst hold slack    128.5 ps  scan_en -> u_tap.dr_shift[18]$_DFF_P_/SE
    rst_core_n   clk_fabric checked   201 worst hold slack     41.6 ps  rst_core_n -> u_core_reset_fabric.u_sync.meta$_DFF_P_/D
    rst_fabric_n clk_core   checked    75 worst hold slack     41.2 ps  rst_fabric_n -> u_fabric_reset_core.u_sync.meta$_DFF_P_/D

The tightest of these paths in C0's first layout was ``rst_fabric_n`` into the core side's reset
synchronizer at +4.5 ps; the layout that is signed off has +41.2 ps there. The sign-off command
times the same paths in its shift mode with C0's constraints.

Layout
------

Both levels ran from synthesis with B0's stages, settings and spare stage. The first slice layout
failed the sign-off command's electrical check: ``bist_start`` met logic with no buffer, because
the placement's timing repair had hung an inverter and a restructured AO22 on the port's net
ahead of its port buffer. C0's spare stage now moves any such load behind the buffer and marks
every port net so that later repairs leave it (``flow/c0_port_nets.tcl``). In the layout that is
signed off it moved no load and kept 400 port nets at the slice and 598 at the top.

.. list-table:: The flow's last report, SS (setup) and FF (hold)
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Spares
     - SLVT cells
   * - ``tpe_slice_c0``
     - +37.7
     - +16.8
     - 588 in 21 clusters
     - 0
   * - ``tpe_top_c0``
     - +32.2
     - +15.2
     - 1,102 in 37 clusters
     - 7

Own checks on the working build
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, SS setup and FF hold
     - +37.7 ps, +15.3 ps
   * - flat core clock insertion and skew, SS
     - 577.8 ps, 61.2 ps
   * - cells
     - SLVT 0 in the slice and 7 at the top (0.02%), gated flops 99.81% slice, 92.01% top, 98.48%
       both levels
   * - floorplan
     - outline 176.256 x 117.720 um, channels at most 9.720 um
   * - spare check
     - slice 588 (1.72%) within 22.63 um; top 1,102 (2.95%) within 23.38 um
   * - scan shift
     - every chain of the slice and the 36 chains of the top, no failure
   * - four-state reset runs (RTL, synthesized and final top)
     - no unknown output and no unknown record bit
   * - netlist BIST
     - 72 of 72 pass; the planted fault is reported at slice 5 bitmap 2 alone

Not checked here: DRC beyond the sign-off command's draw of windows, and equivalence of C0 with
B1 (the function differs by design).
