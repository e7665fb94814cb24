Third whole sign-off: route-tile-12, route-norm-9, route-top-9
================================================================

Whole runs of ``signoff run signoff/LEVEL.toml --record`` on the layouts of
commit ff12f1f and its successors, on 2026-12-23: the partitions at four jobs
side by side, the top at eight. A clean clone rebuilt all three DEFs
bit-identical to the ones judged here.

Norm (route-norm-9)
-------------------

::

    SIGNOFF PASS tmu_norm: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +34.9 ps at SS, hold +10.0 ps at FF, static drop 0.19%, 39.8 mW on the
workload, clock slew 50.8 ps at TT (limit 60), mutants 28 of 30 and 18 of 20.
The run took 58 minutes. The drc check ran on 47 of the die's 234 windows.

Tile (route-tile-12)
--------------------

The first run (17:52 to 18:38) passed every check but one::

    FAIL  clocks       15 of 16 items passed, 2523 s
            fail pending/slew/*/TT: nothing fails under the pending row tmu_tile:clocks:slew/*/TT: remove the row
    SIGNOFF FAIL tmu_tile (not signed off): 26 passed; failed: clocks

The run had read ``signoff/pending`` before the row for the old clock slew
miss was removed from it. Nothing else changed, and the rerun passed::

    SIGNOFF PASS tmu_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

===========================  ===================  ===================
figure                       route-tile-8         route-tile-12
===========================  ===================  ===================
verdict                      OPEN (clock slew)    PASS
setup, SS                    +32.6 ps             +19.4 ps
hold, FF                     +9.7 ps              +10.1 ps
clock slew, TT (limit 60)    89.5 ps              24.5 ps
static drop                  0.31%                0.21%
workload power               53.9 mW              52.4 mW
mutants, all and control     29/30, 17/20         30/30, 17/20
===========================  ===================  ===================

Setup is lower than on route-tile-8 because the broadcast data budget went
from 560 to 650 ps; the worst path is still inside the tile. The drc check
ran on 39 of the die's 195 windows.

Top (route-top-9)
-----------------

The top's whole run started at 18:39 and had not ended when this record
was written; its result is added below when it ends.
