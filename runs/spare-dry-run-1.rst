spare-dry-run-1: ECO-1's patch mapped onto B0's top spares
==========================================================

Before the spare mix was fixed, ECO-1's patch was mapped onto B0's top spares by count and by
place (``make spare-dry-run``, ``flow/spare_dry_run.py``). The patch added 84 cells to the
released top: 8 scan flops of the fabric chain behind a new clock gate, and 75 gates, most of them
AND4, AND5, AO32 and OA211 cells that synthesis chose for the sequence counter and the record's
fields. Each added cell was rewritten in the spare kinds that a metal-only change can use (an AND4
as two NAND2 and a NOR2, an AO32 as a NAND2, an inverter and an AO22, and so on). The new clock
gate cannot be made in metal, so each of its 8 registers took a hold term, an AO22 around the spare
flop with an inverter for the flop's QN. That gives 221 spare cells. Each was given the nearest free
spare of its kind within 50 um of the place where ECO-1 put the cell.

Round 1: the first mix
----------------------

The first mix held three NAND2 a cluster (26 cells, or 28 with fabric flops), on the B0 top's
first spare placement (38 clusters, before commit ``1d7c1ba``)::

    84 added cells, 221 spare cells needed, reach 50.0 um
    kind       needed in reach short farthest um
    ao22           18       10     3        38.0
    ff_fabric       8        6     0        39.1
    inv            65       15    34        46.7
    nand2          81       15    48        42.0
    nor2           38       15    12        48.5
    oai21           7       10     0        20.7
    xor2            4        5     0        24.8
    first to run out: nand2

NAND2 ran out first (48 of 81 short), so the mix took two more NAND2 a cluster.

Round 2: the mix as fixed
-------------------------

With five NAND2 a cluster, on B0's final spare placement (39 clusters, commit ``1d7c1ba`` and
later)::

    kind       needed in reach short farthest um
    ao22           18       12     5        44.0
    ff_fabric       8       12     0        32.2
    inv            65       18    37        42.5
    nand2          81       30    39        41.3
    nor2           38       18    12        47.5
    oai21           7       12     0        32.5
    xor2            4        5     0        28.4
    first to run out: inv

.. list-table:: Round 1 and round 2
   :header-rows: 1

   * - Figure
     - Round 1
     - Round 2
   * - NAND2 a cluster
     - 3
     - 5
   * - Spare cells at the top
     - 1,006
     - 1,160 (3.09% of the final standard cells)
   * - NAND2 short for ECO-1
     - 48 of 81
     - 39 of 81
   * - First kind to run out
     - NAND2
     - INV

Result
------

The mix was fixed after one addition, as planned. ECO-1 as a whole still does not fit in metal: it
needs 221 spare cells within 50 um of the fill master, where about 6 clusters (some 170 cells) lie.
ECO-1 copied whole cones from a new synthesis instead of a minimal change, which is what makes it
large, and the 8 flops behind a new clock gate need 16 more cells for their hold terms. A change of
ECO-1's size would need a base-layer revision or a hand-minimized patch. ECO-2, the change that B1
makes, needs one cluster of each domain (6 spares, ``runs/b1-1.rst``).

Not checked: the decomposition of each master into spare kinds is a count, not a proof, and no
timing of the mapped ECO-1 was estimated. Round 1's placement is not reproducible from a commit,
since its mix was changed before the first commit of B0.
