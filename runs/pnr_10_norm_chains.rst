Norm with 40 scan chains
========================

Norm holds 12,948 flops. With ``NORM_SCAN_CHAINS`` at 28 its chains were 462
or 463 long, over the limit of 350, and its floorplan check failed on them.
The package constant is now 40, so every level was synthesized again. Norm's
``scan_in`` and ``scan_out`` are 40 bits wide and the top's 193 bits. The
norm settings stitch chains 0 to 39.

================  =======  =========  ==========  =====  ===============
level             cells    registers  area um2    SLVT   estimated slack
================  =======  =========  ==========  =====  ===============
``tmu_tile``      50,280   8,031      9,868       3.6%   +2.3 ps
``tmu_norm``      72,830   12,948     13,044      12.3%  +22.4 ps
``palisade_tmu``  56,908   11,821     87,072      11.2%  +3.6 ps
================  =======  =========  ==========  =====  ===============

The tile counts are the same as before. The top's row is its synthesis
against the placed partition views, whose area counts the partitions.

The stitching report splits norm into 40 runs of 323 or 324 flops, and the
floorplan check traces them all from ``scan_in`` to ``scan_out``:

.. code-block:: text

   ok   scan/connected         40 chains traced from scan_in to scan_out, 0 broken
   ok   scan/length            12948 flops; 0 chains over 350
   check_floorplan tmu_norm: all passed

=====================  ================  ================
figure                 28 chains         40 chains
=====================  ================  ================
outline (um)           87.7 x 258.7      87.8 x 258.9
cells after repair     75,592            75,541
worst setup slack      +31.8 ps          +32.8 ps
worst hold slack       -9.1 ps           -9.2 ps
overflow               4                 6
chains                 28 x 462-463      40 x 323-324
floorplan check        chains fail       passed
=====================  ================  ================

The worst norm path is still in the gate lanes
(``g_lane[0].u_lane.logit_q`` to ``gate_q``). The twelve extra chain ends sit
on the south edge with the other scan pins.

Not checked: shift-mode timing of the new chains and the top's scan ports
beyond their constraints, which the early sign-off check reads (next record).
