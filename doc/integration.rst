PALISADE-TMU integration notes
==============================

PALISADE-TMU is a hard block in ASAP7 at 1.175 GHz, and the chip places it
eight times. Each copy holds four ``tmu_tile`` partitions, one ``tmu_norm``
partition, 42 SRAMs and the top logic around them, and is reached through
two clocks, two resets, three streams, an APB port and the scan ports.

The figures below come from the routed layouts ``route-top-9``,
``route-tile-12`` and ``route-norm-9`` of the run table (run record "Tile
clock slew, port budgets and the top's budget-aware repair"), from sessions
on the top's routed database and from the whole sign-off runs of the two
partitions, and from the top's whole sign-off run on ``route-top-9`` (run
record "Third whole sign-off"). These layouts are release 1.0: the release
run rebuilt them from a clean checkout and passed every level with the
release bars, with the same figures (run record "First make signoff run, the
release run"). Each table names its run. Ports and registers are specified in the interface
specification, which these notes do not repeat.

Release 1.1 (layouts ``route-tile-14``, ``route-norm-11`` and
``route-top-18``, run record "Release 1.1: recording and release runs") adds
spare cells at every level and closes the one open budget row of 1.0.
Release 1.2 (layouts ``route-tile-14``, ``route-norm-11`` and
``route-top-20``, run record "Release 1.2: recording and release runs")
changes 1.1's top on metal and via layers alone for the stream-error
interrupt (CTRL.IRQ_ERR_EN), so every pin, outline and view of the partitions
stays 1.1's, and the top's base layers are 1.1's. The power and drop table
below gives 1.2's figures; the other tables but the pin table keep their
1.0 runs, and the README lists what changed between them.

The current design changes norm's pair-buffer control so that pass 1 keeps
one pair every 32 cycles (layouts ``route-tile-14``, ``route-norm-12`` and
``route-top-30``, run record "Pass-1 rate: norm and the top laid out
again"). The top's ports, die outline and supply straps and the interface
are unchanged. Norm's outline follows its cell count and grew from 22,721 to
22,825 um2 (now 87.966 x 259.470 um); the top is laid out anew inside its
die with all its spare cells unused, and its pins were placed again (section
"Outline and pins", which gives route-top-30's pins). Norm's and the top's
views are new. The top is not signed off: setup at SS misses by 8.1 ps on
one input port path (``dma_in_valid``), which the README lists as open. The
power and drop table gives the figures of this design's whole sign-off run
as well.

Views
-----

``make handoff`` writes the views of each level into
``build/handoff/LEVEL`` and a manifest of every file (size and SHA-256) into
``build/handoff/MANIFEST``. It never starts a layout stage. It reads the
final layouts as they are, fails on a missing or empty view, and fails when a
partition's views or a level's constraints are not those that the layout was
built from.

===========================  ================================================
file                         content
===========================  ================================================
``LEVEL.gds``                layout, partitions merged in at the top
``LEVEL.lef``                abstract with the pins, every used layer blocked
``LEVEL_slow.lib``           timing model at SS (0.63 V, 100 C)
``LEVEL_typical.lib``        timing model at TT (0.70 V, 25 C)
``LEVEL_fast.lib``           timing model at FF (0.77 V, 0 C)
``LEVEL.v``, ``LEVEL.spef``  routed netlist and its parasitics
``LEVEL_MODE.sdc``           resolved constraints of mode func, bist or shift
``notes.rst``                which views rest on the typical SRAM models
``pins.rst`` (top)           pins by edge, read from the abstract
``budgets/`` (top)           each partition's port budgets by mode
``bist/`` (top)              logs of the BIST runs over APB
===========================  ================================================

The timing models are written one corner a session from the final database
with its parasitics and, at the top, the partitions' own models of the same
corner. They describe the func mode.

The constraints of each level are a Tcl script that sources the sign-off
helper and picks the mode from ``TMU_MODE``. For the hand-off that script is
read on the routed database with its parasitics, once for each mode, and
written out with OpenROAD's ``write_sdc``. The result is plain SDC with every
expression evaluated. The port delays name a register's clock pin as their
``-reference_pin``, so these files time the block with its own netlist and
SPEF. A chip that uses the Liberty view needs only its own constraints at the
block's pins.

Each partition pin also has a budget of its own, which the top's side must
keep. These budgets are set in the specification (section "Partition port
budgets"), and ``budgets/`` lists them by mode from each partition's
resolved constraints and sign-off configuration. They concern the block's
inside only. In flat timing of ``route-top-9`` every pin of every copy keeps
its upper end. Two of norm's scan inputs arrive 2.8 ps before norm's mean
clock at FF, against a lower end of 0, and the hold paths through them meet.

Outline and pins
----------------

The die is 543.888 x 339.930 um (1.6:1), with the core 2.16 um inside it.
The origin is the south-west corner. Signal pins are on the west, east and
south edges, none on the north edge. The table gives the pin centres along
the edge, in um: y on the west and east edges, x on the south edge
(``route-top-30``, read from its final DEF).

=====  =====  ===============================================  ===================
edge   layer  pins                                             position (um)
=====  =====  ===============================================  ===================
west   M4     ``me_data[511:0]``                               27.660 to 235.212
west   M4     ``me_ready``, ``me_valid``, ``me_last``          191.724 to 193.260
east   M4     ``dma_out_data[127:0]``                          34.284 to 53.676
east   M4     ``dma_out_valid``, ``dma_out_ready``,            45.036 to 45.324
              ``dma_out_last``
east   M4     ``dma_in_valid``, ``dma_in_ready``,              53.772 to 53.964
              ``dma_in_last``
east   M4     ``dma_in_data[127:0]``                           54.060 to 66.252
south  M5     ``scan_in[192:0]``                               2.028 to 541.836
south  M5     ``scan_en``                                      37.260
south  M5     ``rst_n``, ``presetn``, ``pclk``, ``irq``        141.996 to 142.284
south  M5     ``apb_*`` (85 pins)                              142.380 to 150.444
south  M5     ``test_mode``                                    166.284
south  M5     ``scan_out[192:0]``                              256.620 to 489.708
south  M5     ``clk``                                          308.172
=====  =====  ===============================================  ===================

Note that the ``me_`` control pins lie between two runs of ``me_data`` pins
(384 from 27.660 to 169.932 um and 128 from 215.244 to 235.212 um), and the
output stream's control pins among its data pins (40 ``dma_out_data`` pins
below them, one between them and 87 above). The two DMA data buses do not
overlap.

The abstract blocks M1 to M9 over the whole die, so the chip routes nothing
across the block.

Clocks
------

Both clocks enter on the south edge and are asynchronous to each other. The
only paths between them are the APB handshake, ``irq`` and the main-reset
state, each through a two-flop synchronizer. In shift mode the tester runs
both at 10 ns.

The latency is the mean clock arrival at the block's registers, midway
between the early and late arrival at each register's active edge. It is
read on the routed database of ``route-top-9`` with its parasitics, one corner
a session, with the partitions' views of the same corner. The range at SS
runs from the earliest to the latest clock pin by the same measure, the
partitions' clock pins and the SRAMs included.

=========  ========  =============  ================================  ================
clock      period    shift period   mean latency SS / TT / FF (ps)    range at SS (ps)
=========  ========  =============  ================================  ================
``clk``    0.851 ns  10 ns          496.9 / 371.1 / 299.2             241.8 to 556.3
``pclk``   5.0 ns    10 ns          138.9 / 102.8 / 82.5              138.3 to 139.4
=========  ========  =============  ================================  ================

The earliest ``clk`` pin is norm's clock pin, which the top's tree reaches
early by about the partition's own latency. At SS norm's pin sees 241.8 ps
and norm adds 245.1 ps, and the tiles' pins see 306.0 to 307.8 ps and each
tile adds 199.0 ps (the partitions' latencies from their sign-off runs on
``route-norm-9`` and ``route-tile-12``), so the partitions' registers sit
within about 10 ps of the top's mean. The latest is an operand-store SRAM
on a buffer of its own. Every register of the top is within 32.3 ps of the
mean at SS. The worst clock slew was 27.5 ps at TT (limit 60 ps) in the
sign-off run on ``route-top-9``.

The port budgets below count from the mean latency, so the chip's registers
that talk to the block gain or lose whatever their own clock arrival differs
from it. The SDC takes 25 ps of setup and 8 ps of hold uncertainty, and a 5%
derate on cells and wires.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers.
An input budget is how late after that arrival the chip may deliver the
data at the pin. An output budget is how much of the period the chip may
take after the pin. So at SS an input with a 300 ps budget must arrive by
about 797 ps after the ``clk`` edge reaches the ``clk`` pin. The minimum is
0 ps at every port. Inputs are driven by a ``BUFx4_ASAP7_75t_R``, and each
output sees 10 fF. The table holds the constraints of the top and the limits
of its sign-off configuration.

================================================  =======  ================  =================
ports                                             clock    func and bist     shift
================================================  =======  ================  =================
``me_valid``, ``me_data``, ``me_last`` in         clk      300 ps            300 ps
``me_ready`` out                                  clk      255 ps            255 ps
``dma_in_*`` and ``dma_out_ready`` in             clk      380 ps            380 ps
``dma_out_*`` and ``dma_in_ready`` out            clk      340 ps            340 ps
``apb_*`` in and out, ``irq`` out                 pclk     45%, 2,250 ps     45%, 4,500 ps
``scan_in``, ``scan_out``, bit 40                 pclk     10%, 500 ps       45%, 4,500 ps
``scan_in``, ``scan_out``, other bits             clk      10%, 85.1 ps      45%, 4,500 ps
``rst_n``                                         (clk)    851 ps to sync    10 ns to sync
``presetn``                                       (pclk)   5,000 ps to sync  10 ns to sync
``test_mode``, ``scan_en``                        static   held at 0         held at 1
================================================  =======  ================  =================

The resets have no hold check. Each must reach its synchronizer within one
period of its own clock, counted inside the block from the pin.

Resets
------

Both resets are active low. They are asserted asynchronously and released
through a two-flop synchronizer and two more flops in their own clock
domain, so the chip may release them at any time. Each reset alone leaves
the other domain running. The interface specification (section "Resets in
mid-transfer") gives what the ports do meanwhile, and the specification
(section "Resets") the pipeline behind the pins.

============  ========  ========================  ==========================================
reset         clock     minimum low               usable again
============  ========  ========================  ==========================================
``rst_n``     ``clk``   32 cycles, clock running  streams from the 9th ``clk`` edge after the
                                                  rise; main-domain registers over APB once
                                                  APB_STATUS.MAIN_RESET reads 0
``presetn``   ``pclk``  8 cycles, clock running   a transfer whose setup phase is sampled
                                                  at ``pclk`` edge 5 after the rise, or
                                                  later, completes normally
============  ========  ========================  ==========================================

At power-up this sequence is expected:

* Hold ``test_mode`` and ``scan_en`` at 0 and start both clocks.
* Hold ``rst_n`` and ``presetn`` low for at least their minimum lengths.
  They may be low together and released in any order.
* Release them. An APB access to a main-domain register completes with
  PSLVERR until APB_STATUS.MAIN_RESET reads 0, so software polls that bit
  first.

Supply and power
----------------

The block has one supply, VDD and VSS. Its pins are straps on M9, vertical,
1.6 um wide and 10.8 um apart for each net, with VDD and VSS interleaved
5.4 um apart across the whole core: 50 VDD straps with centres from x =
9.560 to 538.760 um and 50 VSS straps from 4.160 to 533.360 um. They run the
core height, 2.15 um inside the north and south die edges, so the chip
connects from above. Under them the top's grid has horizontal M8 straps of
the same width and pitch, and thin M7 straps (0.544 um at 10.8 um) down to
the partitions' M6 straps.

=================================  ======================  ====================================
figure                             value                   run
=================================  ======================  ====================================
power, workload at TT, func        457.63 mW               release run of 1.2 (route-top-20)
static drop, top                   0.905% (6.33 mV, VDD)   release run of 1.2 (route-top-20)
static drop, tile and norm alone   0.216% and 0.221%       release run of 1.2 (route-tile-14
                                                           and route-norm-11)
worst partition net, top and own   0.955%                  plan targets on the release run
                                                           of 1.2
power, workload at TT, func        458.59 mW               whole run of the current design at
                                                           368e8d7 (route-top-30)
static drop, top                   1.004% (7.03 mV, VDD)   the same run (route-top-30)
static drop, tile and norm alone   0.216% and 0.212%       the same run (route-tile-14 and
                                                           route-norm-12)
worst partition net, top and own   0.920% (u_tile2, VDD)   plan targets on the same run
=================================  ======================  ====================================

The drop was solved with ideal supplies at the M9 straps. The plan gives each
rail 3%: 2.2% for the top, fed at the chip's bumps, and 0.8% inside each
partition. The chip's own grid from its bumps to the M9 straps is not in
these figures. Counted within the top's share, it may add 1.295% (2.2% less
the top's 0.905%) in release 1.2 and 1.196% (2.2% less 1.004%) in the
current design. Within the 3% of the rail it could add 2.045% (3% less
0.955%) and 2.080% (3% less 0.920%) at the worst partition net, so the top's
share is the one that binds.

Memory BIST
-----------

One March C- controller tests all 42 SRAMs, with a solid and a checkerboard
background, at most 12 macros at once. It runs only from APB:

* Wait until STATUS.BUSY and STATUS.BIST_BUSY read 0.
* Set CTRL.IRQ_BIST_EN to have ``irq`` raised at the end, if wanted.
* Write COMMAND with only bit 1 (BIST) set. The streams are refused
  (ready low) while BIST runs.
* Wait for STATUS.BIST_DONE or ``irq``. A clean run took 16,710 ``clk``
  cycles from the command to the read of BIST_DONE (BIST run over APB on
  the routed netlists of ``route-top-9``, ``route-tile-12`` and
  ``route-norm-9``).
* Read STATUS.BIST_FAIL, and BIST_FAIL0 and BIST_FAIL1 for each macro. The
  flags hold until the next BIST starts or ``rst_n`` falls.
* Write 1 to STATUS.BIST_DONE to clear it.

======  ==========  ======  =======  ==========================================
addr    register    access  bits     use in BIST
======  ==========  ======  =======  ==========================================
0x004   CTRL        RW      [9]      IRQ_BIST_EN
0x00C   COMMAND     WO      [1]      BIST, start
0x010   STATUS      RO/W1C  [1]      BIST_BUSY
                            [3]      BIST_DONE, sticky, cleared by writing 1
                            [6]      BIST_FAIL, any macro flag set
0x018   BIST_FAIL0  RO      [31:0]   macros 0 to 31
0x01C   BIST_FAIL1  RO      [9:0]    macros 32 to 41
======  ==========  ======  =======  ==========================================

==================  ===============================  ==============================================
flag bits           macros                           instance
==================  ===============================  ==============================================
BIST_FAIL0[7:0]     operand store half 0, left       ``u_opstore.g_half[0].g_plane[0].g_bank[k]``
BIST_FAIL0[15:8]    operand store half 0, right      ``u_opstore.g_half[0].g_plane[1].g_bank[k]``
BIST_FAIL0[23:16]   operand store half 1, left       ``u_opstore.g_half[1].g_plane[0].g_bank[k]``
BIST_FAIL0[31:24]   operand store half 1, right      ``u_opstore.g_half[1].g_plane[1].g_bank[k]``
BIST_FAIL1[1:0]     ``u_tile0`` buffers 0 and 1      ``u_tile0.u_buf0``, ``u_tile0.u_buf1``
BIST_FAIL1[3:2]     ``u_tile1`` buffers 0 and 1      ``u_tile1.u_buf0``, ``u_tile1.u_buf1``
BIST_FAIL1[5:4]     ``u_tile2`` buffers 0 and 1      ``u_tile2.u_buf0``, ``u_tile2.u_buf1``
BIST_FAIL1[7:6]     ``u_tile3`` buffers 0 and 1      ``u_tile3.u_buf0``, ``u_tile3.u_buf1``
BIST_FAIL1[9:8]     ``u_norm`` buffers 0 and 1       ``u_norm.g_buffer[0].g_first.u_buf0``,
                                                     ``u_norm.g_buffer[1].g_second.u_buf1``
==================  ===============================  ==============================================

In the operand store, bank ``k`` is bit ``k`` of its byte, and each
instance ends in ``.u_mem.u_sram``; in the partitions the SRAM is the
instance's ``u_sram``.

Scan
----

Scan runs with ``test_mode`` and ``scan_en`` at 1 and both clocks at 10 ns
from the tester. Neither test port is registered, and the reset
synchronizers are bypassed in ``test_mode``. Every chain is made of muxed
scan flops with an inverted output, so a chain may invert. ``scan_in`` and
``scan_out`` are 193 bits wide, one chain a bit (chain lengths from the
stitch reports of ``route-top-9``, ``route-tile-12`` and ``route-norm-9``):

============  ==========================  ======  ==========  =============
bits          chains of                   chains  flops       longest chain
============  ==========================  ======  ==========  =============
0 to 39       top, ``clk``                40      11,761      295
40            top, ``pclk``               1       95          95
41 to 68      ``u_tile0``                 28      8,031       287
69 to 96      ``u_tile1``                 28      8,031       287
97 to 124     ``u_tile2``                 28      8,031       287
125 to 152    ``u_tile3``                 28      8,031       287
153 to 192    ``u_norm``                  40      12,948      324
============  ==========================  ======  ==========  =============

A full load takes 324 shift cycles, the longest chain.

What is estimated
-----------------

* The SRAMs have a typical Liberty view only. Every corner's session read
  it, and the SDC derates the SRAM cells by 10% either way. The timing of
  paths through an SRAM at SS and FF is therefore an estimate. No port's
  path meets an SRAM without a register between, at any level, so the port
  arcs of the Liberty views do not rest on it. Each level's ``notes.rst``
  says so for its views.
* The kit's SRAMs have an abstract and no layout. The GDS holds them as
  empty cells, and the chip's macros go in their place.
* SRAM power is taken as 2.0 mW for each operand-store SRAM and 3.0 mW for
  each partition buffer, as the specification gives them. The power and
  drop figures rest on these, and the activity comes from a simulation
  without cell delays, so glitch power is left out.
* The top's Liberty views leave out the SDC's exceptions that end on a clock
  (the bounds between ``clk`` and ``pclk``), so they may be tighter than
  the SDC between the two clocks.
