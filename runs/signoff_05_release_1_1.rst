Release 1.1: recording and release runs
=======================================

``make signoff`` (``scripts/signoff.sh``) in a clean clone of commit 663416c,
on 2026-12-24 from 17:24 to 20:22 UTC (2 h 57 min), on 15 cores and 47 GB. Each
level's whole run was ``signoff run signoff/LEVEL.toml --record``, which
wrote its figures to ``runs/signoff.csv``; the release run (``make signoff
RELEASE=1``) compares with these. The top's whole run took twelve jobs. A
clean clone of the same commit ran CI (``.ci/run``, empty HOME) beside the
run's partition phase and passed in 46 min.

An earlier start at commit 5a237f9 (16:24) built route-top-17, whose bist
setup failed in the layout check and flat timing (-18.6 ps at SS) and whose
scan shift test took the spare flops for scan flops off the chains; its tile
and norm runs passed (32 and 41 min) and it was stopped before the top's run
(``runs/route_09_spare_cells.rst``). 663416c fences the BIST bus registers
and lists spare flops apart in the scan shift test.

Verdicts
--------

``build/signoff-all/verdicts.txt``::

    # commit 663416c, runs: signoff run --record, started 2026-12-24 17:24
    flow-partitions              PASS  4 min
    flow-top                     PASS  17 min
    layout-check                 PASS  1 min
    scan-shift                   PASS  0 min
    four-state-rtl               PASS  0 min
    four-state-netlists          PASS  0 min
    flat-timing                  PASS  1 min
    equivalence                  PASS  2 min
    collar                       PASS  0 min
    scan-reach                   PASS  1 min
    bist                         PASS  1 min
    signoff-tmu_tile             PASS  38 min
    signoff-tmu_norm             PASS  47 min
    signoff-palisade_tmu         PASS  126 min
    targets                      PASS  0 min

Partition runs, beside the top's flow and CI::

    SIGNOFF PASS tmu_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tmu_norm: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top run, at twelve jobs::

    SIGNOFF PASS palisade_tmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

=============================  =================  =================  =================
figure                         tmu_tile           tmu_norm           palisade_tmu
=============================  =================  =================  =================
layout                         route-tile-14      route-norm-11      route-top-18
setup, SS                      +28.0 ps           +32.1 ps           +7.9 ps
hold, FF                       +10.1 ps           +9.8 ps            +9.3 ps
static drop, VDD               0.217%             0.221%             0.905%
workload power, TT             52.84 mW           39.51 mW           457.96 mW
clock slew, TT (limit 60)      23.1 ps            23.5 ps            25.5 ps
port skew                      11.0 ps            7.4 ps             27.5 ps
logic cells (spares apart)     55,144 (551)       77,676 (779)       104,397 (1,026)
whole run                      38 min             47 min             2 h 6 min
=============================  =================  =================  =================

Norm's clock slew fell from 50.8 ps (release 1.0) to 23.5 ps with its SRAMs
on buffers of their own. The figures of each level differ from 1.0's by more
than the record's 2% in slack and area, which is why this run records them.

Project checks
--------------

Every project step passed: the layout check, scan shift (spare flops listed
apart), the four-state test on the RTL and netlists, flat timing (72 rows
pass, 0 pending), equivalence of the final netlists with the RTL, the collar
check, the scan reach list (spares with their own reason), the BIST over APB
and the plan targets with the drop shares (``cells/spares`` at 1.00%, 1.00%
and 0.98%).

Not run in this recording run: the release bars (``--release``), ``make
handoff`` on these layouts, and the window draws of the DRC deck beyond the
whole runs' own. The first two were made by the release run below.

Release run
-----------

``make signoff RELEASE=1`` in a clean clone of commit 39df96e, whose
``runs/signoff.csv`` holds the figures above, on 2026-12-24 from 21:07 to
00:07 UTC (3 h 0 min), on the same machine. Each level's whole run was
``signoff run signoff/LEVEL.toml --release``. The layouts came out the same
to the byte (top DEF md5 61d826ea..., and the GDS hashes that release 1.2's
change stage checks), and every figure equalled the record's.
``build/signoff-all/verdicts.txt``::

    # commit 39df96e, runs: signoff run --release, started 2026-12-24 21:07
    flow-partitions              PASS  4 min
    flow-top                     PASS  12 min
    layout-check                 PASS  1 min
    scan-shift                   PASS  0 min
    four-state-rtl               PASS  0 min
    four-state-netlists          PASS  0 min
    flat-timing                  PASS  1 min
    equivalence                  PASS  1 min
    collar                       PASS  0 min
    scan-reach                   PASS  1 min
    bist                         PASS  1 min
    signoff-tmu_tile             PASS  30 min
    signoff-tmu_norm             PASS  42 min
    signoff-palisade_tmu         PASS  134 min
    targets                      PASS  0 min

The verdicts, with the record check among the items::

    SIGNOFF PASS tmu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS tmu_norm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS palisade_tmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.1 is this run, at commit 39df96e. ``make handoff`` in the same
build after the run (00:13) wrote the hand-off views of the 1.1 layouts and
passed its own check (51 items, a manifest of 40 files). The tools notes list
the warnings of this run.
