handoff-1: the hand-off of both levels, read back
=================================================

The first hand-off was built and read back with ``make THREADS=2 handoff handoff-check`` at
commit ``ac5ccb2``, with ``BUILD_DIR`` set to a folder of its own that held copies of the build of
both levels: the slice of ``signoff-slice-3`` and the top of ``route-4``, 392.256 x 511.920 um.
Both levels passed. The whole run took 5 min 49 s on 2 threads, at most 1.9 GB. No layout stage
ran.

Each level's folder holds the ten files of Taconite-TPE integration notes, section Hand-off, and
a manifest (115.2 MB for the slice, 265.1 MB for the top). The read-back timed only the delivered
files in a fresh session of the flow's timer, with each slice by its delivered LEF and Liberty,
and again in OpenROAD::

    tpe_top.gds: 214 cells, 8 fakeram7_256x32, 64 fakeram_256x64, 8 tpe_slice, empty fakeram7_256x32 fakeram_256x64
    func: read back setup 65.48, hold 14.37 ps (final report 65.5, 14.4), on the layout setup 65.48, hold 14.37
      OpenROAD, not held to the bar: setup 65.68, hold 14.38 (setup +0.20, hold +0.01 against the layout)
    PASS hand-off of tpe_top

.. list-table:: Worst slack over SS and FF (ps)
   :header-rows: 1

   * - Level, mode
     - Final report, setup and hold
     - On the layout
     - Read back
     - OpenROAD
   * - slice, ``func``
     - +21.7, +16.9
     - +21.72, +16.90
     - +21.72, +16.90
     - +32.38, +16.87
   * - slice, ``shift``
     -
     - +3756.16, +16.90
     - +3756.16, +16.90
     - +3756.00, +16.87
   * - slice, ``bist``
     -
     - +21.72, +16.90
     - +21.72, +16.90
     - +32.38, +16.87
   * - top, ``func``
     - +65.5, +14.4
     - +65.48, +14.37
     - +65.48, +14.37
     - +65.68, +14.38
   * - top, ``shift``
     -
     - +1773.16, +14.37
     - +1773.16, +14.37
     - +1791.68, +14.38
   * - top, ``bist``
     -
     - +65.48, +14.37
     - +65.48, +14.37
     - +65.68, +14.38

"On the layout" is the session that wrote each mode's constraints from the final database, with
the flow's own extraction. The read-back equals it to 0.001 ps at both corners in every mode, and
finds the same drivers without parasitics (5 in the slice, 511 in the top, all without loads:
the slices' unread outputs and unused tie cells). The final report times ``func`` only.

Three faults were found on the way and fixed. The timer writes each driving cell with the slow
corner's library, which a session at another corner lacks, so the script takes the library out;
the first pattern for that missed every line, and the check caught all of them. In OpenROAD,
``with_output_to_variable`` runs its body inside a procedure and swallows its errors, so the first
read-back read no constraints at all and reported an infinite slack. The constraints are now read
plainly, the session stops if they create no clock, and the check reads the session's log for
names that match nothing. Make also remade the constraints on every run while they and the views
sat behind one hash, so the constraints now follow the views.

The hand-off reads the final files by content rather than as prerequisites. The stage hashes hold
the build folder's path, and the top's floorplan and grid scripts in the working tree differ from
those of the build, so prerequisites on the final files would have rerun both layouts here. One
make call on the copy that only printed a variable reran the slice's stages from the floorplan, for
a reason not traced. Its results were byte for byte those of the build, and the copy was taken
again.

The check was seen to fail on bad input. A copy of the slice's ``func`` constraints with a load on
``no_such_port`` gave ``[WARNING STA-0366] port 'no_such_port' not found.`` in both timers and
failed the check, and a folder without its SPEF stopped both sessions with exit 1.
``tests/test_handoff.py`` keeps 28 failing cases on a small made-up hand-off.

Not compared, and weak points:

- OpenROAD's figures are not held to the bar. On the slice's worst setup path two gates take one
  net on two inputs, which the flow's timer counts as switching together (10.65 ps in all). On
  ``tdo`` in ``shift`` the flow's timer puts the required time 18.3 ps earlier, about 5% of the
  338 ps arrival at the output's reference pin. Hold agrees to within 0.1 ps.
- The timing models are checked for their pins, units and corners only. No model was timed
  against its netlist, and the typical corner is not timed at all.
- The top's abstract has supply pins only at the ends of its M1, M2, M6 and M8 straps on the east
  and west edges, and none at the bumps. Pin shapes were not compared with the GDS.
- The GDS is a byte copy of the flow's, which the sign-off command judges. It was not checked
  again here, and its 72 SRAMs are empty cells.
- This top is 511.920 um high, 200,804 um2, above the frozen 509.760 um and the die-area goal of
  200,396 um2. The hand-off has to be made again on the layout with channels of 18 rows.
- The hand-off does not tell whether a level's layout is older than the repository's scripts. It
  takes the final files as they are.
