b1-1: ECO-2 in metal only on B0's routed top
============================================

``make b1-final`` made stepping B1 from B0's routed top in the working build, with B0 at commit
``1d7c1ba`` and B1's flow at ``dfe437c``. The whole sign-off runs are in ``make-signoff-4``.

Finding the change
------------------

ECO-2's RTL (``eco2/rtl.patch`` after ECO-1's) was synthesized as B0's top is, and both netlists
were simulated on the same random values of registers, blocks and input ports
(``flow/eco2_map.py``, which reads the connection dumps of ``flow/eco_dump.tcl`` as ECO-1 did)::

    B0: 38833 cells, ECO-2 netlist: 19504 cells
    changed pins: 2, new registers: 2
      changed u_fill_master.write_data\[84\]/D
      changed u_free_counts.record_pending/D
      new u_fill_master.record_after_reset
      new u_free_counts.threshold_written

Mapping onto spares
-------------------

Each new register's next state was taken apart into its values with the register at 0 and at 1,
and the nets that those need were found in B0 by signature. Each register took a spare flop of
its domain in the nearest cluster that held the cells, and a changed pin took the register's QN
where a pin of its cone could take it::

    u_free_counts.threshold_written: spare_29_ff_core_0, spare_29_aoi21_0 in cluster 29, 23.4 um from record_pending
      reset net5851, write's complement net4085
    u_fill_master.record_after_reset: spare_30_ff_fabric_0, spare_30_oai21_0 in cluster 30, 15.6 um from write_data[84]
      not reset net3598, issue net13407
    u_fill_master.write_data\[84\]/D: AO22(_18619_, 1, net13407, u_fill_master.record_after_reset) in spare_30_ao22_0
    u_free_counts.record_pending/D: _30638_/B2 takes u_free_counts.threshold_written (QN)
    spares used: 6, nets changed: 18

``threshold_written`` is ``AOI21(QN, write's complement, reset)``, where B0 already has the
complement as the QN of the threshold-write register, so no inverter was needed.
``record_after_reset`` is ``OAI21(QN, issue, not reset)``. Bit 84 of the record register takes
``AO22(old data, 1, issue, record_after_reset)`` with a spare inverter for the flop's Q. The AO332
that computes ``record_pending``'s next state takes ``threshold_written`` on the pin that had the
OR of the thresholds, and the OR's gates stay in place unloaded. No cell was added, removed,
moved or resized.

Routing
-------

The 18 changed nets lost their wiring on a copy of B0's routed database. In a scratch design read
from that DEF, every other net, 39,353 of them with the clock nets, became special wiring with its
own shapes, and the router routed the 18 nets among them in 3 s with no violation. Their wiring was
spliced into the patched DEF, and every other net kept B0's wiring byte for byte.

.. list-table:: Changed shapes per layer (``build/tpe_top_b1/8_changed_shapes.rpt``)
   :header-rows: 1

   * - Layer
     - Wires, B0
     - Wires, B1
     - um, B0
     - um, B1
   * - M2
     - 151
     - 155
     - 42.4
     - 54.3
   * - M3
     - 104
     - 124
     - 71.4
     - 94.5
   * - M4
     - 28
     - 36
     - 40.2
     - 69.9
   * - M5
     - 8
     - 16
     - 118.0
     - 113.1
   * - M6
     - 3
     - 7
     - 0.9
     - 1.9
   * - M7
     - 1
     - 1
     - 7.2
     - 48.2
   * - M8, M9
     - 0
     - 0
     - 0
     - 0

B1 has 408 vias on the changed nets (B0 322), 382 um of their wire in all.

Checks on the working build
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock wiring against B0 (``make clock-wiring-b1``)
     - 951 clock nets and 948 clock cells equal, 18 signal nets changed
   * - Flat clock insertion and skew against B0 (``make clock-equal-b1``)
     - ``clk_core`` 593.4 and 59.3 ps, ``clk_fabric`` 303.0 and 18.2 ps, ``tck`` 358.8 and 12.2
       ps in both. 6,955 of 56,283 register clock pins arrive up to 4.47 ps later, from the
       coupling of the rerouted nets to the clock wires beside them
   * - Flat timing (``make flat-timing-b1``)
     - setup +27.5 ps at SS, hold +14.5 ps at FF
   * - Sign-off checks run alone (``--only frozen,equiv,structure,crossings,routing``)
     - all pass: frozen 8 of 8 (ports, pins, pin order, outline, base layers, clock tree, M8 and M9),
       equivalence with the resynthesized ECO-2 netlist 6 of 6, routing 6 of 6
   * - Cells, floorplan, scan shift of 36 chains
     - pass; SLVT 8 cells, gated flops 92.21% at the top
   * - Four-state reset runs of the text, synthesized and final netlists
     - pass, with the bench's checks of both new registers
   * - Netlist BIST at 1 GHz
     - 72 of 72 pass, the planted fault seen at slice 5 bitmap2 alone

Hold needed no spare delay cell: the layout timer's worst hold at FF is +14.5 ps, as in B0.

Not checked here: the whole sign-off runs (``make-signoff-4``); DRC of the windows that hold the
changed nets beyond the sign-off runs' draws (``drc-b1-1``).
