shift-hold-1: the hold buffers on the 1 GHz top's host request paths
=====================================================================

The grade top's tightest setup path at sign-off, ``host_req_data[51]`` to
``u_ingress.captured_data[102]`` (+8.8 ps at SS in the functional and BIST modes, ``0cb59e8``),
spends 158 ps of its 364 ps in four hold buffers::

    0.5000    1.0669 v input external delay
    0.0563    1.1684 v hold6742/Y (BUFx4_ASAP7_75t_R)
    0.0319    1.2003 v hold6743/Y (BUFx2_ASAP7_75t_R)
    0.0470    1.4074 v hold9006/Y (BUFx4_ASAP7_75t_R)
    0.0230    1.4304 v hold18189/Y (BUFx2_ASAP7_75t_L)
    0.0088   slack (MET)

The question was whether the shift mode asks for them. It does not. It asks for exactly what the
functional mode asks for, and the constraints cannot lower that.

Cause
-----

Both modes give the host inputs the same hold bound: ``-min 0`` against the mean core clock
arrival, on the same reference pin. Only ``-max`` (0.5 ns or 3.0 ns) and the period differ. The
sign-off run's effective constraints at FF have the same ``-min`` line in both modes::

    set_input_delay 0.000000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin
      [get_pins {g_row[0].u_station.u_merge.g_input[1].u_buffer.g_entry[2].stored[20]$_DFF_P_/CLK}]
      [get_ports {host_req_data[51]}]

At FF the sign-off run has 115 hold endpoints whose worst path starts at a host input, and at SS
116. Every one of them has the same slack in shift as in func, to 1 fs. The layout flow's own
timer, run on the final layout with its own extraction, also gives the same slacks in both modes.
For example, ``host_req_data[40]`` to ``captured_data[102]`` is +27.6 ps at FF in both.

The flow's logs show where each buffer came from. Two passes of the clock tree stage added
three of them under the functional constraints: ``hold6742`` and ``hold6743`` in the first pass
(98 buffers), and ``hold9006`` in the second (3,813). The last pass of the ECO stage added
``hold18189``. That pass runs under the shift constraints, but it found no endpoint under its
12 ps margin. It only padded 223 endpoints that it judged narrow, and the host endpoints among
them have the same slack in func.

Each pair guards a short path that shares the setup path's wires. ``hold6742`` and
``hold6743`` sit on the stem of ``host_req_data[51]``, ahead of its branch to
``captured_data[51]``. ``hold9006`` and ``hold18189`` sit between the adder output
``_24415_/SN`` and ``captured_data[102]/D``. Through the adder's other input, that is the path
from ``host_req_data[40]``. After the input port, data must take 55 ps at FF to meet hold::

     286.6 ^ u_fill_master.u_fetch_fifo.g_word[1].stored[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     286.6 ^ input external delay
     370.5 v u_ingress.captured_data[102]$_DFF_P_/D (SDFHx3_ASAP7_75t_L)
     329.7 ^ u_ingress.captured_data[102]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_L)
     337.7   clock uncertainty
     337.7   clock reconvergence pessimism
     341.9   library hold time
      28.6   slack (MET)

The reference pin and the capturing flop are 43 ps apart. Of that, 26.6 ps comes from the tree
they share, down to ``clkbuf_4_0_0_clk_core``, which is derated early on one side and late on the
other. The report gives this port path no reconvergence credit for it (0.0 above).

Fix
---

The constraints are unchanged. ``constraints/tpe_top_b0.sdc`` and
``constraints/tpe_slice_b0.sdc`` are byte copies of the grade's files. The sign-off limits hold
the ``-min`` of every host input at 0.0 or less in every mode: host ports get 0.0 to 0.5 ns in
func and BIST, and every port gets 0.0 to 3.0 ns in the test modes. The shift mode already
constrains the host inputs that way, against the 10 ns core clock, with the BUFx2 driver. So
nothing in the shift mode can be relaxed, and func would keep the buffers anyway.

A scratch copy tried the other choice: the host inputs referred to ``tck`` in shift mode. The
existing ``set_false_path -hold -from tck -to clk_core`` then removes every hold check on them in
shift. Func did not change (+28.6 ps and +31.1 ps at FF), so the buffers stay. A clocked port
would also lose its hold check, which the sign-off command's timing help (section "constrained")
does not allow. That choice was dropped.

To gain setup margin, the hold delay has to move in the layout, not in the constraints. The stem
pair could move onto the branch to ``captured_data[51]``, which would need about 16 ps more there
to clear the 12 ps margin. That alone takes the setup path from +8.8 ps to +90.5 ps at SS. This
was not tried.

Before and after
----------------

OpenSTA 3.1 timed ``build/tpe_top_1ghz/8_final.v`` with the sign-off run's SPEF, the grade's SS
or FF libraries (RVT, LVT, SLVT), and the grade slice's ``9_views`` libraries. It read the
constraints as the sign-off does, after the tree with propagated clocks, one corner per session.
It reproduces the sign-off's +8.8 ps setup. For worst host hold at FF it gives +23.9 ps, against
+24.2 ps at sign-off. A buffer counts as "bypassed" when its cell arcs are set to 0 ps; its wires
and input pin stay. Setup is at SS and hold at FF (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - func, grade SDC
     - shift, grade SDC
     - func, B0 SDC
     - shift, B0 SDC
   * - setup ``[51]`` to ``captured_data[102]``, as routed
     - +8.8
     - +6508.8
     - +8.8
     - +6508.8
   * - the same, stem pair bypassed
     - +90.5
     - +6590.5
     - +90.5
     - +6590.5
   * - the same, all four bypassed
     - +157.5
     - +6657.5
     - +157.5
     - +6657.5
   * - hold ``[51]`` to ``captured_data[51]``, as routed
     - +31.1
     - +31.1
     - +31.1
     - +31.1
   * - the same, stem pair bypassed
     - -3.9
     - -3.9
     - -3.9
     - -3.9
   * - hold ``[40]`` to ``captured_data[102]``, as routed
     - +28.6
     - +28.6
     - +28.6
     - +28.6
   * - the same, all four bypassed
     - +1.1
     - +1.1
     - +1.1
     - +1.1
   * - worst hold from any host input, as routed
     - +23.9
     - +23.9
     - +23.9
     - +23.9

Not checked: a real removal of the buffers with new routes and extraction, and a new layout run.
No sign-off run was made on the B0 files, which are identical to the grade's. The TT corner and
the BIST mode were not timed. Two questions stay open. Why did the functional pass of the ECO
stage leave ``host_req_data[40]`` to ``captured_data[102]`` for the last pass to pad? And would
the timer credit the shared tree on a port path if that path counted from a clock pin rather
than a reference pin?

B0's fix
--------

The cause is in the layout's hold repair, so B0 fixes it there. Every hold repair of B0's clock
tree, routing and ECO stages keeps a setup margin of 30 ps (``flow/b0_repair.tcl``), so that a hold
buffer goes on the branch that needs it and not on a stem that a setup path shares. That alone
was not enough at the top. The adder paths into ``captured_data[102:104]`` still met hold only
with delay on the wires that their setup paths share, and they lost about 60 ps from the routed
estimate to the extracted wires (+23.2 ps estimated, -40.1 ps extracted at the ECO stage). The
top's threshold stage therefore swaps to SLVT up to a setup margin of 25 ps, where the grade
stopped at 5 ps, and it swapped 8 cells. B0's constraints stay byte copies of the grade's.

.. list-table:: Worst setup slack at SS (ps), the layout timer's and the sign-off command's
   :header-rows: 1

   * - Level
     - Grade
     - B0, first layout (no margin in hold repair)
     - B0 as built
   * - top, layout timer
     - +8.9
     - +11.7
     - +25.3
   * - slice, layout timer
     - +39.5
     - +19.2
     - +45.5
