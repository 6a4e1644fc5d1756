handoff-5: the hand-off of Release 1.3's levels
===============================================

``make -k handoff-check THREADS=2`` ran on the working build at commit ``3da57c2`` and later
(the hand-off rules of ``dc76bcc``), whose B0 and B1 GDS have the same bytes as those of
``make-signoff-4``: ``tpe_slice_b0`` ``be336e1a``, ``tpe_top_b0`` ``f2e61c4c``, ``tpe_top_b1``
``1e368bf8`` (SHA-256, first eight digits). It delivered and read back all eight levels in
29 min 18 s, beside the sign-off runs; the five levels of Release 1.2 were read back again and
passed as in ``handoff-4``.

.. list-table:: Worst slack read back from the delivered files, every mode (ps)
   :header-rows: 1

   * - Level (delivered as)
     - func and bist setup
     - shift setup
     - hold, every mode
     - Verdict
   * - ``tpe_slice_b0`` (``tpe_slice``)
     - +45.48
     - +3,437.62
     - +17.20
     - PASS
   * - ``tpe_top_b0`` (``tpe_top``)
     - +25.28
     - +1,779.90
     - +14.45
     - PASS
   * - ``tpe_top_b1`` (``tpe_top``)
     - +24.80
     - +1,779.90
     - +14.45
     - PASS

These are the layout timer's figures on the delivered netlist, parasitics and constraints, each
within 0.01 ps of the level's final report; the sign-off command's are in the README. OpenROAD
read the same files and is not held to the bar (its shift-mode setup differs by up to 27 ps, as in
``handoff-4``). B1's top holds B0's slice, and its netlist differs from B0's top only in the
connections of the change.
