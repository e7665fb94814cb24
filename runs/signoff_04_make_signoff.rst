First make signoff run, the release run
========================================

``make signoff RELEASE=1`` (``scripts/signoff.sh``) in a clean clone of
commit bcd5450, on 2026-12-24 from 03:17 to 06:13 (2 h 56 min) UTC, on 15 cores and
47 GB. Each level's whole run was ``signoff run signoff/LEVEL.toml
--release``: every check with the release bars on top (goals, nothing open,
the figures within 2% of ``runs/signoff.csv``). The command refuses
``--record`` and ``--release`` in one run, since a release compares with a
record that another run wrote; the record is that of the third whole
sign-off (``runs/signoff_03_third_full.rst``).

The run was started twice in the same clone. The first start (03:12, at
commit 7530f38, which passed both flags) built both partitions to GDS and
views (3.5 min), and its sign-off runs stopped at once with ``SIGNOFF ERROR:
CI and releases compare figures with the record; write it in a run of your
own``; it was stopped one minute into the top's flow. The second start, at
bcd5450, whose only change is that flag, took the partitions' layouts from
the first, as make finds their inputs unchanged by content, and built the
top from its floorplan on.

Verdicts
--------

``build/signoff-all/verdicts.txt``::

    # commit bcd5450, runs: signoff run --release, started 2026-12-24 03:17
    flow-partitions              PASS  0 min
    flow-top                     PASS  11 min
    layout-check                 PASS  1 min
    scan-shift                   PASS  0 min
    four-state-rtl               PASS  0 min
    four-state-netlists          PASS  0 min
    flat-timing                  PASS  1 min
    equivalence                  PASS  1 min
    collar                       PASS  0 min
    scan-reach                   PASS  1 min
    bist                         PASS  0 min
    signoff-tmu_tile             PASS  30 min
    signoff-tmu_norm             PASS  41 min
    signoff-palisade_tmu         PASS  135 min
    targets                      PASS  0 min

Partition runs, beside the top's flow at four threads each::

    SIGNOFF PASS tmu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS tmu_norm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top run, at eight jobs::

    SIGNOFF PASS palisade_tmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its levels check read both partitions' runs above (``build/signoff/LEVEL/report.json
says PASS``), and its goals passed: 4,096 plane cycles (at most 4,096), 16,704
BIST cycles (at most 19,999) and a die of 184,884 um2, 543.888 x 339.930 um
(at most 184,884).

Figures
-------

=============================  =================  =================  =================
figure                         tmu_tile           tmu_norm           palisade_tmu
=============================  =================  =================  =================
layout                         route-tile-12      route-norm-9       route-top-9
setup, SS                      +19.4 ps           +34.9 ps           +16.8 ps
hold, FF                       +10.1 ps           +10.0 ps           +9.2 ps
static drop, VDD               0.205%             0.191%             0.740%
workload power, TT             52.42 mW           39.81 mW           456.71 mW
clock slew, TT (limit 60)      24.5 ps            50.8 ps            27.5 ps
mutants, all and control       30/30, 17/20       28/30, 18/20       30/30, 19/20
whole run                      29 min 49 s        40 min 32 s        2 h 15 min
=============================  =================  =================  =================

The layouts' flow figures equal those of route-tile-12, route-norm-9 and
route-top-9 in ``runs/runs.csv`` (cells 55,626, 78,751 and 102,986; flow
setup +21.5, +27.3 and +10.1 ps), and each run's record check passed, so
its figures lie within 2% of the third whole sign-off's.

Project checks
--------------

Each ran once on the routed levels, between the top's flow and the top's run:

==========================  =======  ==============================================
step                        verdict  what it read
==========================  =======  ==============================================
layout check                PASS     every level's routed database (``make check-route``)
scan shift                  PASS     193 chains at the top, 95 to 324 flops, 681 cycles
four-state, RTL             PASS     30,512 checks, none unknown
four-state, netlists        PASS     the routed netlists, 30,512 checks
flat timing                 PASS     69 rows pass, 3 pending (one row in each mode:
                                     norm's ``input_min``, -2.8 ps, as on route-top-9)
equivalence                 PASS     each level's final netlist against the RTL
collar                      PASS     every SRAM pin at every level
scan reach                  PASS     tile 0, norm 0, top 4 flops off every chain
BIST over APB               PASS     RTL and routed netlists
plan targets                PASS     every level, with the drop shares of these runs:
                                     worst partition net 0.945% (``u_tile2`` VDD) of 3%
==========================  =======  ==============================================

The flat summary then counted pending rows as passed ("72 passed, 0
failed"); it now prints them apart (69 passed, 3 pending, 0 failed on the
same reports).

Beside the run
--------------

In the same clone, on the same layouts, while the top's run went on, each at
a lower out-of-memory priority than the run:

* ``make handoff``: ``handoff_check: 51 passed; manifest of 40 files in
  build/handoff/MANIFEST``.
* The top's ``--seed 3`` drc draw, at two jobs: PASS
  (``runs/drc_01_window_draws.rst``).

In the main checkout, the lower-ends attempt of ``runs/route_08_lower_ends.rst``
(its own build) and CI's ``.ci/run`` on a clean clone of commit 28481bd with
an empty HOME, which passed in 43 minutes.
