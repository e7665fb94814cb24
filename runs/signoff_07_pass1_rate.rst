Whole sign-off run of the pass-1 rate design
============================================

``make signoff`` (``scripts/signoff.sh``) in a clean clone of commit 368e8d7,
with an empty build folder, on 2026-12-25 from 23:15 to 01:53 UTC the next
day (2 h 38 min), on 15 cores and 47 GB. Each level's whole run was
``signoff run signoff/LEVEL.toml --record``; ``runs/signoff.csv`` holds the
figures that it wrote. A clean clone of the same commit ran CI (``.ci/run``,
empty HOME, at the lowest priority) beside the run's first 37 minutes; its
log ends without an error, but its exit code was not kept. CI on a clean
clone of 1c84b23, the commit that changed the pending key form, passed
(exit 0) in 30 min.
Commit 368e8d7 differs from 4ab2e94, the last change to the flow, in
documents and pictures alone.

The layouts are route-tile-14 (release 1.1's), route-norm-12 and
route-top-30. The top's final DEF is the development build's to the byte (md5
716af3def14be001552a1ab424cf39f1), and the pictures in ``runs/`` came out
unchanged. ``signoff/pending`` held the two rows of the top's setup on
``dma_in_valid`` before the run started (``runs/route_10_pass1_rate.rst``).

Verdicts
--------

``build/signoff-all/verdicts.txt``::

    # commit 368e8d7, runs: signoff run --record, started 2026-12-25 23:15
    flow-partitions              PASS  3 min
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
    signoff-tmu_tile             PASS  26 min
    signoff-tmu_norm             PASS  34 min
    signoff-palisade_tmu         FAIL  120 min
    targets                      PASS  0 min

::

    SIGNOFF PASS tmu_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tmu_norm: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN palisade_tmu (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The top's step fails in the script because its verdict is OPEN, not PASS.
Its one open check is slack, 61 of 63 items passed:

::

    setup/func/SS  fail  -0.008103 ns (at least 0), dma_in_valid to u_dma.in_left[11]$_SDFFE_PP0P_/D;
                         9 of 28720 endpoints miss, by 0.028 ns in all
    setup/bist/SS  fail  the same path and figure

Both items carry the pending row of ``signoff/pending``. The top's five worst
setup paths of the ``clk`` group at SS, in func and bist alike, all start at
``dma_in_valid``: ``u_dma.in_left[11]`` -8.1 ps, ``u_dma.buf_beats[0]``
-4.7, ``buf_beats[3]`` -4.3, ``buf_beats[6]`` -3.8 and ``buf_beats[1]`` -2.4.
The layout check reported the flow's figure of the same path, -1.3 ps in
func and bist, as pending, and passed on every other item. Every other
project step passed: flat timing (72 rows; setup +1.3 ps in func and bist at
SS, hold +9.8 ps at FF, on register paths), the final netlists proved equal to
the RTL, the collar check (3,424 SRAM pins), the scan reach list (the top's 4
synchronizer flops and 216 spare flops off its chains), scan shift through
every chain, the four-state tests and the memory BIST over APB on the RTL
and the routed netlists.

Figures
-------

=============================  ====================  ====================
figure (sign-off)              1.2 (5da1a44)         this run (368e8d7)
=============================  ====================  ====================
setup, SS, tile / norm         +28.0 / +32.1 ps      +28.0 / +29.0 ps
setup, SS, top                 +7.9 ps (bist)        -8.1 ps (func, bist)
hold, FF, tile / norm / top    +10.1 / +9.8 / +9.3   +10.1 / +9.7 / +9.9
static drop, tile / norm       0.216% / 0.221%       0.216% / 0.212%
static drop, top               0.905%                1.004%
workload power, tile / norm    52.77 / 39.51 mW      52.77 / 40.05 mW
workload power, top            457.63 mW             458.59 mW
clock slew, TT, tile / norm    23.1 / 23.5 ps        23.1 / 23.9 ps
clock slew, TT, top            25.5 ps               31.5 ps
mutants, norm (all, control)   28/30, 18/20          29/30, 19/20
mutants, top (all, control)    30/30, 19/20          30/30, 19/20
=============================  ====================  ====================

The tile's figures are release 1.2's, since its layout is the same. Norm's
are route-norm-12's, whose pair-buffer control is new; its workload power
rose by 0.5 mW.

Mutants that survived sign-off's check in this run: tile 90, 96 and 99
(control draw), norm 1 (all) and 103 (control), and top 95 (control, the
tile's ``ld_out_valid`` after reset in ``u_tile2``). Top 18, norm's
``gate_valid_q`` held high in ``drain_pair_end``, was proved equivalent at the
top's ports. After the run, in the same clone, ``make mutants-caught`` caught
all 7 of its written survivors, ``make mutants-open`` found all 4 of its own
surviving all 10 bench runs, and ``make mutants-unit`` caught top 18 in
norm's unit bench (an assertion on gate requests); all three passed.

Plan targets (``make targets``) passed at every level. The top's drop shares:
VDD 1.004% and VSS 0.902% at the top (limit 2.2%); the worst partition net in
all is ``u_tile2``'s VDD at 0.920% (0.710% at its pins, 0.210% its own; limit
3%). SLVT shares: tile 8.8%, norm 10.8%, top 20.0% and the whole chip 12.1%
of logic cells (limit 35%). Logic cells: tile 55,144, norm 79,016, top
105,735, 405,327 in all with four tiles; spare cells 551, 779 and 1,026, all
unused.

After the run, the project's own rows in ``signoff/pending`` took keys without
a colon (``flow/palisade_tmu/timing/setup_*``), since keys with colons are the
sign-off command's. On this run's build, ``make check-route``,
``check-route-bad``, ``flat-timing``, ``flat-timing-bad`` and
``budget-table`` gave the same results with the new form, and a row in the
old form stops the layout check and the flat summary.

Three different attempts at the ``dma_in_valid`` path missed before this run
(route-top-31 to 33 in ``runs/runs.csv``), so route-top-30 stays the top's
layout and the two rows stay pending. No release run of this design was
made.
