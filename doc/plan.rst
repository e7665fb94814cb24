PALISADE-TMU specification
==========================

PALISADE-TMU computes the triangular multiplicative update of a 128-residue
window with 128 hidden channels, in ASAP7 at 1.175 GHz (0.851 ns). For each
channel it forms the 128 x 128 plane

* outgoing: ``out[i][j] = sum over k of L[i][k] * R[j][k]``
* incoming: ``out[i][j] = sum over k of L[k][i] * R[k][j]``

from FP8 E4M3 operands, with exact accumulation and FP32 results. A second
pass normalizes each pair (i, j) across its 128 channels, applies the output
gate and returns BF16. ``L`` and ``R`` are the gated left and right
projections of one channel, stored row-major as they arrive.

Ports, registers and stream formats are in the interface specification
(doc/interface.rst). The bit-exact arithmetic is in the numerics chapter
(doc/numerics.rst), and the reference model in ``model/tmu_model_pkg.sv``
follows it.

Hierarchy
---------

================  ==========================================  ==============
instance          module                                      level
================  ==========================================  ==============
(top)             ``palisade_tmu``                            top
``u_tile0..3``    ``tmu_tile``, one hardened partition        partition x4
``u_norm``        ``tmu_norm``, one hardened partition        partition
``u_gate``        ``tmu_gate`` with 16 ``tmu_sigmoid`` lanes  top
``u_opstore``     ``tmu_opstore``, 32 ``fakeram_256x64``      top
``u_xbar``        ``tmu_xbar``                                top
``u_seq``         ``tmu_seq``, sequencer and credits          top
``u_dma``         ``tmu_dma``, packing and output FIFO        top
``u_apb``         ``tmu_apb``, APB front end (pclk)           top
``u_regs``        ``tmu_regs``, register file (clk)           top
``u_rst``         ``tmu_reset``, both reset trees             top
``u_bist``        ``tmu_bist``, BIST controller               top
================  ==========================================  ==============

Every SRAM sits in a wrapper (``tmu_mem_256x64``, ``tmu_mem_64x256``) that
holds its BIST collar. Clock gates sit in ``tmu_clock_gate`` and
synchronizers in ``tmu_sync``. ``tmu_pkg`` holds the sizes, among them
``DEPTH``.

Sizing
------

The first synthesis at ``DEPTH`` = 8 counts the cells of each level. ``DEPTH``
is then set to whichever of 8, 4 and 2 brings the total (four tiles, norm and
top) nearest 320,000. A word always carries an 8-element segment, so no other
value is allowed. Throughput follows ``DEPTH``: a plane takes
32,768 / ``DEPTH`` cycles. The counts and the decision are recorded in
``runs/`` and in the section below once known.

.. _sizing-decision:

Sizing decision
~~~~~~~~~~~~~~~

The first synthesis at ``DEPTH`` = 8 gave 50,280 cells for a tile, 72,628 for
norm and 56,736 for the top (macros and partition boxes included), 330,484 in
all with four tiles. Trials at ``DEPTH`` = 4 and 2 gave 264,119 and 234,432.
``DEPTH`` stays 8, which is nearest 320,000 and keeps 4,096 cycles a plane.
The run record is in ``runs/first_synthesis.rst``.

Data flow
---------

Pass 0 (products)
~~~~~~~~~~~~~~~~~

The gate unit takes one ``me_`` beat a cycle at most. A beat holds one
8-element row segment of the left projection with its gate logits and the
same segment of the right projection with its gate logits, all BF16. Sixteen
lanes compute ``sigmoid(gate) * projection`` and round to E4M3. The left word
(8 codes, 64 bits) goes to a left bank and the right word to a right bank of
the operand store half that is being filled.

The operand store has two halves of 16 ``fakeram_256x64`` banks each, eight
for the left plane and eight for the right. Row ``r`` segment ``s`` of a plane
lives in bank ``(r + s) mod 8`` at address ``16 * (r div 8) + s``. So the 8 x 8
block of rows ``8q..8q+7`` and segments ``t`` is one access at one address
across all eight banks, and eight segments of one row are one access with
eight addresses. Channel ``c`` uses half ``c mod 2``.

Each cycle of a channel the sequencer issues one broadcast read (right plane)
and, about one cycle in eight, one row-load read (left plane). The crossbar
undoes the skew and, in the incoming variant, transposes the block, so both
buses carry "four rows by one segment" words of 256 bits (row ``b`` in bits
``64b+63:64b``, element ``m`` of the segment in bits ``8m+7:8m`` of that row).
In the incoming variant "row ``i``" means column ``i`` of the stored plane.

Each tile holds four left rows per pass in two ``fakeram7_64x256`` buffers.
Pass ``P`` (0 to 7) covers left rows ``16P..16P+15``, rows ``16P+4t..16P+4t+3``
in tile ``t``. Buffer 0 holds passes 0 to 3 and buffer 1 passes 4 to 7, at
address ``16 * (P mod 4) + s`` for segment ``s``. Within a pass the sequencer
broadcasts the 128 right rows in 32 groups of four, each group as 16 segment
beats. Every tile reads its left word for the same segment on the same beat.
PE ``(a, b)`` of tile ``t`` (``a`` the left row, ``b`` the right row) sums
``DEPTH`` products a cycle into its accumulator. After the group's last beat
the sum is copied to the PE's shadow register, and the tile drains its 16
shadows through one FP32 converter, one result a cycle, on ``res_``.

Per channel: 8 passes x 32 groups x 16 beats = 4,096 beats at ``DEPTH`` = 8.

The DMA stream logic takes one result from each tile in the same cycle and
packs them into one 128-bit beat, tile ``t`` in bits ``32t+31:32t``. Beat
``k`` (0 to 15) of group ``g`` in pass ``P`` holds
``out[16P + 4t + (k div 4)][4g + (k mod 4)]`` for ``t`` = 0 to 3.

Pass 1 (norm)
~~~~~~~~~~~~~

Raw products return on ``dma_in_``, channel-major per pair, 32 beats of four
FP32 per pair. The top passes them to ``u_norm`` unchanged. Norm converts each
value to an exact fixed-point number, fills a pair buffer and forms the pair's
sums about its first value while it fills. When a pair is complete its
statistics (mean, variance and ``rstd``) are computed once, in a sequential
unit. Two pair buffers of four pairs take turns to fill. A pair drains as soon
as its statistics are ready, while the later pairs of its buffer still fill,
and a buffer is free to fill again once its last pair has drained.

Output-gate logits arrive on ``me_``, 32 BF16 per beat, four beats per pair in
channel order. The top holds them and, for each pair that norm reports ready,
passes them on four a cycle for 32 cycles. Norm drains the pair in lockstep:
every two gate cycles it reads one 256-bit word (8 values), applies
``(x - mean) * rstd * gamma + beta``, multiplies by ``sigmoid(gate)``, rounds to
BF16 and sends one 128-bit beat. So pass 1 runs one pair per 32 cycles.

Pipeline and cycle budgets
--------------------------

Broadcast and row-load paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges count from the sequencer's address register, edge 0. The SRAMs are
clocked: an address that loads at edge 0 is sampled at edge 1, and its data is
captured at edge 2. The crossbar is logic between the read register and the
tile input registers, with no register of its own.

====  ==========================================  ===========================
edge  broadcast and row-load data                 left-buffer read address
====  ==========================================  ===========================
0     sequencer address register                  sequencer register
1     SRAM samples the address                    top stage register
2     read register (after the half select)       near tile input register
3     near tile input register                    near buffer samples; forward
4     near PE operand register; forward register  far tile input register
      near buffer write sample (row load)
5     far tile input register                     far buffer samples
6     far PE operand register;                    (data at far PE, edge 6)
      far buffer write sample (row load)
====  ==========================================  ===========================

The limit of six cycles from an operand-store address to a PE operand register
holds for all four tiles, and a row-load word is written into its buffer by
edge 6 in every placement. The left-buffer address travels one cycle ahead of
the data on its own bus fields (``bc_in_rd_*``), so left and right operands
meet at the PE operand register.

Buffer hazards
~~~~~~~~~~~~~~

Each tile buffer is single-port. A buffer read issued at cycle ``T`` is
sampled at ``T+3`` (near) or ``T+5`` (far), and a row load issued at ``T`` is
written at ``T+4`` or ``T+6``. The sequencer keeps two rules, which give at
least two cycles between a write and a read of one buffer in every tile:

* the first read of a buffer is issued at least 3 cycles after the last row
  load into it;
* the first row load into a buffer is issued at least 2 cycles after the last
  read of it.

PE pipeline
~~~~~~~~~~~

==========  ==================================================================
edge        stage
==========  ==================================================================
X           PE operand registers (left word from the buffer, right word from
            the tile input register)
X+1         decode, 4 x 4 significand products, sign applied (9-bit two's
            complement), shift amount and NaN flag for each of DEPTH terms
X+2         alignment into the 44-bit field and carry-save tree of DEPTH terms
            to two vectors
X+3         4:2 accumulate into the carry-save accumulator; on the group's
            last beat the total goes to the shadow registers
X+4..X+7    drain: select one shadow, carry-propagate add, normalize, round;
            FP32 result in the ``res_data`` register
==========  ==================================================================

X is edge 4 in a near tile and 6 in a far tile. The first result of a group
leaves a far tile at edge 13 after the issue of the group's last beat, and a
near tile at edge 11. The carry-save arithmetic follows the chapter "Basics of
computer arithmetic", section on carry-save addition and multi-operand adder
trees.

DMA output path and FIFO
~~~~~~~~~~~~~~~~~~~~~~~~

``res_`` of each tile takes one top register in the middle channel. The near
tiles' results take two more registers so that all four tiles align, and the
packer writes the beat into the output FIFO, whose head register drives
``dma_out_data``. The first beat of a group can leave at edge ``L`` = 17 after
the issue of the group's last broadcast beat, the last at edge 32.

Tiles never stall: a tile always drains its 16 shadows in the 16 cycles after
a group ends, and group ends are at least 16 cycles apart, so the shadows are
always free and hold no credit. The sequencer instead reserves FIFO space: it
issues a group's last broadcast beat only when 16 FIFO entries are free of
reservation, and reserves them. An entry is returned when its beat leaves on
``dma_out_``. In pass 1 a pair's gate stream likewise starts only with 16
entries reserved. So the beats in flight never exceed the FIFO depth, and the
FIFO cannot overflow, whatever ``dma_out_ready`` does.

FIFO depth: at full rate a reservation is made every 16 cycles and held until
the beats leave, from edge 17 to edge 32 after it. When group ``g + 2``
reserves, group ``g`` still holds 2 entries and group ``g + 1`` holds 16.
A returned entry reaches the credit counter three edges after its beat
leaves, and one more edge passes before the reservation, so 36 entries keep
the broadcast running without a gap. The design uses 40 entries, which
leaves 4 spare. The FIFO is built of flip-flops
(5,120 bits) because all 42 SRAMs are assigned.

Channel schedule and me\_ duty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let channel ``c`` issue its broadcasts at cycles ``B`` to ``B + 4095``.

* Buffer 1 row loads for ``c`` (256 words, passes 4 to 7) start 2 cycles after
  channel ``c - 1`` last read buffer 1, at ``B + 1``, and end by ``B + 256``.
* Buffer 0 row loads for ``c + 1`` start 2 cycles after ``c`` last reads
  buffer 0 (``B + 2049``) and must end 3 cycles before ``c + 1`` starts, so
  the first is issued at ``B + 3838`` at the latest.
* A ``me_`` beat accepted at edge ``A`` is written into the operand store at
  edge ``A + 5``. In the incoming variant the first row load needs the whole
  left plane, so the last beat of ``c + 1`` must be accepted by
  ``B + 3833``. Half ``(c + 1) mod 2`` is released once channel ``c - 1``'s
  last read has issued (a group's last beat can wait for FIFO space, so the
  release follows the issue, not a fixed time), and the first beat of
  ``c + 1`` is accepted from ``B + 2``.

The next channel's 2,048 beats must therefore arrive within a window of 3,832
cycles: a ``me_`` duty of at least 53.4% (2,048 / 3,832). Below it the sequencer waits for the
row loads, and plane time grows by the shortfall. The outgoing variant uses
the same rule.

Norm pass budget
~~~~~~~~~~~~~~~~

A pair fills in 32 cycles. Its statistics unit finishes within 32 cycles of
the pair's last beat, so it keeps up with the fill. A buffer of four pairs
drains in 128 cycles, as fast as the other fills. At full rate on all three
streams the turnarounds fit inside the other buffer's 128 cycles:

* a pair's gate request leaves norm the cycle after its statistics, and its
  first gate cycle reaches norm's drain 9 cycles later (the top's three-stage
  request pipe, the gate feed and the two-stage gate pipe), so a buffer's last
  pair has drained within 32 + 10 + 32 = 74 cycles of the buffer's last beat;
* from the end of that drain to the first beat of the buffer's next fill is 7
  cycles (``raw_free``, its two stages in the top, ``dma_in_ready``, the input
  registers and norm's boundary register).

A buffer is therefore free again 81 cycles after its last beat at the latest,
before the other buffer has filled. A buffer fills and drains at once: writes
and reads each come at most every other edge, and a write that meets a read of
the same buffer waits one edge while its word is held, so no buffer sees a read
and a write on one edge.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every functional partition port is registered inside, so on the partition
side a port is one buffer and a short wire. A budget is the time that the top
may take outside the partition, counted from the partition's mean register
clock (midway between early and late arrival): for an input the latest
arrival at the pin, for an output the part of the period that the top uses
after the pin. The partition is closed against it in its own SDC, and flat
timing holds every pin of every copy to it in func, bist and shift, at SS for
the upper end and at FF for the lower end.

A partition's timing view leaves the top whatever its inside paths do not
use. The top's repair therefore holds each partition pin to its budget less
15 ps (``flow/partition_budgets.tcl``), or it spends the partitions' spare
time and its side drifts past the budget from one layout to the next: in
route-top-8, without this, the tiles' row load data took 628 ps and a fail
flag 469 ps.

The budgets were derived from the worst copy in flat timing of route-top-7,
where the top's side had not yet been held to any budget, and each keeps a
margin for the top's next layout. In route-top-9 every pin of every copy
holds its budget.

===================================  =========  ===========  ===========  ======  ===========
port group                           budget ps  top-7 worst  top-9 worst  margin  inside left
===================================  =========  ===========  ===========  ======  ===========
tile ``bc_in_data``                  650        643.1        566.9        83.1    20.0
tile ``ld_in_data``                  600        573.0        502.6        97.4    37.3
tile ``bc_in_``, ``ld_in_`` control  560        507.6        404.4        155.6   50.0
tile ``bist_`` inputs, ``rst``       560        366.4        327.3        232.7   44.8
tile ``bc_out_``, ``ld_out_``        280        248.8        216.5        63.5    244.7
tile ``res_``                        420        392.7        314.6        105.4   237.4
tile ``bist_fail``                   380        354.5        317.1        62.9    210.8
tile ``scan_in``, func               519.1      491.5        367.5        151.6   85.6
tile ``scan_out``, func              612.7      581.1        600.0        12.7    43.3
tile ``scan_in``, shift              5500       4906.4       4782.4       717.6   4253.7
tile ``scan_out``, shift             5500       4996.0       5014.9       485.1   4305.0
norm inputs                          560        525.0        458.6        101.4   43.0
norm outputs                         440        412.8        365.1        74.9    97.9
norm ``scan_in``, func               340.4      270.3        263.2        77.2    180.7
norm ``scan_out``, func              340.4      263.6        267.9        72.5    113.7
===================================  =========  ===========  ===========  ======  ===========

"Inside left" is the partition's own setup slack at SS on the worst path of
the group, with the budget as its external delay (route-tile-12,
route-norm-9). Scan budgets in func and bist are 61% and 72% of the period
at the tile's inputs and outputs, 40% at norm's; in shift 55% at the tile
and 50% at norm, against the top's 45% at its own pins. The func scan paths
are timed because the scan flops' test inputs keep their setup arcs with
``scan_en`` held low.

Lower ends. Every input has ``-min 0`` but the tile's broadcast and row load
data, which have ``-min 20``. Every copy's data reaches those pins at least
32 ps after the mean clock at FF, from the near tile's forwarding registers
across the channel, and with ``-min 0`` the tile's hold buffers on these 512
pins took the setup side's 60 ps: at 650, 660 and 670 ps its repair ended
between -1.3 and +1.5 ps (route-tile-9 to 11), and at 650 with ``-min 20``
at +21.5 ps (route-tile-12). Outputs have ``-min 0``. In route-top-9 two of
norm's scan inputs arrived 2.8 ps before its mean clock at FF, because the
top's repair held only the upper ends. The top's hold repair now also holds
the scan inputs of every partition to their lower end plus 15 ps
(``partition_lower_end_margin``). Data inputs are left to the partitions'
views, since holding them cost the tiles' broadcast paths their setup margin
(run record "Lower ends of the partition input budgets at the top"). The
repair counts each partition's mean clock from its final figures, less the
arrival at its clock port's loads (the SDC's driving cell, 14.6 ps in the tile
and 3.2 ps in norm at SS).

The least margin of each group over every copy and mode in flat timing of
route-top-30 (the whole run at 368e8d7), upper end at SS and lower end at FF
(``make budget-table``; norm's scan ports in shift have a 5000 ps budget):

===================================  =========  =========  ============================================  ========  =========  ===========================================  =======
port group                           budget ps  SS margin  least at                                      lower ps  FF margin  least at                                     untimed
===================================  =========  =========  ============================================  ========  =========  ===========================================  =======
tile ``bc_in_data``                  650        92.0       u_tile2 bc_in_data[125] (func, bist, shift)   20        25.8       u_tile1 bc_in_data[152] (func, bist, shift)  0
tile ``ld_in_data``                  600        96.3       u_tile2 ld_in_data[233] (func, bist, shift)   20        13.7       u_tile1 ld_in_data[24] (func, bist, shift)   0
tile ``bc_in_``, ``ld_in_`` control  560        213.8      u_tile2 bc_in_rd_addr[5] (func, bist, shift)  0         32.3       u_tile0 ld_in_addr[1] (func, bist, shift)    0
tile ``bist_`` inputs, ``rst``       560        235.2      u_tile1 bist_addr[5] (func, bist, shift)      0         30.6       u_tile2 bist_addr[4] (func, bist, shift)     0
tile ``bc_out_``, ``ld_out_``        280        68.7       u_tile2 ld_out_addr[2] (func, bist, shift)                                                                      1066
tile ``res_``                        420        97.5       u_tile2 res_data[16] (func, bist, shift)                                                                        3
tile ``bist_fail``                   380        51.7       u_tile2 bist_fail[1] (func, bist, shift)                                                                        0
tile ``scan_in``, func               519.1      159.8      u_tile2 scan_in[14] (func, bist)              0         44.8       u_tile2 scan_in[21] (func, bist)             0
tile ``scan_out``, func              612.7      28.0       u_tile0 scan_out[7] (func, bist)                                                                                0
tile ``scan_in``, shift              5500       725.8      u_tile2 scan_in[14] (shift)                   0         44.8       u_tile2 scan_in[21] (shift)                  0
tile ``scan_out``, shift             5500       500.4      u_tile0 scan_out[7] (shift)                                                                                     0
norm inputs                          560        73.1       u_norm bist_addr[5] (func, bist, shift)       0         29.2       u_norm raw_data[114] (func, bist, shift)     1
norm outputs                         440        54.9       u_norm bist_fail[1] (func, bist, shift)                                                                         0
norm ``scan_in``, func               340.4      66.5       u_norm scan_in[6] (func, bist)                0         22.8       u_norm scan_in[30] (func, bist)              0
norm ``scan_out``, func              340.4      47.4       u_norm scan_out[4] (func, bist)                                                                                 0
norm ``scan_in``, shift              5000       311.2      u_norm scan_in[6] (shift)                     0         22.8       u_norm scan_in[30] (shift)                   0
norm ``scan_out``, shift             5000       292.1      u_norm scan_out[4] (shift)                                                                                      0
===================================  =========  =========  ============================================  ========  =========  ===========================================  =======

Every port of every copy holds both ends of its budget. Untimed pins are the
forwarding outputs of ``u_tile1`` and ``u_tile3``, whose ``fwd_en`` is tied
low, three ``res_valid`` pins and one bit of norm's ``cfg_epsilon``.

Clocks
------

========  =========  ===============================  =========================
clock     period     source                           domain
========  =========  ===============================  =========================
``clk``   0.851 ns   chip, south edge                 datapath, registers, BIST
``pclk``  5.0 ns     chip, south edge, asynchronous   APB front end, ``irq``
========  =========  ===============================  =========================

In shift mode both clocks run at 10 ns from the tester. The partitions have
``clk`` only.

Each partition builds its own tree. The top's tree delivers each partition's
``clk`` pin early by that partition's insertion delay, read from its own run
and Liberty view, so boundary registers on both sides see the same mean
arrival. SRAM clock pins hang on the register tree, not on a macro tree.
Flat timing across both levels checks the result in every mode.

The tree is built in this order at the top:

* The clock enters on the south edge below the channel between ``u_tile2``
  and ``u_tile3``, which is between 227 and 247 um of wire from all five
  partition clock pins.
* The partitions' and SRAMs' clock pins are taken off the net, and the tree is
  built over the top's registers alone.
* Each SRAM gets a clock buffer of its own beside it, fed from the parent net
  of its nearest register's leaf, so that its 25 fF pin neither slows that
  leaf nor arrives late.
* Each partition pin gets a chain of repeaters from the clock port along an L
  through the channels, one every 50 um. The target arrival at the pin is the
  top's mean register latency less the partition's own mean latency (from its
  final figures). Where the latest partition cannot be reached in time, the
  top's tree waits behind pad buffers at its root. The other pins are padded
  up to their targets within 6 ps.

The chains leave the top's tree at the port, so the paths between the top and
a partition share no clock path and carry the full 5% derate of both
latencies. On the worst boundary path of route-top-9 (flat timing, func, SS:
a ``u_tile1`` scan register to the top's ``scan_out[96]``, slack +83.1 ps)
the launch clock arrives at 525.8 ps late and the capture reference at
457.2 ps early: 25.0 and 24.1 ps of derate, 49.1 ps in all, with no
reconvergence credit. The port budgets count from the mean of early and late
arrival, so the top's side carries the derate of its launch clock and the
partition's own run the derate of its capture clock. The derate is inside
the measured figures of both sides, and none of it is taken from the
margins.

Clock gates: the forwarding registers of a tile are clocked through a
``tmu_clock_gate`` enabled by ``fwd_en``. The far tiles have ``fwd_en`` tied
low, which keeps about 530 registers still. Every clock gate takes
``scan_en`` on its test enable, straight from the port.

Crossings
---------

All crossings are between ``clk`` and ``pclk`` and sit in ``tmu_apb`` and
``tmu_regs``:

* APB requests: a four-phase request/acknowledge handshake, each direction
  through a two-flop ``tmu_sync``. Address, write data and write flag are
  held stable while the request is high; read data and the error flag are held
  stable while the acknowledge is high.
* ``irq``: the register file's interrupt level (interface specification,
  section "Registers") through a ``tmu_sync`` into ``pclk``, then a register.
* Main reset state into ``pclk`` (APB_STATUS.MAIN_RESET) through a
  ``tmu_sync``.

Resets
------

Both resets are active low, asserted asynchronously and released
synchronously. Each goes through a ``tmu_sync`` with an asynchronous clear
(two flip-flops) and then through two plain flip-flops, so that a fall of the
synchronizer output that lands near a clock edge resolves before it reaches
any synchronous reset load. All other registers reset synchronously and are
scannable. In ``test_mode`` the synchronizer is bypassed by the reset pin.

Main domain. After the two entry flip-flops the reset runs through a pipeline
of equal depth to every register: two top stages and then the partition's
boundary register (``rst`` is registered inside each partition). The top's own
registers take a third top stage so that they leave reset on the same edge.

Counted in ``clk`` rising edges with the clock running, after ``rst_n`` falls:

* by edge 7 every main-domain register has loaded its reset value;
* from edge 8 until reset ends, ``me_ready``, ``dma_in_ready`` and
  ``dma_out_valid`` are low, so no stream handshake completes. Beats that
  complete earlier are discarded by the reset.

After ``rst_n`` rises, the main domain leaves reset by edge 9: from then the
streams may handshake. ``rst_n`` must stay low for at least 32 ``clk``
cycles. That covers the 8 entry edges and lets the ``pclk`` domain, three
``pclk`` edges later, see the main reset and end a pending register access.

APB domain. After ``presetn`` falls, by ``pclk`` edge 4 the front end is in
reset: ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and ``irq`` are low and
no transfer completes. After ``presetn`` rises it leaves reset by edge 5.
``presetn`` must stay low for at least 8 ``pclk`` cycles.

Each reset alone leaves the other domain running. Under the main reset alone,
an APB access to a main-domain register set up before ``rst_n`` falls, or
less than one ``clk`` cycle after, completes either normally, served before
the reset took hold, or with PSLVERR; every later one completes with PSLVERR
until APB_STATUS.MAIN_RESET reads 0. Under ``presetn`` alone, jobs and BIST go on and a
register write that was in flight may or may not take effect; the front end
starts no new request until the main domain has dropped its acknowledge.

Memory BIST
-----------

One controller in the top drives a collar on each of the 42 SRAMs. In the
operand store the BIST bus register is copied once for each group of eight
banks, because a single copy could not reach the write data of all 32 banks in
one cycle. A collar
is one multiplexer level on each SRAM input, selected by the BIST select, and
a comparator on the read data with a sticky fail flag. The comparator taps the
SRAM output, so no functional cycle is added. The BIST bus to the partitions
is registered at each boundary and reaches their collars through ``bist_``
ports; each collar times its own compare, one cycle after its read, so the bus
latency does not matter.

Algorithm: March C- (10N operations, one a cycle) with a solid background
(all zeros) and a checkerboard background (``0101...`` at even addresses,
``1010...`` at odd ones). Each background runs four groups in turn, each group
of macros of one depth, one address sequence serving the group:

=====  ====================================  ======  =============
group  macros                                words   cycles (10N)
=====  ====================================  ======  =============
0      operand store, macros 0 to 11         256     2,560
1      operand store, macros 12 to 23        256     2,560
2      operand store, macros 24 to 31        256     2,560
3      tile buffers and norm buffers (10)    64      640
=====  ====================================  ======  =============

One background takes 8,320 cycles and both 16,640, plus a few cycles of bus
latency at each group change: under the 20,000-cycle limit. At most 12 macros
run at once, which keeps the SRAM share of the IR budget.

Macro numbering: operand store half ``h``, plane ``p`` (0 left, 1 right),
bank ``k`` is macro ``16h + 8p + k``; tile ``t`` buffer ``b`` is macro
``32 + 2t + b``; norm buffer ``b`` is macro ``40 + b``. The flags are read in
BIST_FAIL0 and BIST_FAIL1. The flags hold until the next BIST starts or
``rst_n`` falls.

BIST starts only while idle, and the streams are refused (ready low) while it
runs.

Scan
----

Muxed scan flip-flops (ASAP7 SDFH) replace the flip-flops after the
floorplan and are stitched by location after global placement. Chains hold at
most 350 flip-flops (330 are planned), never cross a partition edge, and never
mix ``clk`` and ``pclk`` flip-flops. SDFH has only an inverted output, so
chains invert. ``scan_en`` and ``test_mode`` are never registered: they drive
buffer trees straight to the scan enables, the clock gates' test enables and
the reset bypass muxes. ``scan_in`` and ``scan_out`` connect straight to the
chain ends.

The synchronizers' own flip-flops are left out of the chains, because their
clear is asynchronous; they are bypassed in ``test_mode``.

Chain counts are package constants: ``TILE_SCAN_CHAINS`` in each tile,
``NORM_SCAN_CHAINS`` in norm and ``TOP_SCAN_CHAINS`` in the top's ``clk``
domain, plus one ``pclk`` chain. The top's ``scan_in`` and ``scan_out`` are
``N`` = ``TOP_SCAN_CHAINS`` + 1 + 4 ``TILE_SCAN_CHAINS`` + ``NORM_SCAN_CHAINS``
bits wide: 193 with 28 chains a tile (8,031 flops, at most 287 a chain), 40
in norm (12,948 flops, at most 324) and 40 plus one in the top. Bit
``TOP_SCAN_CHAINS`` is the ``pclk`` chain; the top's ``clk`` chains come
first and the partitions' follow in instance order. Partition scan ports are
declared in the RTL with outputs tied low until stitching.

Sign-off modes
~~~~~~~~~~~~~~

* ``func``: ``test_mode``, ``scan_en`` and every collar's BIST select held at 0
  by case analysis.
* ``bist``: the BIST select held at 1 at the collars, ``test_mode`` and
  ``scan_en`` at 0.
* ``shift``: ``test_mode`` and ``scan_en`` at 1, both clocks at 10 ns.

Floorplan
---------

The die follows the data, west to east. The gate unit sits at the west edge by
the ``me_`` pins. The operand store fills the west region, with SRAM column
pairs facing shared logic channels, and the crossbar on its east side. The
tiles form a 2 x 2 block: ``u_tile0`` north-west and ``u_tile1`` north-east in
R0, ``u_tile2`` south-west and ``u_tile3`` south-east mirrored about the x axis
(MX). Their ``bc_in_``/``ld_in_`` pins are on the west edge and
``bc_out_``/``ld_out_`` on the east edge, straight across a channel from the
neighbour's inputs. ``res_``, ``bist_`` and ``scan_`` pins are on the tile's
south edge, so all four face the middle channel. ``u_norm`` sits north-east at
the east edge. The DMA stream logic sits south-east by the ``dma_`` pins. APB,
registers and the BIST controller sit south-west by the APB pins.

* Plain channels between partitions and macros are 12 um at most. The
  crossbar is placed in a logic region of its own, 36 um wide, between the
  operand store and ``u_tile0``/``u_tile2``: with a 12 um channel there, global
  routing overflowed about 40,000 times on the crossbar's 600-bit buses, and
  36 um brought that to 1,845 (see the run records). The SRAMs of each
  operand-store column stand 11.5 um apart, inside the channel limit, which
  took the overflow to 125.
* Partitions route M1 to M6 with supply pins as M6 straps. The top routes M1 to
  M7 (M7 vertical over the partitions) with its grid on M8 and M9.
* Utilization: tiles 63% and norm 64% at the start.
* The die is a 1.6:1 rectangle, frozen with the RTL at 543.888 x 339.930 um
  (core 539.568 x 335.610 um inside a 2.16 um margin).

The outline of each partition is sized from its first synthesis at the target
utilization, and its aspect chosen so that the die comes out at 1.6:1. The
floorplan scripts find macros and pins by query and place them by interface.

Power
-----

The top's grid is on M8 and M9, with thin M7 straps (0.544 um at a 10.8 um
pitch) between them and the partitions' M6 supply straps and the top's own
lower straps. The grid generator builds no stacked vias from M6 to M8, so the
M7 straps are needed; they take about a tenth of the M7 tracks over the
partitions. The static drop budget is 3% per
rail: 2.2% for the top, fed at the chip's bump points, and 0.8% inside each
partition. SRAM power is taken at 2.0 mW per ``fakeram_256x64`` and 3.0 mW per
``fakeram7_64x256``. The SRAM Liberty is typical-only, so every figure that
rests on it is an estimate.

Spare cells
-----------

Every level carries groups of unused cells, so that a change to the logic
after release can be made on the metal and via layers alone. A group has 19
cells in two rows, 5.5 um wide, drawn from what the control logic uses:

======================  =====  ============================================
cell                    count  use
======================  =====  ============================================
``SDFHx1``              2      register, the scan form that every flop has
``DFFHQNx1``            1      register, plain form
``DFFASRHQNx1``         1      register with asynchronous set and clear,
                               the reset synchronizers' form
``NAND2x1``             2
``NOR2x1``              2
``INVx1``               2
``AOI21x1``             1
``OAI21x1``             1
``XOR2x1``              1
``AO22x1``              1      two-input multiplexer with an ``INVx1`` on
                               the select (the library has no mux cell)
``AND2x2``              1      also a synchronous reset in front of a flop
``OR2x2``               1
``BUFx2``               1
``TIELOx1``             1      holds the group's inputs low
``TIEHIx1``             1      holds the set and clear pins inactive
======================  =====  ============================================

All cells are of the flops' threshold (LVT). The registers reset
synchronously, so a flop with a reset is a spare flop behind the ``AND2x2``.

The groups come to about 1% of each level's cells: 29 in the tile, 41 in norm
and 54 at the top. ``flow/spares.tcl`` places them after the scan swap and
before global placement, by query: it spreads the groups evenly over the free
row area (outside macros, their 2 um halo, fences and hard blockages), and at
the top adds ten beside the APB registers (4), the sequencer (3) and the east
end of the DMA logic (3). Each cell is fixed and dont_touch, its inputs are
tied to the group's own tie cells, and its outputs are left open. The scan
stitch, the repairs and fill leave them alone. They are counted apart from the
logic cells in the layout figures and in ``make targets`` (``cells/spares``,
0.8% to 1.2% of the logic cells), so that the cell counts stay comparable with
the estimates. The scan reach list and the scan shift test list them apart,
and the layout check fails on a spare that is connected or not fixed
(``spares/unused``).

In the partitions a group takes two rows (5.5 um wide), which fits the
channels beside the SRAMs. At the top a group takes one row (10.0 um wide) and
so stays out of the 12 um channels between partitions and SRAMs, which the
boundary registers and repeaters need: two-row groups there cost 85 to 170 ps
of setup at placement (run record "Spare cells and the open budget row").
A change in such a channel takes a group up to 150 um away.

The distance from the free rows to the nearest group, sampled every 2 um
along every fifth row, is at most:

=============  ======  ===========  ============  ==============================
level          groups  spare cells  any row, um   rows that hold a group, um
=============  ======  ===========  ============  ==============================
``tmu_tile``   29      551          15.9          15.9
``tmu_norm``   41      779          18.0          18.0
top            54      1,026        149.8         46.6
=============  ======  ===========  ============  ==============================

The figures are those of route-tile-14, route-norm-12 and the placement of
route-top-26, which route-top-30 shares.

RTL freeze
----------

The RTL is frozen with the copied BIST bus registers of the operand store, the
last change that the routed runs called for. The die outline and the
partition outlines are frozen with it. From here on a change to the logic is
made as an ECO on the routed databases, and a change to the RTL reopens the
floorplan. One change followed in release 1.1 without a change of function:
the sequencer's edge-2 control registers were split into a reset array and a
plain array (``tmu_seq``), because the simulator warned that two processes
wrote one array. Equivalence of the final netlists with the RTL covers it.

Release 1.2 changes the function of ``tmu_regs``: chip integration asked for
an interrupt on stream errors after release 1.1, and CTRL.IRQ_ERR_EN with its
term of ``irq`` was added for it. This request is the only reason for a change
of function in the RTL since the freeze. The change does not reopen the
floorplan, because it is made on the routed top with spare cells (section
"Engineering changes").

After release 1.2, norm's pair-buffer control changed so that pass 1 keeps
one pair every 32 cycles at full rate, as section "Norm pass budget" asks.
Results, ports and the top's RTL are unchanged. The change is too large for
spare cells (it adds a write-wait register stage and a word register of 128
bits), so norm and the top were laid out again from the current RTL, the
top inside its frozen die and norm in an outline that follows its cell count
(22,825 um2, against 22,721 in release 1.2); the tile's layout is release
1.1's. The metal-only
flow of release 1.2 runs at its commit (5da1a44) and is no longer part of the
build.

Engineering changes
-------------------

A change of function after the RTL freeze is made on the routed databases of
the last release, whose base layers are treated as taped out. The RTL takes
the change first, and the layout follows it with the spare cells of the level
and new wiring on the metal and via layers (section "Spare cells"). The
changed level must pass the function checks on the changed RTL, the proof
that its final netlist equals that RTL, and the metal-only comparison with the
released layout.

=======  ==========================  ======================  ==========================  ====================
release  change                      reason                  levels                      masks
=======  ==========================  ======================  ==========================  ====================
1.2      stream-error interrupt      request of chip         top only (``u_regs`` in     M2, M3, M4, M5, V1,
         (CTRL.IRQ_ERR_EN, bit 10)   integration             ``palisade_tmu``)           V2, V3, V4
=======  ==========================  ======================  ==========================  ====================

Release 1.2, stream-error interrupt. Chip integration asked for an interrupt
on stream errors after the RTL freeze and after release 1.1, and the base
layers of release 1.1 are treated as taped out. CTRL bit 10 (IRQ_ERR_EN) is
added, and ``irq`` gains the term ``(NAN or FRAME_ERR) and IRQ_ERR_EN``
(interface specification, section "Registers"). Only the APB register file of
the top changes. Its new register and gates are made with the top's spare
cells, of which four groups are placed beside the APB registers. The
partitions ``tmu_tile`` and ``tmu_norm`` are not touched, so their layouts
must keep every byte. No base layer changes. The metal and via layers whose
shapes change are those that the metal-only comparison of the 1.1 and 1.2 top
layouts lists (``make metal-only``): on route-top-20 these were M2 to M5 and
V1 to V4, and M1 and every layer from V5 up kept their shapes. Fifteen spare
cells in four groups carry the change, every master that it needs was in the
mix, and the other nets near it are held while the change is routed
(``runs/change_01_irq_err_en.rst``).
