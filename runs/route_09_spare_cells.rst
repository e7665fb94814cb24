Spare cells and the open budget row
===================================

Release 1.1 is the base layout for later metal-only changes, so every level
now carries spare cells (plan, Spare cells), and the one open row of flat
timing at 1.0 (norm's scan inputs 2.8 ps early at FF) is closed in the same
layouts. The changes:

* ``flow/spares.tcl``, a stage between the scan swap and global placement:
  groups of 19 fixed, dont_touch cells with tied inputs and open outputs,
  about 1% of each level's cells.
* The top's hold repair holds the partitions' scan inputs to their lower ends
  (attempt 3 of "Lower ends of the partition input budgets at the top"), with
  no switch left in the flow.
* The top's repair reads each partition's mean clock at SS less its own clock
  port arrival (tile 14.6 ps, norm 3.2 ps) from the final figures, in place of
  16 ps for both, which had put norm's budgets 11.9 ps early.
* Norm's two SRAMs get clock buffers of their own, as the tile's do. At 1.0
  each hung on a register leaf (``clknet_leaf_124_clk``: 22 flops and one
  SRAM clock pin of 25 fF, 37.8 to 40.3 fF in all, 27 um of wire), which gave
  50.8 ps of clock slew at TT against 60, the least margin of any clocks
  check.
* The sequencer's edge-2 control registers are split into two arrays, which
  ends the simulator's warning of a second writer (no change of function).

Partitions
----------

Both partitions took the changes without trouble. One-row groups (10 um wide)
did not fit the channels beside the SRAMs, which left rows up to 50.3 um from
a group in the tile. Two-row groups (5.5 um) fit there.

==============  ========  ==========  =======  =========  ======  ===================
layout          spares    setup, SS   hold     cells      spare   farthest row
==============  ========  ==========  =======  =========  ======  ===================
route-tile-12   none      +21.5       +10.1    55,626     0
route-tile-13   one row   +25.6       +9.7     55,102     551     50.3 um
route-tile-14   two rows  +25.2       +10.2    55,144     551     15.9 um
route-norm-9    none      +27.3       +10.2    78,751     0
route-norm-10   one row   +20.9       +9.6     78,514     779     16.3 um
route-norm-11   two rows  +26.4       +10.3    77,676     779     16.3 um
==============  ========  ==========  =======  =========  ======  ===================

Slack is the flow's final figure in ps. Route-norm-11 also has the SRAM clock
buffers. A whole sign-off run of route-tile-14 and of route-norm-11 passed
(tile 32 min, norm 41 min, in a ``make signoff`` run at commit 5a237f9 that
was stopped before the top's run, see below).

Top
---

The top was the hard part, since its placement reacts strongly to fixed
cells. Judged at placement (the report stage, ideal clocks, func mode):

==========================================  ============  ========
top spare groups                            setup, ps     overflow
==========================================  ============  ========
none (route-top-9, release 1.0 RTL)         +27.4         62
one group                                   +6.8          119
44 spread, one row                          +16.5         45
44 spread, two rows                         -94.9         127
44 + APB and sequencer groups, one row      +16.9         93
44 + 10 (DMA at 485, 53), one row           -38.9         287
44 + 10 (DMA at 485, 53), two rows          -169.6        271
44 + 10 (DMA at 515, 40), one row           +22.1         163
44 + 10 (DMA at 515, 40), two rows          -85.1         120
==========================================  ============  ========

Two-row groups fit the 12 um channels between partitions and SRAMs, where the
boundary registers and their repeaters must go, and they failed each time
(the worst paths ran from norm's read data register to the APB read register,
from the DMA's result registers in the middle channel, and from
``dma_in_valid``). One-row groups stay out of those channels. The
DMA groups at the centre of the DMA logic drew its input counters
(``u_dma.in_left``, ``buf_beats``) away from ``dma_in_valid``, 10 repeaters
from its pin. At the east end by the pins they do not.

The placement figure does not show bist mode. Routed, the layouts were:

===============  ===================================  ==========  ==========  =======  =======
layout           change                               func, SS    bist, SS    hold     cells
===============  ===================================  ==========  ==========  =======  =======
route-top-13     one row, first version               +9.1                    +9.8     100,866
route-top-14     two rows, collar select named        +1.3        -138.1      +9.5     106,732
route-top-15     two rows                             -1.5        -128.3      +10.0    106,230
route-top-16     one row, DMA groups at 485, 53       -21.0       -38.9       +9.1     104,934
route-top-16b    as 16, collar select named           -25.5       -61.3       +9.9     105,517
route-top-17     one row, DMA groups at 515, 40       +9.5        -18.6       +9.3     105,166
route-top-18     as 17, BIST register fences          +11.3       +1.3        +9.4     104,397
===============  ===================================  ==========  ==========  =======  =======

Slacks are the flow's final figures in ps, and cells leave out the 1,026
spares. Route-top-13 was built with the first one-row version of the stage and
the partitions route-tile-13 and route-norm-10, and flat timing passed on it
(setup +14.5 ps, hold +8.1 ps). "Collar select named" is the trial of the
tools notes (the operand store's collar select added to the pins whose case
analysis the top's electrical repair lifts). It did not help and is not kept.

Every bist failure was the same path: the operand store's BIST bus registers,
one copy for each group of eight banks, drive the write data of their banks
through about 16 repeaters. In route-top-17 the copies sat at y = 226 to
237 um, against 170 to 177 um at 1.0, up to 60 um from the middle of their
groups and, for groups 2 and 3, over 50 um east of their banks' channel. A
third repair round with 10 ps of setup margin made it worse (-23.6 ps), since
the resized drivers' nets routed longer again. So the copies are now fenced
(``flow/config/palisade_tmu.tcl``): each group's 13 registers in a 5 um strip
of the channel that most of its SRAM pins face, level with the group's
middle. Route-top-18 with the fences:

.. code-block:: text

   flat:slack:setup/func/slow   11.3  pass  u_gate.g_lane[1].u_right.s1_frac[2] -> s2_product[22]
   flat:slack:setup/bist/slow    1.3  pass  u_opstore.bist_inv_q[0] -> g_half[0].g_plane[0].g_bank[5] wd_in[11]
   flat:slack:hold/func/fast     9.4  pass  u_seq.xb_bc_elem_sel[42] -> u_seq.rd_addr[10]/SI
   72 passed, 0 pending (failing, listed in signoff/pending), 0 failed

Bist setup keeps 1.3 ps in the flow's figure: group 0's bank 5 lies 150 um
below its fence, since a group of eight banks spans a whole column. Every
port of every copy holds both ends of its budget, with the least margins in
the plan's table (Partition port budgets). Norm's scan inputs, the open row
at 1.0, now arrive 28.5 ps after its mean clock at FF (lower end 0).

What was not done
-----------------

* The sign-off figures of route-top-18 come from the whole runs of the
  ``make signoff`` run in ``runs/signoff_05_release_1_1.rst``.
* The 150 um figure at the top is the channel between ``u_tile1`` and
  ``u_norm``, which holds no group. A change there uses a group beside the
  channel.
* The placement's response to fixed cells was not traced further than the
  paths above.
