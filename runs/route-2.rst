route-2: the top's ports after the power grid, slew repair, and the GDS merge
============================================================================

Three faults of ``route-1`` were traced and fixed. The sign-off figures of this record come from
partial runs (``--only``) of the command on this layout; the whole run follows in its own
record.

The 52 router violations of ``route-1`` stood where port pins met the rails and straps that run
to the die's edge. The pins were placed at the floorplan, before the grid existed, so the pin
placer could not see the straps. The ports are now placed in the grid stage, in the slots that
the straps leave free. The host requests keep their order on M4; the other port groups no longer
fit between the straps on one layer, so they take free slots within their regions (the fill
port and fabric clock on the north end of the spine, the test ports on its south end) in any
order. Detailed routing then closed in seven rounds::

    [INFO DRT-0199]   Number of violations = 2417.
    ...
    [INFO DRT-0199]   Number of violations = 60.
    [INFO DRT-0199]   Number of violations = 0.

Slew was over the 0.32 ns limit on 40 pins at SS (worst ``_22767_/A1``, 0.54 ns). The flow had
repaired slew on the placement estimate alone. The route stage now repairs slew and load on the
global route with 20% and 10% margins, and the ECO stage repeats it on the extracted wires, in
functional mode and then in shift mode, where the scan enable tree is not held constant.
``test_mode`` is constant in every mode, so no repair saw its tree, and an INVx1 drove 90 um of
it at 0.336 ns. The ECO stage takes the case off ``test_mode`` for its slew repair and reads the
constraints again afterwards::

    [INFO RSZ-0034] Found 22 slew violations.
    [INFO RSZ-0039] Resized 73 instances.
    [INFO RSZ-0038] Inserted 97 buffers in 97 nets.

The LVS check found the four mirrored east slices away from their places in the merged GDS. The
merge read the LEF paths as relative to the DEF's folder, did not find the slice's view, and
placed the mirrored copies 176 um off. The merge now takes absolute LEF paths and fails on a
missing LEF.

.. list-table::
   :header-rows: 1

   * - Top
     - route-1
     - route-2
   * - router violations (flow, sign-off routing check)
     - 52, fail
     - 0, pass
   * - pins over the slew limit at SS (sign-off electrical check)
     - 40, worst 0.541 ns
     - 0, pass
   * - LVS (sign-off)
     - fail, east slices not at their places
     - pass
   * - flow setup WNS, hold WNS after the ECO (ps)
     - +52.0, +14.3
     - +79.2, +15.1
   * - sign-off slack check, 54 items
     - pass
     - pass (setup +92.4 ps, hold +14.9 ps)
   * - hold buffers, functional and shift mode
     -
     - 1,537 and 2,137

The structure and crossings checks pass too, once the top's configuration lists its constant
outputs, reserved inputs and the reset pins' crossings into the reset synchronizers. Synthesis
builds each reset mux as an OA222 with a redundant consensus term,
``(!rst_n | !released)``, which case analysis on ``test_mode`` does not cut. The raw reset pins
are then seen to reach the registers that the synchronized resets clear. The configuration lists
this as a crossing of kind ``other`` with its reason. The command lists that entry and does not
prove it, so it stands as a weakness: a stronger fix is a reset mux that synthesis keeps as one
cell.

Not run on this layout: DRC at the top (it had not been run on any top layout), the top's
netlist simulation, power and IR drop, and the whole sign-off run.
