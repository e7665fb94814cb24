PALISADE-TMU design review
==========================

The plan was reviewed against the requirements alone before design work.
Each row gives a failing case worked through the plan, its severity, the fix
now in the specification and the test or run that covers it. Rows R1 to R11
come from the first review and rows S1 to S3 from a second review of the plan
against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The kit's SRAM models OR each write into the old word and start at X.
       A channel that rewrites an operand-store word with 2.0 over 1.0 reads
       256.0, and March C- fails every bank because words end all ones.
     - The project's own behavioural models for both SRAMs: a write
       replaces the word, read data is X unless the previous edge was a
       read. The kit's models are never compiled.
     - Workload run over four channels with different data in each, so each
       half is rewritten; the BIST run. Both on RTL and netlists.
   * - R2
     - serious
     - ``scan_en`` registered like a functional input. In shift the
       registered copy loads chain bits, clock gates whose test enable comes
       from it drop shift edges (the forwarding registers of a far tile with
       ``fwd_en`` low), and case analysis on the port stops at that flop.
     - Test ports are never registered. ``scan_en`` and ``test_mode`` drive
       buffer trees straight to scan enables, clock-gate test enables and
       reset bypass muxes.
     - Scan shift simulation through every chain at every level, including
       the gated forwarding registers of a far tile; the shift-mode sign-off
       run.
   * - R3
     - moderate
     - The sizing rule picks a depth such as 7, and an 8-element word cannot
       be split into 7 and 1.
     - ``DEPTH`` is 8, 4 or 2, one package constant. Below 8 a segment is
       used over ``8 / DEPTH`` beats.
     - First synthesis cell counts in runs/, with the decision in the plan's
       sizing section.
   * - R4
     - moderate
     - The last row load of a channel reaches a far tile's buffer on the same
       edge as the next channel's first read of that single-port buffer.
     - A row load is written by edge 6 in every placement. The sequencer
       issues the first read of a buffer at least 3 cycles after its last
       load, and the first load at least 2 cycles after its last read, so two
       cycles separate them in every tile.
     - Tile RTL assertion that no buffer is read and written on one edge,
       active in the incoming-variant run at the minimum ``me_`` duty.
   * - R5
     - moderate
     - ``rst_n`` falls and ``me_ready`` clears only after the synchronizer
       and pipeline edges, so beats are taken while reset is asserted and then
       lost, with no stated rule.
     - Reset entry is stated in ``clk`` edges: from edge 8 no stream
       handshake completes. The minimum reset length (32 ``clk`` cycles)
       counts those edges and the ``pclk`` side.
     - Reset run: each reset alone in mid-traffic with every edge checked
       from the stated one until release, an access in the first cycle after
       each reset, minimum lengths alone and together, a random start state.
   * - R6
     - moderate
     - Layer norm from one-pass FP32 sums. A pair with mean 4096 and standard
       deviation 1 gives a variance anywhere from -4 to +6; an all-zero pair
       with epsilon 0 gives NaN.
     - Sums kept as exact integers (equal to sums about the pair's first
       value), so the variance is exact and never negative. EPSILON resets to 1.0e-5 and
       refuses anything but a positive normal number with PSLVERR.
     - Norm run with an all-zero pair, a large-mean pair and an EPSILON
       write of 0, checked against the model.
   * - R7
     - moderate
     - A BIST group that mixes 256-word banks and 64-word buffers on one
       address sequence: at address 64 a buffer's word 0 already holds 1, and
       r0 fails on good macros.
     - Groups of one depth: 12, 12 and 8 operand-store banks, then the ten
       buffers; 16,640 cycles for both backgrounds.
     - BIST run: all 42 pass, ``FIGURE bist_cycles`` under 20,000, an
       assertion of at most 12 active macros, and a run with a stuck bit in
       one macro of each kind that flags exactly those macros.
   * - R8
     - moderate
     - A NaN input rounded to 448, or to code 0x7F, which an integer PE reads
       as 480; the result comes out as 480.0 with nothing flagged.
     - Overflow and infinity saturate to 448. NaN gives the E4M3 NaN code and
       sets STATUS.NAN; each PE carries a NaN flag to the canonical FP32 NaN.
     - NaN run with NaN and infinite projections and gates, checked against
       the model, with STATUS.NAN read over APB.
   * - R9
     - moderate
     - South-row tiles in R0 put their ``res_``, ``bist_`` and ``scan_`` pins
       on the die's south edge with no channel there, and the top can only
       cross tiles vertically on M7.
     - ``u_tile2`` and ``u_tile3`` are mirrored (MX), so every tile's south
       pins face the middle channel.
     - Floorplan check script (pin sides, macro orientation); global route of
       the top with no overflow.
   * - R10
     - moderate
     - No clock plan across levels: with the tile's insertion delay
       unaccounted, hold from the crossbar into a near tile fails by about
       76 ps on about 1,060 bits.
     - The top's tree delivers each partition's ``clk`` pin early by the
       partition's insertion delay, carried into the port budgets. ``res_``
       takes one top register.
     - Flat timing across both levels with extracted parasitics, all three
       modes, setup at SS and hold at FF.
   * - R11
     - moderate
     - The output FIFO was missing from the top's budget: about 40 beats of
       128 bits in flight when ``dma_out_ready`` falls.
     - The FIFO depth (40) is derived from the pipeline and counted in the
       top's cells and floorplan; space is reserved before a group's last
       broadcast (see S3).
     - Backpressure run with long random stretches of ``dma_out_ready`` low,
       no result lost or reordered, and an assertion that the FIFO never
       overflows.
   * - S1
     - serious
     - The SRAMs are clocked, so an address loaded at edge 0 is sampled at
       edge 1 and its data captured at edge 2. With a separate crossbar output
       register, the far PE operand register loads at edge 7, over the limit
       of 6. Row loads reach the far buffers at edge 7 too. Functional and
       throughput tests pass either way.
     - The crossbar is logic between the read register and the near tiles'
       input registers; the pipeline table counts edge 2 for the read register
       and reaches the far PE at edge 6 and the far buffer write at edge 6.
     - Directed pipeline test that issues one broadcast and one row load and
       counts the edges to the far PE operand register and the far buffer
       write.
   * - S2
     - serious
     - ``presetn`` falls just before the ``pclk`` edge where the front end
       loads a write and raises its request. Functional flops sample the
       synchronizer output through their D logic, so some see the reset and
       some miss it; the request can stay high long enough for the main
       domain to write a register that was never addressed.
     - In each domain the synchronizer output passes two more flip-flops
       before it reaches any synchronous reset, and those edges count in the
       reset entry time and the minimum length.
     - Reset run sweeping each reset over every cycle of an APB-to-main
       transfer and reading back every register; the crossings check.
   * - S3
     - moderate
     - Shadow registers counted as output storage: with ``dma_out_ready``
       low the sequencer issues until FIFO and shadows are full, but tiles
       have no stall, so 16 beats enter a full FIFO and are lost. A shadow
       credit instead costs 22 cycles a group and 5,632 a plane.
     - Tiles always drain without stalling and hold no credit. The sequencer
       reserves 16 FIFO entries before a group's last broadcast; group ends
       are at least 16 cycles apart, which keeps the shadows free.
     - Backpressure run with the FIFO assertion, the tile's assertion that
       no shadow is overwritten before it drains, and ``FIGURE plane_cycles``
       of the workload run.
