Mutant survivors of the function checks
=======================================

The last whole sign-off runs left eleven survivors in the mutant check: two at
the top, five in norm and four in the tile. Each one is written into the RTL as
a patch (``tests/cases/mutant_*.patch``). The top bench was run on a patched
copy through the bench runner (``make mutants-caught``, ``make
mutants-open``), and then the sign-off's own bench, coverage and mutant checks
were run for each level alone (``signoff run signoff/LEVEL.toml -j 4 --only
bench,coverage,mutants --out build/mutant-tests/so-LEVEL``). The RTL is
unchanged. Three survivors are
now caught, and eight change nothing that the top's ports can show. By hand,
``make mutants-caught`` took 2.5 minutes and ``make mutants-open`` 8.3 minutes,
each case a build of about a minute and its runs.

Results
-------

==============  ==================  ==================  ==================  ==================
level           all, before         control, before     all, after          control, after
==============  ==================  ==================  ==================  ==================
palisade_tmu    29 of 30 (96.7%)    19 of 20 (95%)      30 of 30 (100%)     19 of 20 (95%)
tmu_norm        27 of 30 (90%)      18 of 20 (90%)      28 of 30 (93.3%)    18 of 20 (90%)
tmu_tile        29 of 30 (96.7%)    17 of 20 (85%)      30 of 30 (100%)     17 of 20 (85%)
==============  ==================  ==================  ==================  ==================

.. code-block:: text

   palisade_tmu: PASS  mutants      2 of 2 items passed, 812 s
     all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
     control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   tmu_norm: PASS  mutants      2 of 2 items passed, 522 s
     all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
     control: 90 % (at least 70), 18 of 20 caught (4 others proved equivalent)
   tmu_tile: PASS  mutants      2 of 2 items passed, 381 s
     all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
     control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The bench still passes every run on the real RTL in Verilator (the sign-off
check and ``make bench-verilator``) and in the project's simulator (``make
bench-sim``, 23 s for all ten runs). Coverage is what it was: the top 99.203%
of lines and 98.107% of branches, norm 99.396% and 98.134% with the same five
branches uncovered, the tile 100% and 100%. The sign-off's RTL simulation time
of the ten runs reads 11.1 s at the top, 12.5 s in norm's run and 15.4 s in
the tile's, against 13.9 s, 12.0 s and 14.5 s before, which is within the
spread that machine load gives. The three checks took 818 s at the top (mutants
812 s, peak 3.8 GB), 525 s for norm (1.4 GB) and 385 s for the tile (1.1 GB).

Caught
------

**Top survivor 4**, ``u_norm.g_lane[0].u_lane.y_sum_q[10]`` inverted. This is
the sum half of the carry-save product ``w2 * s`` of drain step 5
(PALISADE-TMU numerics, Layer norm (pass 1)). An error of 2^10 in a 32-bit product
shows only where the product lies within 1/64 or 1/32 of an F ulp of a step of
the output, and the output of steps 5 and 6 steps about half an F ulp either
side of each BF16 midpoint. Random data land there, on the side that the
error crosses, in about one channel in 10,000.

The norm run now carries six pairs in each of two jobs whose gate logits are
chosen for this (``PAIR_ROUNDING``). For each channel the bench forms ``w2``
with the model's functions, tries every logit from 2^-12 to just below 16 of
either sign, and keeps the one whose exact product lies closest to a step,
within 1/64 of an F ulp where one does and else within 1/8. The model confirms
that the output changes across each chosen step. About a quarter of the
channels land within 1/64:

.. code-block:: text

   norm job 1: 197 rounding-pair channels within 1/64 of an F ulp of a step, 485 more within 1/8
   norm job 4: 183 rounding-pair channels within 1/64 of an F ulp of a step, 479 more within 1/8

Even so, the first version of these pairs caught the mutant in only 4 of the
lane's channels. With the mutant's error applied as a fixed +2^10 and as a
fixed -2^10 instead, each gave about twelve mismatches in lane 0, so the search
was right. The cause is that next to a step a low bit of the carry-save sum
mostly equals the product's own bit (bit 10 is 1 just below a step and 0 just
above it), so an inverted bit nearly always moves the product away from the
step. Only about one near channel in ten catches it, through a carry from the
bits below. With twelve pairs the run shows 13 mismatching channels.

**Norm survivor 23**, bit 12 of ``b & c`` stuck at 0 in an adder of lane 1's
``y`` tree, takes 2^13 off the product when that adder's inputs are 0, 1 and 1
at bit 12. The same pairs catch it, in 12 channels.

**Tile survivor 14**, a node of the drain's leading-zero tree stuck at "not
empty" (level 1, magnitude bits 6 and 5). It changes a result only when the sum
is below 32 units of 2^-18, which random planes never reach. The nan run now
has a pass-0 channel whose projections are zeros or the values of the E4M3
subnormal codes (``m * 2^-9``), with logits of 16 or more so that the gate
passes them whole (PALISADE-TMU numerics, Gate unit (pass 0), rule 4). The products are
a few units of 2^-18 and many sums cancel:

.. code-block:: text

   nan: 5757 results below 2^-13 and 101 zero

The rounding pairs moved the random draws of norm job 4, and with them the
one pair that had rounded ``w1`` up to a power of two in drain step 3. The
branch count stayed at 263 of 268, but for another branch. A further pair now
has one channel's gamma chosen so that the 16-bit by 8-bit significand product
lies within 64 below 2^23, which restores the branch.

Not caught
----------

Each of these changes a partition's ports only in a way that the top never
turns into a difference at its own ports. The tool's proof of equivalence
works on the level alone, with its inputs free, and did not settle them in
time.

==========  ==============================  ====================================================
survivor    change                          why no run at the top shows it
==========  ==============================  ====================================================
top 94      tile 2 drives ``ld_out_valid``  Tile 3 writes the last forwarded row word into its
            high during reset               buffer once more as reset ends. The word is already
                                            there or was lost to the reset, every job loads a
                                            tile's rows before it broadcasts them, and BIST
                                            writes every address first.
norm 1      ``out_last`` goes to 1 between  The DMA reads ``out_last`` only with ``out_valid``.
            output beats                    PALISADE-TMU interface (Partition ports) defines
                                            it only on a beat.
norm 15     ``ready[7]`` inverted           Pair 7's ``gate_req`` leaves before its statistics
                                            are ready. The feed streams pairs 4 to 6 of the
                                            same buffer first (96 gate cycles at least), and
                                            pair 7's statistics are ready 31 cycles after the
                                            buffer closes (5 for the sums, 26 for the stats).
norm 103    ``vn_zero_q`` loads at every    Its one reader, step 7, takes the value loaded at
            step but 5                      step 6. No product lands in the accumulator from
                                            step 5 until step 15, so that value is the same.
                                            The mutant is equivalent.
norm 112    ``token_valid[1]`` set during   One token runs down the drain after reset, with
            reset                           row 0, since the drain row is cleared a cycle
                                            before. An even row only loads the low half of a
                                            beat, which the first real row reloads before any
                                            beat leaves.
tile 90     ``bc_out_rd_en`` high during    The far tile makes one extra buffer read as reset
            reset                           ends. Read data is used only with ``bc_valid``,
                                            and every broadcast beat has a read of its own.
tile 96     ``operand_valid`` not reset     It can differ only in the second cycle of a reset,
                                            while the PEs and the drain are still in reset.
                                            The partition's reset lasts as long as ``rst_n``,
                                            at least 32 cycles.
tile 99     PE (0, 3) ``product_valid``     One stray accumulate after reset. The next group's
            set during reset                first beat replaces the accumulator, and its last
                                            beat the shadow on the edge that the drain loads it.
==========  ==============================  ====================================================

No job runs in the cycles after a reset, since reset clears CTRL and the job
state and a job needs COMMAND.START over APB, so traffic in the first cycle
after reset cannot reach a partition. The bench already applies ``rst_n`` in
pass-0 and pass-1 traffic, during BIST and swept over register transfers, and
none of these mutants fails a run.

A bench on a partition's own ports could see survivors 1 and 90, and the
tile's copy of 94, but only if it checked the outputs during reset and between
beats, which PALISADE-TMU interface does not define. Sign-off would count
such a bench only as an extra bench, and not at a release. None was added.

Open and weak points
--------------------

* The rounding pairs catch the product faults through a few channels each
  (13 and 12 in this seed). Another seed may catch fewer.
* The two simulators see different stimuli from the same seed, because
  several calls take more than one random draw among their arguments and the
  simulators evaluate arguments in opposite orders. Both pass, but the
  mutant kills above hold for the Verilator runs.
* The rounding carry of ``y`` in drain step 5, and the carry-out and rounding
  carry of the ``ve`` addition in the statistics, stay uncovered as before.
* ``make mutants-open`` only shows that the bench misses the eight. The
  reasons in the table above come from reading the RTL, not from a proof.

Partition checks
----------------

The top bench now holds assertions on the ports of every partition instance
(``u_tile0`` to ``u_tile3`` and ``u_norm``) and one on norm's gate requests,
in ``tb/tmu_tb_partition_checks.sv``. The port rules are the ones that
PALISADE-TMU interface (Partition ports, Outputs in reset and between beats)
now states. The RTL is unchanged. "After rst" below means after each of the
two edges that follow an edge with ``rst`` high.

========================  =================================================  ========================================
assertion                 rule                                               fails on (patch, run)
========================  =================================================  ========================================
``a_bc_out_rd_en_reset``  tile: ``bc_out_rd_en`` low after rst, with         ``mutant_tile_bc_out_rd_en_reset``,
                          ``fwd_en`` high                                    workload
``a_bc_out_valid_reset``  tile: ``bc_out_valid`` the same                    ``partition_tile_bc_out_valid_reset``,
                                                                             workload
``a_ld_out_valid_reset``  tile: ``ld_out_valid`` the same                    ``mutant_top_tile2_ld_out_valid_reset``,
                                                                             workload
``a_res_valid_reset``     tile: ``res_valid`` low after rst                  ``partition_tile_res_valid_reset``,
                                                                             workload
``a_raw_free_reset``      norm: ``raw_free`` low after rst                   ``partition_norm_raw_free_reset``,
                                                                             workload
``a_gate_req_reset``      norm: ``gate_req`` low after rst                   ``partition_norm_gate_req_reset``,
                                                                             workload
``a_out_valid_reset``     norm: ``out_valid`` low after rst                  ``partition_norm_out_valid_reset``,
                                                                             workload
``a_out_fields_hold``     norm: ``out_data``, ``out_last`` and ``out_nan``   ``mutant_norm_out_last_idle``, norm
                          keep their values while ``out_valid`` is low,
                          but for the edge after an edge with ``rst`` high
``a_gate_after_stats``    inside norm: a gate request only for a pair whose  ``mutant_norm_ready7_inverted``, norm
                          statistics have finished since its last request
========================  =================================================  ========================================

The five ``partition_*`` patches in ``tests/cases`` set one output in its
reset branch. They exist only as bad inputs, because no survivor reaches those
five rules. ``make partition-checks-bad`` runs all nine patches and passes only
if each one fails a run through the assertion named beside it. Given a wrong
pairing (``PARTITION_CHECK_CASES=partition_norm_raw_free_reset:a_gate_req_reset``)
the target fails as it should.

A failed assertion calls ``$error``, which stops a Verilator run with a
nonzero exit. It is also counted into the verdict, so a run in the project's
simulator ends with BENCH FAIL and exit 1.

Where the checks are compiled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks name signals inside ``dut``, so they are compiled only where
``TMU_PARTITION_CHECKS`` is defined. ``tb/files.f`` defines it for ``make
bench-sim``, and the bench runner for ``make bench-verilator``, the mutant
targets and ``make partition-checks-bad``. Each run prints whether the checks
were compiled, and these targets fail a run whose log does not show them.

The sign-off builds its bench without them, for three reasons. Its design check
refuses a bench that reaches inside the design (item ``bench/inside``). Its
mutant check simulates a flattened copy of the RTL whose nets are renamed, and
its gate-level check a flat netlist in which each partition is an instance
under another name. A hierarchical name that is missing would stop those
builds. With the checks left out, the design check passes:

.. code-block:: text

   signoff run signoff/palisade_tmu.toml -j 4 --only design --out build/mutant-tests/so-design-palisade_tmu
   PASS  design       14 of 14 items passed, 58 s

Its runs print ``partition checks not compiled (TMU_PARTITION_CHECKS
undefined)``, which the project's targets would refuse. The four survivors
that the checks catch are therefore caught only by the project's own targets,
and the sign-off's mutant figures do not count them.

Survivors
~~~~~~~~~

==========  ==============  ===============================================
survivor    before          now
==========  ==============  ===============================================
top 94      open            caught by ``a_ld_out_valid_reset`` (``u_tile2``)
norm 1      open            caught by ``a_out_fields_hold``
norm 15     open            caught by ``a_gate_after_stats`` (pair 7)
tile 90     open            caught by ``a_bc_out_rd_en_reset`` (``u_tile0``)
norm 103    open            open, equivalent by argument only
norm 112    open            open, changes no partition port
tile 96     open            open, changes no partition port
tile 99     open            open, changes no partition port
==========  ==============  ===============================================

Survivors 112, 96 and 99 change registers inside a partition (a drain token,
``operand_valid`` and one PE's ``product_valid``) for a cycle or two during or
after a reset, and the reasons under Not caught still hold at the partition's
ports. An assertion on the register itself would catch each one, but it would
only restate the reset line that the mutant changes, so none was added.

For norm 103, the equivalence checker was run by hand on ``tmu_norm_stats``
alone. The reference was the original RTL, and the candidate was the mutated
RTL after synthesis. Three settings were tried: power-up states matched
freely, a reset on ``rst`` for one cycle, and that reset with the unreset
registers chosen after it. Each ended with no answer (exit 2), after 342 s,
558 s and 592 s. In each, the checker found no relation between the two
``vn_zero_q`` registers that it could prove, and also found no run in which
the outputs differ.

The project's equivalence targets compare a level's netlist with its RTL.
They can't take a mutated copy of the RTL without a change to the synthesis
script, so they were not used. Norm 103 is equivalent by the argument under
Not caught, and is not proved.

Runs
~~~~

.. code-block:: text

   make bench-sim               10 of 10 runs pass, 23.0 s
   make bench-verilator         clean: all 10 runs pass, 52 s
   make mutants-caught          7 of 7 caught, 29 s with the builds of earlier runs
   make mutants-open            4 of 4 survive all 10 runs, 51 s with the builds of earlier runs
   make partition-checks-bad    9 of 9 fail through their assertion, 3 min 14 s

   mutant_top_tile2_ld_out_valid_reset: FAIL  +test=workload +seed=1
   %Error: tmu_tb_partition_checks.sv:36: Assertion failed in tmu_tb.u_tile2_checks.a_ld_out_valid_reset
   mutant_norm_ready7_inverted: FAIL  +test=norm +seed=3
   %Error: tmu_tb_partition_checks.sv:125: Assertion failed in tmu_tb.u_norm_checks.a_gate_after_stats:
     ... gate request for pair 7 before its statistics were done

The nine patches were also run in the project's simulator, each on the run
that catches it. Each ended with exit 1 and BENCH FAIL, and the first error
named the same assertion and instance as in Verilator (``u_tile2`` for top 94,
``u_tile0`` for the patches of every tile, ``u_norm`` for the rest).

The sign-off's own checks were run again for each level, one at a time
(``signoff run signoff/LEVEL.toml -j 4 --only bench,coverage,mutants --out
build/mutant-tests/so-LEVEL``). They build the bench without the partition
checks, and the mutant draws are the same as in the first round, so every
figure is the first round's but for the top's line coverage:

==============  ==================  ==================  =====================  ============
level           all                 control             lines, branches        mutants
==============  ==================  ==================  =====================  ============
palisade_tmu    30 of 30 (100%)     19 of 20 (95%)      99.196%, 98.107%       757 s
tmu_norm        28 of 30 (93.3%)    18 of 20 (90%)      99.396%, 98.134%       508 s
tmu_tile        30 of 30 (100%)     17 of 20 (85%)      100%, 100%             260 s
==============  ==================  ==================  =====================  ============

.. code-block:: text

   palisade_tmu: note: survivor 94 (control): rtl/tmu_tile.sv:191: bit 0 of a constant inverted ...
   tmu_norm: note: survivor 1 (all), survivor 15 (all), survivor 103 (control), survivor 112 (control)
   tmu_tile: note: survivor 90 (control), survivor 96 (control), survivor 99 (control)

The top's lines read 1728 of 1742 (99.196%) against 99.203% in the first
round. The run was made on a checkout in which ``rtl/tmu_seq.sv`` holds a
change that is not part of this record, and the difference was not traced
further. The RTL simulation time of the ten runs
was 15.3 s at the top, 12.9 s for norm and 14.0 s for the tile.

Open and unchecked
~~~~~~~~~~~~~~~~~~

* The sign-off still counts all eight as survivors, because its bench cannot
  hold the partition checks. A bench of a partition's own ports, entered in
  the level's sign-off configuration as an extra bench, would count there,
  though not at a release. None was written.
* In ``u_tile1`` and ``u_tile3`` the three forwarding rules never apply,
  because ``fwd_en`` is tied low, so those checks are vacuous there.
* The reset rules are checked from the eighth ``clk`` edge, when the bench's
  assertion window opens. The first reset lasts past that edge, so it is
  checked from then on, and so is every later one.
* ``a_gate_after_stats`` reads norm's internal names (``rst_q``,
  ``stats_done``, ``stats_pair``, ``request``, ``request_pair``). A change of
  these names in the RTL stops the build, and the runner then exits 2.
* Norm 103 is not proved equivalent, and norm 112, tile 96 and tile 99 stay
  open.
