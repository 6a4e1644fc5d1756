grade-1ghz-1: the slice trial at 1.000 ns and the first layouts of the 1 GHz grade
==================================================================================

The 1 GHz grade (Taconite-TPE specification, section Speed grade of 1 GHz) was tried on the slice
first, at placement, with scan flops, clock gates, 5% OCV and the specification's uncertainty in,
and the core clock at 1.000 ns. Synthesis maps at 1.000 ns with RVT and LVT as for the 900 MHz
grade, and its own estimate missed the clock by 2 ps (at 1.111 ns it also missed by 2 ps), with
28,985 cells against 29,004. Two placements were made from the same netlist and floorplan, each
on 6 threads in its own build folder:

- A: the grade's settings, with SLVT barred from every repair, as the flow keeps it.
- B: SLVT allowed, so that the placement stage's timing repair could swap to it.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup before repair (ps)
     - Setup after repair (ps)
     - SLVT cells
     - Buffers
     - Utilization
   * - released slice at 1.111 ns
     - -5.6
     - +78.3
     - 0
     - 1,909
     - 53.9%
   * - A, 1.000 ns, no SLVT
     - -124.4
     - +54.7
     - 0
     - 1,949
     - 54.0%
   * - B, 1.000 ns, SLVT allowed
     - -34.6
     - +45.2
     - 1,288
     - 1,635
     - 53.9%

B ended 9.5 ps worse than A with 1,288 SLVT cells, so the trial gave no reason to let SLVT into
the repairs. The worst path of A at placement is the find-first-free loop of pool 3, from
``queue_index[6]`` through the summary and word selection back to ``queue_index[0]``: 872 ps of
arrival with ideal clocks, 22 stages, almost all of it cell delay (the largest stages are the
launching flop at 67 ps, a BUFx2 driving 18 loads at 57 ps and an AO222 at 65 ps). Its cells lie
within 12 um of each other.

Routed slice
------------

A was taken on through the clock tree, routing and the last repairs with the released slice
settings. The flow's own timing on extracted wires at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
   * - clock tree
     - see the stage log
     - see the stage log
   * - global and detailed route
     - +16.2
     - +11.4
   * - last repairs
     - +46.4
     - +14.9
   * - final
     - +43.4
     - +16.8

The breakdown of the worst late path of each register, from ``report_failing_paths`` on the
final databases (slack under 90 ps, SS, extracted), shows where the time goes:

.. list-table::
   :header-rows: 1

   * - Path
     - Grade
     - Slack (ps)
     - Logic (ps)
     - Buffers (ps)
     - Wire (ps)
   * - find-first-free loop, ``pool[1].allocator.busy_q``
     - 900 MHz released
     - +29.0
     - 781.3
     - 45.1
     - 68.2
   * - find-first-free loop, ``pool[1].allocator.queue_index[14]``
     - 1 GHz
     - +65.6
     - 695.8
     - 0.0
     - 33.3
   * - find-first-free loop, ``pool[3].allocator.queue_index[2]``
     - 1 GHz
     - +75.5
     - 682.9
     - 46.8
     - 30.1
   * - slice entry clock gate enable (input port)
     - 1 GHz
     - +43.4
     - 80.5
     - 23.2
     - 15.3

The loop did not lose the 82 ps that the plan projected from the released figure. Synthesis at
1.000 ns built the summary loop about 85 ps faster in logic than at 1.111 ns, and the loop's wire
is 5% of its delay. The tag compare after the SRAM read is not among the 25 worst registers of
either grade. The slice's worst paths at 1 GHz are now the input ports into the entry clock gate
and the lookup's input register, each with the grade's 550 ps of outside delay.

No SLVT was needed in the slice and no RTL change was made (finding G2's fallback was not
taken). The grade's repairs keep SLVT out, and only the threshold stage on the routed top may use
it (see Top).

Pins
----

The first whole sign-off run of the slice failed the frozen check on 111 pins, each 2.976 um
from its released place: the pin placer places the spine-edge groups by the netlist that it is
given, and the 1.000 ns netlist differs from the released one. From then on
``flow/grade_pins.tcl`` puts every signal pin at its shape and place in the released final DEF,
after the floorplan and again after the grid (where the top's placer runs again). With the
released pins the slice's placement ended at -5.2 ps before the clock tree, and the final layout
at +39.5 ps setup and +17.2 ps hold in the flow. Its sign-off run is in
``grade-1ghz-signoff-1.rst``.

Top
---

The grade's top was laid out from the ECO-1 patched RTL, synthesized at 1.000 ns, on the routed
grade slice's views, with the released top's floorplan, grid and settings. The first layout, with
its own pins, reached +25.8 ps setup and +16.3 ps hold in the flow. With the released pins the
last repairs ended at -14.5 ps (TNS -15.5 ps): they start at +14.7 ps on extracted wires, and the
hold repair of the shift mode, where every clock runs at 10 ns, adds delay cells on two host
request paths that bind in the functional mode. The worst, from ``host_req_data[51]`` through the
hash to ``u_ingress.captured_data[102]``, arrives 80 ps after the capture register's clock at
SS, with four hold buffers (about 160 ps) and 240 ps of logic.

The grade's threshold stage (``flow/grade_vt.tcl``) then ran on the routed top: setup repair
with threshold swaps of the same footprint only, SLVT allowed. It swapped RVT cells on those
paths to LVT and used no SLVT, and left +8.9 ps setup with hold unchanged at +14.8 ps in both the
functional and the shift mode. The final layout has 0 SLVT cells of 36,828.

Each whole layout took a few minutes on 8 to 10 threads. The sign-off runs of the grade are in
``grade-1ghz-signoff-1.rst``.
