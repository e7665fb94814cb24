Second whole sign-off of every level
====================================

Each level of the layouts ``route-tile-8``, ``route-norm-8`` and
``route-top-7`` (built by commit ``ee62acd`` and later, whose changes touch
no layout input) went through every check of the sign-off command in all
three modes, one run a level with ``--record`` (figures in
``runs/signoff.csv``): the tile and norm at four jobs, the top at eight with
three times the tools' time. The first try of norm's run was ended by the
machine running out of memory while a top layout was being rebuilt beside it,
and was started again; the first try of the top's run (on ``route-top-6``)
was stopped when its placement check failed on taps moved out of the fences
(``runs/route_06_v1_rule_and_fences.rst``).

Partitions
----------

.. code-block:: text

   SIGNOFF OPEN tmu_tile (not signed off): 26 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   fail slew/func/TT: 89.473 ps (at most 60), left_q[3][52]$_DFFE_PP_/CLK; 18 of 8031 pins over [open: ...]
   PASS  drc          3 of 3 items passed
         note: the deck ran on 39 of the die's 195 windows; --seed draws others

   SIGNOFF PASS tmu_norm: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ==============  ==============
figure                      ``tmu_tile``    ``tmu_norm``
==========================  ==============  ==============
verdict                     OPEN            PASS
setup slack (worst corner)  +32.6 ps        +27.7 ps
hold slack (worst corner)   +9.7 ps         +10.1 ps
static drop                 0.31%           0.19%
power (workload, TT)        53.9 mW         39.9 mW
clock latency (SS)          206 ps          252 ps
lines / branches            100% / 100%     99.4% / 98.1%
DRC markers judged          0               0
run time                    55 min          60 min
==========================  ==============  ==============

The tile's only open item is the clock slew at the typical corner: 18 pins
of one leaf of the left operand registers read 89.5 ps against 60 ps, in
every mode. The tree aims at 40 ps at the slow corner, and the routed leaf is
slower at TT than the tree builder estimated.

Top
---

.. code-block:: text

   SIGNOFF FAIL palisade_tmu (not signed off): 27 passed; failed: slack; open: levels
   fail pending/setup/func/SS: nothing fails under the pending row palisade_tmu:slack:setup/func/SS: remove the row
   fail pending/setup/bist/SS: nothing fails under the pending row palisade_tmu:slack:setup/bist/SS: remove the row
   fail tmu_tile: build/signoff/tmu_tile/report.json says OPEN [open: listed at the block's level]
   PASS  drc, lvs, ir, clocks, sdc, constrained, exceptions, routing, crossings, macros,
         parasitics, electrical, corners, power, placement, grid, gatesim, mutants, rtl,
         bench, coverage, equiv, structure, design, size, lock, goals

The slack check's only failures are two rows of the pending list that named
the first pass's setup misses; the run read them, and they are now removed.
Setup meets: +18.1 ps at SS in func and bist (the flow read +7.4 ps), hold
+9.6 ps at FF. The deck passed drc on the checked windows (no V1.S.2 marker
left). Static drop 0.81% of the supply at the top (limit 2.2%); with each
partition's own drop, the worst partition net reads 1.05% in all (limit 3%,
``make targets-palisade_tmu``). Power 463.4 mW, coverage 99.2% of lines and
98.1% of branches. The run took 3 h 45 min at eight jobs; it was not repeated
without the stale rows.
