ir-eco1-1: the ECO top's static drop at 1.25 times full load, with its maps
===========================================================================

The static drop of the ECO-1 top was measured on the working build's ECO top, whose GDS has the
bytes that ``make-signoff-2`` signed off (SHA-256 ``735bd274…``), with the released slice (GDS
SHA-256 ``97477285…``). The limit is 3% per rail for the top and a slice together at 1.25 times
full-load power (Taconite-TPE integration notes, section Static drop).

The working build held no sign-off runs, so two runs were made in ``build/ir-eco1/`` on 4 threads.
The ECO top's ``levels`` check has to find a whole, passing run of the slice on the same GDS, or
the top's power and drop leave the slices' own current out. A probe of ``levels`` alone failed
with ``no run of its own has judged this GDS``, and a run of the slice's ``lock,power,ir`` checks
did not change that. The slice's whole run was therefore made first, beside the ECO top's out
folder, where the ``levels`` check looks for it. Then only the ECO top's ``lock,levels,power,ir``
checks ran. The power and drop checks are those of a whole run.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Commit
     - Wall time
     - Largest process
     - Verdict
   * - slice
     - ``signoff run signoff/tpe_slice.toml -j 4 --out build/ir-eco1/tpe_slice``
     - ``2d10c20``
     - 31 min 1 s
     - 5.7 GB
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ECO top
     - ``signoff run signoff/tpe_top_eco1.toml --only lock,levels,power,ir -j 4 --out
       build/ir-eco1/tpe_top_eco1``
     - ``82388ae``
     - 13 min 28 s
     - 3.6 GB
     - SIGNOFF PARTIAL, 4 passed

Between the two commits only files of the 1 GHz grade were added, and nothing that the slice, the
ECO top or their sign-off configurations use changed. Other jobs shared the machine during both
runs (1-minute load 10 to 16), so the wall times are longer than on a quiet machine.

Lines of the runs::

   tpe_top_eco1  PASS  power   5 of 5 items passed, 333 s
                       note: each tpe_slice counts with the 27.04 mW of its own run
                 PASS  ir      2 of 2 items passed, 805 s
                       drop/VDD: 1.1889 % (at most 1.9), 8.32 mV at u_slice0 (88.128, 68.373)
                       drop/VSS: 0.77371 % (at most 1.9), 5.42 mV at u_slice1 (304.128, 67.989)
                 PASS  levels  1 of 1 items passed, 0 s
                 figures: power_mw=221.94
   tpe_slice     PASS  ir      2 of 2 items passed, 1280 s
                       drop/VDD: 0.43314 % (at most 0.5), 3.03 mV at _52420_ (125.577, 27.27)
                       drop/VSS: 0.42186 % (at most 0.5), 2.95 mV at clkbuf_leaf_117__06327_ (125.442, 27)

Drop at 1.25 times full load
----------------------------

``make ir-drop-eco1 ECO1_SIGNOFF_RUN=build/ir-eco1/tpe_top_eco1
SLICE_SIGNOFF_RUN=build/ir-eco1/tpe_slice`` read both runs' reports::

   VDD: top 1.189% + slice 0.433% = 1.622% at full load, 2.028% at 1.25 times full load (limit 3%)
   VSS: top 0.774% + slice 0.422% = 1.196% at full load, 1.494% at 1.25 times full load (limit 3%)

.. list-table::
   :header-rows: 1

   * - Rail
     - Released top, ``make-signoff-1``
     - ECO top
     - Slice
     - Sum at 1.25 x full load, released
     - Sum at 1.25 x full load, ECO
     - Limit
   * - VDD
     - 1.19%
     - 1.189%
     - 0.433%
     - 2.03%
     - 2.028%
     - 3%
   * - VSS
     - 0.77%
     - 0.774%
     - 0.422%
     - 1.49%
     - 1.494%
     - 3%

Both rails pass with the same margin as the released top. The ECO adds 0.02 mW at full load
(221.94 mW against 221.92 mW), and the worst points are the same slice pins as in the released
top. Given the slice's run as the top's, the check fails as it should::

   FAIL build/ir-eco1/tpe_slice/report.json: the levels check is n/a, so the slices' own power is left out

Maps
----

``make ir-maps-eco1 ECO1_SIGNOFF_RUN=build/ir-eco1/tpe_top_eco1 IR_LABEL="run ir-eco1-1,
82388ae"`` drew ``doc/images/tpe_top_eco1_ir_vdd.png`` and ``tpe_top_eco1_ir_vss.png`` from the
ECO top's 865,064 terminal voltages of each rail, in 2 um squares, with each slice drawn as one
terminal. They match the released top's maps. The worst of the top's own cells lie in the bottom
channel, 5.23 mV (0.75%) on VDD at ``clkbuf_1_0_0_clk_core`` and 4.20 mV (0.60%) on VSS.

Not covered
-----------

- ``make own-checks-eco1`` was not run as a whole here, only its two new targets. A whole
  ``make signoff`` writes ``build/signoff/tpe_top_eco1`` and ``build/signoff/tpe_slice``, which
  the targets read by default.
- The released top's drop was not measured again. Its figures are those of ``make-signoff-1``.
- Power and drop take each SRAM at its estimate and each slice at its own run's 27.04 mW, and the
  activity comes from runs without cell delays.
