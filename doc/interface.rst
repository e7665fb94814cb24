PALISADE-TMU interface
======================

This is what can be seen at the ports and registers of ``palisade_tmu``, and
of its partitions ``tmu_tile`` and ``tmu_norm``. Arithmetic is in the
numerics chapter; the reference model gives every expected value.

Top-level ports
---------------

=====================  ===  =====  ======  ====================================
port                   dir  width  clock   function
=====================  ===  =====  ======  ====================================
``clk``                in   1              main clock, 0.851 ns
``rst_n``              in   1      async   main reset, active low
``pclk``               in   1              APB clock, 5 ns, asynchronous
``presetn``            in   1      async   APB reset, active low
``me_valid``           in   1      clk     matrix-engine stream
``me_ready``           out  1      clk
``me_data``            in   512     clk
``me_last``            in   1      clk
``dma_in_valid``       in   1      clk     raw products back (pass 1)
``dma_in_ready``       out  1      clk
``dma_in_data``        in   128    clk
``dma_in_last``        in   1      clk
``dma_out_valid``      out  1      clk     results out
``dma_out_ready``      in   1      clk
``dma_out_data``       out  128    clk
``dma_out_last``       out  1      clk
``apb_psel``           in   1      pclk    APB4 subset, no PPROT
``apb_penable``        in   1      pclk
``apb_pwrite``         in   1      pclk
``apb_paddr``          in   12     pclk
``apb_pwdata``         in   32     pclk
``apb_pstrb``          in   4      pclk
``apb_prdata``         out  32     pclk
``apb_pready``         out  1      pclk
``apb_pslverr``        out  1      pclk
``irq``                out  1      pclk    level, from STATUS and CTRL
``test_mode``          in   1      --      scan test mode, static
``scan_en``            in   1      --      scan shift enable
``scan_in``            in   N      clk/    chain inputs (see the plan, Scan)
                                   pclk
``scan_out``           out  N      clk/    chain outputs
                                   pclk
=====================  ===  =====  ======  ====================================

A stream beat transfers on a rising ``clk`` edge where ``valid`` and ``ready``
are both high. ``valid`` never waits for ``ready``. Once raised, ``valid`` and
the beat stay until the transfer; the design keeps this rule on ``dma_out_``
and expects it on ``me_`` and ``dma_in_``. ``me_ready`` and ``dma_in_ready``
may fall without a transfer.

In functional use ``test_mode`` and ``scan_en`` are 0.

Stream formats
--------------

Pass 0, ``me_`` beat ``n`` of a channel (``n`` = 0 to 2047; row
``r = n div 16``, segment ``s = n mod 16``), element ``m`` = 0 to 7, column
``8s + m``:

===========  =================================
bits         content (BF16)
===========  =================================
127:0        left projection, element m at 16m
255:128      left gate logit, element m at 128 + 16m
383:256      right projection, element m at 256 + 16m
511:384      right gate logit, element m at 384 + 16m
===========  =================================

``me_last`` is high on beat 2047 of each channel. Channels follow each other
with no gap in the stream format.

Pass 0, ``dma_out_``: per channel 4,096 beats, in the order pass ``P`` (0 to
7), group ``g`` (0 to 31), beat ``k`` (0 to 15). Bits ``32t+31:32t`` hold the
FP32 ``out[16P + 4t + (k div 4)][4g + (k mod 4)]``, ``t`` = 0 to 3.
``dma_out_last`` is high on the last beat of each channel.

Pass 1, ``dma_in_`` beat ``q`` (0 to 31) of pair ``p`` holds the FP32 values
of channels ``4q + m`` at bits ``32m+31:32m``; ``dma_in_last`` is high on beat
31. ``me_`` beat ``u`` (0 to 3) of pair ``p`` holds the BF16 output-gate
logits of channels ``32u + m`` at bits ``16m+15:16m``; ``me_last`` is high on
beat 3. ``dma_out_`` beat ``v`` (0 to 15) of pair ``p`` holds the BF16 results
of channels ``8v + m`` at bits ``16m+15:16m``; ``dma_out_last`` is high on beat
15. In pass 1 ``dma_in_valid`` must not wait for transfers on ``me_``.

A ``_last`` flag that is missing from the beat that should carry it, or set
on any other beat, sets STATUS.FRAME_ERR. The design counts beats itself, so
the data is taken as counted.

Registers
---------

APB addresses are byte addresses; every register is 32 bits. Accesses to
registers marked clk go through the clock crossing and take several ``pclk``
cycles (``apb_pready`` low meanwhile, at most 16 cycles).

======  ============  ======  ======  ===========================================
addr    name          access  clock   fields
======  ============  ======  ======  ===========================================
0x000   ID            RO      clk     0x544D5501
0x004   CTRL          RW, I   clk     [0] VARIANT (0 outgoing, 1 incoming,
                                      pass 0 only),
                                      [1] PASS (0 products, 1 norm),
                                      [8] IRQ_DONE_EN, [9] IRQ_BIST_EN,
                                      [10] IRQ_ERR_EN; reset 0
0x008   LENGTH        RW, I   clk     [15:0] channels (pass 0) or pairs
                                      (pass 1); reset 128; 0 is refused
0x00C   COMMAND       WO      clk     [0] START, [1] BIST; exactly one bit
0x010   STATUS        RO/W1C  clk     [0] BUSY, [1] BIST_BUSY, [2] DONE,
                                      [3] BIST_DONE, [4] NAN, [5] FRAME_ERR,
                                      [6] BIST_FAIL (any macro flag set)
0x014   EPSILON       RW, I   clk     FP32, reset 0x3727C5AC (1.0e-5); only a
                                      positive normal number is taken
0x018   BIST_FAIL0    RO      clk     fail flag of macros 0 to 31; reset 0
0x01C   BIST_FAIL1    RO      clk     [9:0] fail flags of macros 32 to 41;
                                      reset 0
0x020   APB_STATUS    RO      pclk    [0] MAIN_RESET
0x100+  GAMMA[n]      RW, I   clk     n = 0..63: gamma[2n] in [15:0],
                                      gamma[2n+1] in [31:16]; reset
                                      0x3F803F80 (1.0 in both halves)
0x200+  BETA[n]       RW, I   clk     as GAMMA; reset 0
======  ============  ======  ======  ===========================================

I: writable only while idle (BUSY and BIST_BUSY low). Unlisted bits read 0
and are ignored on write. GAMMA[n] is at ``0x100 + 4n`` and BETA[n] at
``0x200 + 4n``.

STATUS bits 2 to 5 are sticky and cleared by writing 1. DONE is set when a
job's last beat has left on ``dma_out_``; BIST_DONE when a BIST run ends.
BUSY is set when COMMAND.START is taken and clears on the edge that sets
DONE. NAN is set by a NaN in pass 0 (gate unit) or pass 1 (norm), FRAME_ERR
by a misplaced ``_last``. Each is set no later than DONE of the job that took
the beat.

``irq`` is a level:

    ``(DONE and IRQ_DONE_EN) or (BIST_DONE and IRQ_BIST_EN) or
    ((NAN or FRAME_ERR) and IRQ_ERR_EN)``

It is seen in ``pclk`` three or four edges after a change of any of these
bits. A stream error therefore holds ``irq`` high until both NAN and
FRAME_ERR have been cleared, or IRQ_ERR_EN has.

Transfers that complete with PSLVERR
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of these has no effect, and a read returns 0:

* an address that is not in the table;
* a write to ID, BIST_FAIL0, BIST_FAIL1 or APB_STATUS, or a read of COMMAND;
* a write with ``apb_pstrb`` other than ``4'b1111``;
* a write to CTRL, LENGTH, EPSILON, GAMMA or BETA while BUSY or BIST_BUSY;
* a write of 0 to LENGTH;
* a write to EPSILON of zero, a negative number, a subnormal, an infinity or
  a NaN;
* a write to GAMMA or BETA that holds an infinity or NaN in either half;
* a COMMAND write with none or both of START and BIST, or while BUSY or
  BIST_BUSY;
* an access to a clk register set up one ``clk`` cycle or more after
  ``rst_n`` falls, until APB_STATUS.MAIN_RESET reads 0; one set up earlier
  completes either normally or with PSLVERR (section "Resets in
  mid-transfer").

Where requests meet
-------------------

========================================  =====================================
case                                      outcome
========================================  =====================================
config write while a job or BIST runs     PSLVERR, no effect; the job goes on
STATUS W1C in the cycle a bit is set      the bit is set (set wins)
STATUS read in the cycle DONE is set      either value; order free
COMMAND.START while BIST runs             PSLVERR; BIST goes on
COMMAND.BIST while a job runs             PSLVERR; the job goes on
``me_`` or ``dma_in_`` while BIST runs    ready stays low until BIST ends
``me_`` beats beyond a job's count        ready stays low; not taken
``dma_in_`` in pass 0, or while idle      ready stays low
``dma_out_ready`` low                     results wait in the FIFO; broadcasts
                                          stop once 16 entries cannot be
                                          reserved; nothing lost or reordered
``me_ready`` low in pass 0                the operand store half being filled
                                          is not free yet
``dma_in_ready`` low in pass 1            both pair buffers are full
``me_ready`` low in pass 1                the top's two-beat buffer of gate
                                          logits is full
========================================  =====================================

Resets in mid-transfer
~~~~~~~~~~~~~~~~~~~~~~

* ``rst_n`` falls during traffic: from the eighth ``clk`` edge after the fall
  no stream handshake completes. Beats taken before are discarded with all
  job state. A ``dma_out_`` beat that completes before that edge is a correct
  result. The job ends without DONE; CTRL, LENGTH, EPSILON, GAMMA, BETA,
  STATUS, BIST_FAIL0 and BIST_FAIL1 return to their reset values. An APB
  access to a clk register set up before ``rst_n`` falls, or less than one
  ``clk`` cycle after, completes either normally, served before the reset
  took hold, or with PSLVERR. Every later access to a clk register completes
  with PSLVERR until APB_STATUS.MAIN_RESET reads 0.
* After ``rst_n`` rises, the streams may handshake from the ninth ``clk``
  edge, and APB_STATUS.MAIN_RESET falls within three ``pclk`` edges after
  that. A register access that starts after it reads 0 completes normally.
* ``presetn`` falls during an APB transfer: the transfer is dropped. A write
  in flight may or may not take effect. Jobs and BIST go on. A transfer
  whose setup phase is sampled at ``pclk`` edge 5 after ``presetn`` rises, or
  later, completes normally.
* Minimum lengths: ``rst_n`` 32 ``clk`` cycles, ``presetn`` 8 ``pclk``
  cycles, each with its clock running. Both may be low together, in any order.

Partition ports
---------------

Every functional input and output of a partition is registered at its
boundary inside the partition; ``test_mode``, ``scan_en``, ``scan_in`` and
``scan_out`` are not. ``rst`` is active high and synchronous, from the top's
reset pipeline.

``tmu_tile``:

=======================  ===  =====  ============================================
port                     dir  width  function
=======================  ===  =====  ============================================
``clk``, ``rst``         in   1
``tile_id``              in   2      tied by the top
``fwd_en``               in   1      tied high in ``u_tile0``/``u_tile2``
``bc_in_rd_en``          in   1      left-buffer read, one cycle ahead of data
``bc_in_rd_buf``         in   1      buffer 0 or 1
``bc_in_rd_addr``        in   6
``bc_in_valid``          in   1      broadcast beat
``bc_in_first``          in   1      first beat of a group
``bc_in_last``           in   1      last beat of a group
``bc_in_data``           in   256    four right rows by one segment
``bc_out_*``             out  --     the same fields, one register later
``ld_in_valid``          in   1      row-load word
``ld_in_tile``           in   2      destination tile
``ld_in_buf``            in   1
``ld_in_addr``           in   6
``ld_in_data``           in   256    four left rows by one segment
``ld_out_*``             out  --     the same fields, one register later
``res_valid``            out  1      one FP32 result
``res_data``             out  32
``bist_sel``             in   1      collar select
``bist_ce``              in   2      one per buffer
``bist_we``              in   1
``bist_addr``            in   6
``bist_inv``             in   1      data is the background's inverse
``bist_checker``         in   1      checkerboard background
``bist_cmp``             in   1      compare this read
``bist_clear``           in   1      clear the fail flags
``bist_fail``            out  2      sticky, one per buffer
``test_mode``            in   1
``scan_en``              in   1
``scan_in``              in   TSC    ``TILE_SCAN_CHAINS`` chains
``scan_out``             out  TSC
=======================  ===  =====  ============================================

The tile writes an ``ld_`` word into its buffer when ``ld_in_tile`` equals
``tile_id``. A group has at least 16 beats, so ``bc_in_first`` and
``bc_in_last`` never meet. At ``DEPTH`` below 8 a segment is broadcast over ``8 / DEPTH`` consecutive beats, and the
tile counts the beats from ``bc_in_first`` to pick the elements. ``res_``
carries the 16 results of a group in the order ``k = 4a + b`` (``a`` left row,
``b`` right row), one a cycle with no gap, starting at a fixed latency after
the group's last beat.

``tmu_norm``:

=======================  ===  =====  ============================================
port                     dir  width  function
=======================  ===  =====  ============================================
``clk``, ``rst``         in   1
``raw_valid``            in   1      one ``dma_in_`` beat
``raw_data``             in   128
``raw_end``              in   1      last beat of the job
``raw_free``             out  1      pulse: a pair buffer is free to fill
``gate_req``             out  1      pulse: one more pair can drain
``gate_valid``           in   1      four logits of the draining pair
``gate_data``            in   64
``out_valid``            out  1      one output beat (8 BF16)
``out_data``             out  128
``out_last``             out  1      last beat of a pair
``out_nan``              out  1      with ``out_valid``: this pair saw a NaN
``cfg_wr``, ``cfg_rd``   in   1      gamma and beta access
``cfg_addr``             in   7      0-63 GAMMA[n], 64-127 BETA[n]
``cfg_wdata``            in   32
``cfg_rdata``            out  32     loads on the second edge after the
                                     edge that registers ``cfg_rd``
``cfg_epsilon``          in   32     EPSILON, static during a job
``bist_*``               --   --     as the tile (``bist_addr`` 6 bits)
``test_mode``            in   1
``scan_en``              in   1
``scan_in``              in   NSC    ``NORM_SCAN_CHAINS`` chains
``scan_out``             out  NSC
=======================  ===  =====  ============================================

Norm fills buffer 0 then 1 then 0 again, four pairs each (32 ``raw_`` beats a
pair), and closes a buffer early at ``raw_end``. It pulses ``raw_free`` once
for each buffer whose drain has ended; the top starts with two free buffers
and sends a buffer's beats only when it holds one. Norm pulses ``gate_req``
once for each pair whose statistics are ready, in pair order, so a buffer
drains while its later pairs still fill. The top answers each ``gate_req``
with 32 ``gate_valid`` cycles, with gaps allowed; norm emits one ``out_`` beat
for every two gate cycles at a fixed latency. After the beat with ``raw_end`` has been drained,
norm's counters are back at their reset state for the next job.

Outputs in reset and between beats
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition's own reset sets the flags below, so they can be checked at its
ports without the rest of the top. If ``rst`` is high at a rising ``clk``
edge, each of these outputs is low after each of the next two edges. They are
therefore low through a whole reset, from the second edge after ``rst`` rises,
and for the first two cycles after it falls.

=================  =========  ===============================================
output             partition  note
=================  =========  ===============================================
``bc_out_rd_en``   tile       only with ``fwd_en`` high
``bc_out_valid``   tile       only with ``fwd_en`` high
``ld_out_valid``   tile       only with ``fwd_en`` high
``res_valid``      tile
``raw_free``       norm
``gate_req``       norm
``out_valid``      norm
=================  =========  ===============================================

The ``bc_out_`` and ``ld_out_`` registers are clocked through a clock gate
that ``fwd_en`` enables. In ``u_tile1`` and ``u_tile3``, where ``fwd_en`` is
tied low, they keep their power-up values, and the top leaves them open.

``out_data``, ``out_last`` and ``out_nan`` change only on an edge after which
``out_valid`` is high, or on the edge after an edge with ``rst`` high. Between
beats they hold the values of the last beat, so ``out_last`` stays high after
the last beat of a pair until the next beat. They have no reset and are
undefined until the first beat.
