First synthesis
===============

Each level was synthesized alone at ``DEPTH`` = 8 on 2026-12-22, from the RTL
as it stood that evening, with the slow-corner Liberty and the func-mode
constraints: ``tmu_tile`` and ``tmu_norm`` each with their two buffer SRAMs,
and ``palisade_tmu`` with its 32 operand-store SRAMs and the five partitions
as black boxes by their RTL ports (``make synth-LEVEL BOX_PARTITIONS=1``).
The cell counts include the macros and the partition boxes.

Counts at DEPTH 8
-----------------

================  =======  =========  ==========  =====  ========================
level             cells    registers  area um2    SLVT   estimated slack
================  =======  =========  ==========  =====  ========================
``tmu_tile``      50,280   8,031      9,868       3.6%   +2 ps
``tmu_norm``      72,628   12,948     13,019      12.1%  +12 ps
``palisade_tmu``  56,736   11,821     30,220      11.2%  +1 ps
================  =======  =========  ==========  =====  ========================

With four tiles the total is 330,484 cells (330,437 without the 47 macros and
boxes). SLVT makes up 6.8% of the logic cells over all five partitions and the
top, well under the 35% ceiling. The slack is the synthesis estimate of the
layout. Timing with ideal clocks and no repair reads -68 ps at the tile,
-275 ps at norm and -191 ps at the top, so none of the levels has much in hand
for placement.

The RTL was still landing during these runs. Over the hour the norm count moved
between 71,900 and 74,500 (one of those runs missed the clock by 103 ps), and
the top fell from 67,400 to 56,700. The figures here all come from one snapshot
of the RTL, taken at 21:20.

Sizing
------

To apply the sizing rule, the same RTL was synthesized again with ``DEPTH``
set to 4 and to 2 in a scratch copy of ``tmu_pkg``. Norm does not depend on
``DEPTH``.

=======  ========  ========  ============  ========  ================
DEPTH    tile      norm      top           total     from 320,000
=======  ========  ========  ============  ========  ================
8        50,280    72,628    56,736        330,484   +10,484
4        33,689    72,628    56,735        264,119   -55,881
2        26,332    72,628    56,476        234,432   -85,568
=======  ========  ========  ============  ========  ================

``DEPTH`` = 8 is nearest 320,000, which also matches the throughput goal of
4,096 cycles a plane.

What was run
------------

* ``make synth-tmu_tile synth-tmu_norm``, then
  ``make synth-palisade_tmu BOX_PARTITIONS=1``, each with 8 threads (11 to
  34 s, under 0.7 GB).
* ``make early-LEVEL`` on each netlist, for all three modes: lock,
  exceptions, constrained and sdc passed at every level, so each run ended
  PARTIAL. At the top the partitions have no Liberty yet, so paths into and
  out of them were not judged.
* ``make check-config``: the three configurations are valid, and lock and
  design passed at every level.

Not yet checked: equivalence of the netlists against the RTL, and the top
against the partitions' real views.
