Tile clock slew, port budgets and the top's budget-aware repair
================================================================

Runs route-tile-9 to 12, route-norm-9, route-top-8 and route-top-9, on
2026-12-23. The layouts of route-tile-12, route-norm-9 and route-top-9 are
what commit ff12f1f and later build.

Tile clock slew at TT
---------------------

The tile's whole sign-off of route-tile-8 left one item open::

    fail slew/func/TT: 89.473 ps (at most 60), left_q[3][52]$_DFFE_PP_/CLK; 18 of 8031 pins over

Reading the leaf in the routed tile at TT: ``clkbuf_leaf_106_clk``, a
BUFx8, drove 18 operand registers (``left_q[1..3][*]``) and both buffer SRAMs'
clock pins, 67.8 fF in all, against 12 to 30 fF on the other leaves. Its
output slew was 81.6 ps and the far registers read 85 to 90 ps. The clock tree
script hangs each SRAM's clock pin on the leaf of its nearest register (18.3
and 18.6 um away), and the left operand registers sit beside the buffers that
load them, so one leaf took both 25 fF pins. The tree builder aims at 40 ps
sink slew at SS but never saw the SRAM pins, which are connected after it.

Fix: the tile now gives each SRAM a buffer of its own, fed from the parent
net of that leaf, as the top already did (``sram_clock_buffer`` in the tile's
configuration). In route-tile-9 and later the SRAMs hang on their own
BUFx8 from ``clknet_4_4__f_clk``. The clocks check of the whole run on
route-tile-12 gives the figure below.

Port budgets, first derivation
------------------------------

Flat timing of route-top-7 found the top taking more than the partition SDCs
left it (``bc_in_data`` 643.1 of 560 ps, ``ld_in_data`` 573.0, ``res_data``
392.7 of 280, ``bist_fail`` 354.5, the tiles' scan ends in func 491.5 and
581.1 of 340, norm's ``gate_req`` 412.8 of 400). Each budget was set again
to the worst copy plus 20 to 30 ps, and the partitions' own slack on each
group was read at the new values. The tile's func ``scan_out`` path took
306 ps inside, because the chain's tail lay far from its pin: the stitch now
closes each run of the curve into a ring and cuts it where head and tail lie
nearest their pins, which left the tile 43 ps at 72% of the period.

The first top built on these views (route-top-8) showed why a budget taken
from one layout does not hold for the next. The top's side moved to wherever
the partitions' views left time: row load data 628.1 ps, a fail flag of
``u_tile3`` 468.8, ``scan_out`` 636.2, norm's ``cfg_epsilon`` 574.2, each past
its new budget while every flat path still met. The top's repair sees a
partition only through its view, whose arcs give the top all the time that
the inside paths leave.

Budget-aware repair at the top
------------------------------

``flow/partition_budgets.tcl`` reads the budgets from the partitions'
sign-off configurations and, in every repair round at the top, gives each
partition pin whose budget binds tighter than its view a max delay, so that
its slack is what the budget leaves it less 15 ps. The mean register clock is
the partition pin's clock arrival (midway between early and late) plus the
partition's own mean insertion, taken from its final figures without the
clock port's driving cell and the late derate. A max delay to an output port
drops the capture clock's latency, so each pin is measured after the first
setting and set once more by what it missed. On route-top-8 this estimate
came within 4 to 7 ps of flat timing's figures (row load data 624 against
628.1 ps). The constraints guide the repair only; no report, view or sign-off
SDC reads them.

The BIST fail flags of each tile now sit in the fence of its result
register, at its ``res_`` pins; their path to the BIST status registers is a
full cycle inside the top.

Tile broadcast data and the hold side
-------------------------------------

At 670, 660 and 650 ps the tile's repair ended within 2 ps of zero setup
slack on ``bc_in_data`` (route-tile-9 to 11; sign-off read -1.4 ps on
route-tile-9). Each such path was the port buffer, two hold buffers (40 to
65 ps at SS) and a register clocked 30 ps before the mean: with ``-min 0``
the hold repair took whatever the budget freed. Flat timing of route-top-8
at FF showed every copy's broadcast and row load data arriving at least
32 ps after the mean clock (the far tiles, from the near tiles' forwarding
registers). Those pins now have ``-min 20``, and the flat script checks each
input's earliest arrival at FF against its budget's lower end.

Results
-------

===============================  ===========  ============  ============
figure                           route-top-7  route-top-8   route-top-9
===============================  ===========  ============  ============
top flow setup, func / bist      +7.4 / +7.4  +0.7 / -39.0  +10.1 / +10.1
top flow hold                    +9.8         +9.9          +9.6
flat setup, func / bist          +6.4         not kept      +18.3 / +10.2
flat hold                        +9.8                       +9.6
copies with a port over budget   all five     five          none
tile ``bc_in_data``, worst copy  643.1        681.8         566.9 of 650
tile ``scan_out`` func           581.1        636.2         600.0 of 612.7
===============================  ===========  ============  ============

===========================  ===============  =============  =============
tile run                     route-tile-9     route-tile-11  route-tile-12
===========================  ===============  =============  =============
``bc_in_data`` budget, -min  670, 0           650, 0         650, 20
flow setup / hold            +0.1 / +2.1      +1.5 / +4.9    +21.5 / +10.1
``bc_in_data`` slack inside  -1.4 (sign-off)  -1.2           +20.0
===========================  ===============  =============  =============

Flat timing of route-top-9 (``make flat-timing``) passes every row but one
new one, listed in ``signoff/pending``::

    flat:budget:u_norm/input_min/func  -2.8  2  FAIL  scan_in[38] -2.8 after the mean clock, at least 0

Two of norm's scan inputs are driven from the top's scan ports through short
strings to norm's south-edge pins and arrive 2.8 ps before norm's mean clock
at FF. The hold paths through them meet in flat timing. The top's repair does
not yet hold the lower ends.

Not done here: the route-top-8 BIST data path (``u_opstore.bist_inv_q[0]`` to
bank 6's ``wd_in``, -39.0 ps) met in route-top-9 without a change aimed at
it; its register copies still lie where the placer puts them, up to 200 um
from the banks that they feed, so the path may come back with another layout.
