power-2: every pin and net annotated, and the power table
=========================================================

The ratio check (``tests/check_power_ratio.py``, run by ``make power-ratio``) ran the bench's
``workload``, ``idle`` and ``quarter`` tests on the final netlists of both levels, recorded the
activity of each test's measurement window, and analysed power at the typical corner with the
parasitics of both levels. The netlists are route-4's, the same files that power-1 measured. The
run is ``make power-ratio`` at commit ``0a71768`` on a build folder seeded with copies of route-4's
final layouts and the top's extraction, and it took 4 minutes 4 seconds at 4 threads.

Causes and fixes
----------------

The SRAMs' read data had no activity in the analysis although the activity file held it. The
analysis takes a pin's value from the file only when its propagation visits the pin, and it starts
from the ports and from register outputs alone. The SRAM cells have neither a function nor a
register model, so their outputs were never visited, nor were the gates behind them. A netlist of
one SRAM, an inverter and a gate showed the same on the SRAM's output and the three pins behind it.
The analysis now runs in the layout tool's session, which takes the outputs of such cells from the
file. All 1,321,283 signal pins now take their activity from the file, and the 1,582 pins of the
ungated clock trees take theirs from the clock periods, as before.

The nets without parasitics came from the hierarchical link. It kept the top's part and the slice's
part of every net that crosses a slice's edge apart, so neither extraction covered the whole net.
The 1,952 buffers that drive the slices' output ports had no parasitics at all, and 840 drivers in
the top whose nets run into a slice had only the top's part. The other 111 drivers without
parasitics are full-adder ``CON`` outputs that drive nothing, so they have no wire. The netlists
are now linked flat with the slices kept as instances, so that the scopes of the activity file
still match and each crossing net joins both extractions. No driver of a routed net is left without
full parasitics.

Nearly all of the 35 to 39 minutes went into building the netlist simulation (24 minutes, 16 of
them compiling 1 GB of generated code). The simulator of the other netlist checks compiles the same
files in seconds, so the three bench runs and the three recording runs now take 163 seconds
together, and the three analyses 51 seconds. It writes no activity for cells under ``celldefine``
or with timing paths, so the kit's cell models run from copies without either, and the design runs
in two states because the SRAM models drive x between reads. The recording starts at the window, so
the file no longer needs trimming, and the check fails on any pin that is unknown for part of the
window.

Rules of the check
------------------

The check now fails on any pin whose activity is not from the file, on any clock pin off the
ungated tree, on any driver of a routed net without full parasitics, and on any unknown time in the
activity file. The exact set left out is the ungated trees' pins, whose rate is held to the file's
clock ports, and outputs that drive nothing, which are listed by name in each report. Each rule has
a failing case in ``tests/test_power_ratio.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - power-1 (route-4)
     - power-1's activity, new analysis
     - power-2
   * - full-load standard-cell power (mW)
     -
     - 63.83
     - 64.07
     - 64.01
   * - idle, share of full load
     - at most 15%
     - 4.78%
     - 4.78%
     - 4.79%
   * - quarter load, share of full load
     - at most 40%
     - 35.12%
     - 35.12%
     - 35.17%
   * - pins without activity from the file
     - none
     - 28,000 (2.12%)
     - 0
     - 0
   * - drivers without parasitics, with part of them
     - none
     - 2,063, 840 of 315,267 nets
     - 0, 0 (111 drive nothing)
     - 0, 0 (111 drive nothing)
   * - time of the check (minutes)
     -
     - 35 to 39
     -
     - 4.1

The middle column is power-1's activity files analysed by the new script by hand, which separates
the two changes. The read data and the crossing nets add 0.24 mW (0.4%) at full load and about the
same share at idle and quarter load, so the shares hardly move. The new simulator draws the bench's
random data differently, which takes 0.06 mW off full load. From the workload report::

    Sequential           3.739066e-02 3.230575e-04 1.719735e-05 3.773092e-02  45.3%
    Combinational        1.193159e-03 2.679484e-03 4.765723e-05 3.920300e-03   4.7%
    Clock                8.255591e-03 1.408825e-02 1.631540e-05 2.236016e-02  26.8%
    Macro                9.819419e-03 1.830563e-04 9.280800e-03 1.928328e-02  23.2%
    FIGURE parasitic_loadless_drivers 111
    FIGURE parasitic_unannotated_drivers 0
    FIGURE parasitic_partial_drivers 0
    FIGURE activity_saif_pins 1321283
    FIGURE activity_clock_pins 1582
    FIGURE pins_without_file_activity 0

Power table
-----------

The check writes the table to ``power_table.rst`` in its output folder. Standard cells are the
dynamic power of the cells off the clock network, the clock tree is the dynamic power of the
buffers, inverters and gates on it, and leakage is that of all standard cells. The slice row is the
mean of the eight instances. An SRAM is active in a run when its chip enable is high for some of
the window while its clock pin toggles, both taken from the activity file. Each active SRAM counts
at the specification's estimate of 2.0 mW for a 256x64 and 1.2 mW for a 256x32, on top of its
Liberty power, as the specification's section on power says. The estimate columns are estimates,
and the Liberty power comes from the kit's stand-in SRAM model (9.28 mW of it is leakage). All
figures are in mW.

============  ================  ==============  ==========  =======  ===============  ==============  =======  ============
Run           Part              Standard cells  Clock tree  Leakage  SRAMs, estimate  SRAMs, Liberty  Total    Active SRAMs
============  ================  ==============  ==========  =======  ===============  ==============  =======  ============
idle          slice, mean of 8  0.013           0.064       0.009    0.000            1.160           1.246    0 of 9
idle          top's own logic   0.619           1.739       0.019    0.000            0.000           2.377    none
idle          whole block       0.723           2.250       0.091    0.000            9.281           12.345   0 of 72
quarter load  slice, mean of 8  1.522           0.851       0.009    9.200            1.469           13.052   5 of 9
quarter load  top's own logic   1.499           1.937       0.018    0.000            0.000           3.454    none
quarter load  whole block       13.678          8.748       0.086    73.600           11.755          107.866  40 of 72
full load     slice, mean of 8  4.707           2.483       0.008    17.200           2.410           26.809   9 of 9
full load     top's own logic   3.929           2.480       0.017    0.000            0.000           6.426    none
full load     whole block       41.586          22.344      0.081    137.600          19.283          220.895  72 of 72
============  ================  ==============  ==========  =======  ===============  ==============  =======  ============

The judged shares stay those of standard-cell power, SRAMs left out, because the specification sets
the idle and quarter-load targets against full-load standard-cell power. At idle the ungated clock
tree takes 3.39% of full load, the clock gates on it 0.13%, the ungated flops 1.13% and leakage
0.14%.

Not measured
------------

The activity comes from runs without cell delays, so glitches are not counted. A pool bitmap that
is read once in the window counts at its whole estimate, which is why all 72 SRAMs are active at
full load. The two-state mode is marked by the simulator as a trial. The analysis was not repeated
at other corners, and the SRAMs' estimate was not checked against any SRAM model.
