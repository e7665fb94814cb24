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

The top's whole run, at eight jobs from 18:39 to 22:17 (3 h 38 min)::

    SIGNOFF PASS palisade_tmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its levels check read both partitions' runs above as PASS on the same GDS.

===========================  ======================  ==================
figure                       route-top-7 (FAIL)      route-top-9 (PASS)
===========================  ======================  ==================
setup, SS                    +18.1 ps                +16.8 ps
hold, FF                     +9.6 ps                 +9.2 ps
static drop at the top       0.81%                   0.74%
worst partition net in all   1.05%                   0.945% (u_tile2 VDD)
workload power               463.4 mW                456.7 mW
clock slew, TT               25.7 ps                 27.5 ps
port register skew           35.5 ps                 25.7 ps (max 42.6)
mutants, all and control     29/30, 19/20            30/30, 19/20
drc windows                  374 of 1,870            374 of 1,870
===========================  ======================  ==================

The drop share in all comes from the plan target check (``make targets``,
with the drop shares, run on a clean clone's identical layouts with these
runs' ir reports): worst 0.945% at ``u_tile2``'s VDD, 0.740% at its pins and
0.205% of its own, against 3%.

Release runs
------------

``signoff run signoff/tmu_tile.toml --release --out build/signoff-release/tmu_tile``
on route-tile-12 reads ``SIGNOFF PASS tmu_tile: 28 passed``. The first norm
release run was ended by the kernel's out-of-memory killer while it ran beside
the top's run (it had been given the higher out-of-memory score so that the
top's run would survive); its second run, alone beside the top's further drc draw, reads ``SIGNOFF PASS tmu_norm: 28 passed``. No
release run was made at the top, since no ``make signoff`` run has completed.
