flat-1: both levels timed flat, and the top's register clock aimed later
======================================================================

Both routed levels were timed flat for the first time (``make flat-timing flat-clock-tree``): the
top's netlist and extracted wires, with each of the eight slice instances read from the slice's
own netlist and SPEF, one corner a session. The constraints are the top's. The port delays
count from the mean clock arrival at the top's own registers, so the slices' clock pins are cut
while the constraints are read. The first try of the script let the slices' flops into that
mean, which moved the reference 38 ps later at FF and showed a false hold miss of -12.2 ps on
``scan_out[32]``.

On the layout of ``route-2`` every path met at both corners, but the clock skew over all
54,229 core flops was 94.6 ps against the specification's 100 ps::

    clk_core: 54229 flops, late arrival 481.9 to 576.5 ps
      earliest g_row[3].u_station.req_data[32]$_DFF_P_/CLK
      latest u_slice5/scoreboard.entry[3].way[0]...

The top's registers arrived at a 496 ps mean and the slices' flops at 550 ps. The flow balances
the top's registers to the slices' rows on the placement estimate, where both stood at about
524 ps. After routing, the registers' tree on its wide wires runs about 50 ps faster than that
estimate, while the trunk to the slices' pins is close to it (row 0 at 321 ps against 318 ps
estimated). The balance now aims the registers 50 ps later (``register_clock_offset`` in the
top's clock tree settings), which adds three delay buffers at the root of the registers' tree.

.. list-table::
   :header-rows: 1

   * - Flat, both levels
     - route-2 (``88e854c``)
     - route-3 (``659d157``)
   * - setup WNS at SS (ps)
     - +29.0
     - +29.0
   * - hold WNS at SS (ps)
     - +40.7
     - +39.0
   * - setup WNS at FF (ps)
     - +343.7
     - +327.5
   * - hold WNS at FF (ps)
     - +15.2
     - +15.3
   * - core clock insertion at SS, latest flop (ps)
     - 576.5
     - 579.1
   * - core clock skew at SS, all flops (ps)
     - 94.6
     - 54.4
   * - core clock insertion and skew at FF (ps)
     - 348.9, 66.1
     - 343.8, 37.2
   * - top's own setup WNS in the flow (ps)
     - +79.2
     - +30.6
   * - hold buffers, functional and shift mode
     - 1,537 and 2,137
     - 2,109 and 1,029

The worst setup path at SS is inside every slice (``pool[1].allocator.summary[144]`` to
``busy_q``) and does not change. The top's own worst path is now
``u_free_counts.change[10]`` to ``count[53]`` (+31.8 ps flat). On the way into a slice the top
uses at most 401.5 ps of its 550 ps at SS (into ``u_slice6``), and on the way out the slice uses
at most 357.7 ps of its 528 ps (out of ``u_slice1``). Every driver with loads has parasitics.

Skew and insertion are taken on the late arrival of every flop, with the 5% late derate. The 72
SRAM clock pins are listed and not counted. At SS they arrive at 553.9 to 590.7 ps.
Not checked: the flat timing in shift and BIST modes, which the sign-off command times per
level.
