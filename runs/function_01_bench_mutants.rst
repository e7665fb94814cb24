Testbench and mutants at the top level
======================================

The sign-off command ran the top-level testbench and its mutant check on the
RTL of 2026-12-22 (``signoff run signoff/palisade_tmu.toml --only
lock,design,bench`` and ``--only mutants``, -j 8).

Bench
-----

All ten runs passed in 80 s of the check (about 15 s of simulation, the rest
the build):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 31 s
   PASS  bench        14 of 14 items passed, 80 s
   figures: bench_plane_cycles=4096 bench_bist_cycles=16704

Two design findings came out of the bench before that run, and both were fixed
at the cause:

* The incoming run at the minimum ``me_`` duty gave 4,100 cycles a plane. The
  plan allowed the next channel's first beat from four cycles before the
  broadcast began, but the sequencer releases an operand-store half only once
  its last read has issued, two cycles after. The plan now derives the window
  from the release (3,832 cycles, still 53.4%), and the bench offers beats at
  that rate: 4,096 cycles a plane.
* The run from a random start state stopped at time 0 on a norm assertion,
  because the design's assertions were live before reset had reached their
  registers. The bench now turns assertions on at the eighth ``clk`` edge,
  when the plan says reset has reached every register.

Mutants
-------

=============  ==================  ===============  =========
run            all modules         control logic    verdict
=============  ==================  ===============  =========
top, first     24 of 30 (80%)      passed           fails 85%
top, second    29 of 30 (96.7%)    19 of 20 (95%)   pass
tile, first    passed              passed           pass
norm, first    25 of 30 (83.3%)    passed           fails 85%
tile, second   29 of 30 (96.7%)    17 of 20 (85%)   pass
norm, second   27 of 30 (90%)      18 of 20 (90%)   pass
=============  ==================  ===============  =========

The norm's first run was the CI run on the first bench; its second run, on
the improved bench, passed.

The first run left six survivors: the variance rounding carry in the norm
statistics, a low bit of a norm lane sum, the operand-store collars'
background select and the partitions' inverted-data bit, the DMA's norm
buffer count at reset, and the E4M3 NaN decode of one PE against code 0x6F.
Stuck-at faults alone cannot tell the two BIST survivors apart from the good
design, so the SRAM models gained the faults that March C- and the two
backgrounds exist to find: a cell that cannot rise (found only with inverted
data) and a cell that reads 1 while it and its neighbours hold 0 (found only by
the solid background). The workload now carries large E4M3 codes (0x6F and
448) in every lane, and the norm run a pair whose variance rounds up across a
power of two, found by a search with the reference model, and 360 more pairs.

The second run caught all but one:

.. code-block:: text

   96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   survivor 4 (all): rtl/tmu_norm_lane.sv:408: u_norm.g_lane[0].u_lane.y_sum_q[10] inverted
   survivor 94 (control): rtl/tmu_tile.sv:191: ... u_tile2.ld_out_valid

Open: survivor 4 changes an output only when the gated product lands within
about 2^10 of a BF16 rounding midpoint (about one element in 8,192); a
model-driven search for such values, as for the variance carry, is the next
test. Survivor 94 makes a far tile write one stray word into a left buffer
during reset; every job loads its buffers before reading them and BIST starts
with writes, so no port sequence was found that shows it. That is reasoning
from the RTL, not a proof.
