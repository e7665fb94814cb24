Pass-1 rate: norm and the top laid out again
============================================

Pass 1 lost 15 cycles every 8 pairs at full rate (271 cycles for 8 pairs
against the specification's 256). Norm now asks for a pair's gates as soon as
its statistics are ready and frees a buffer once its last pair has drained, so
a buffer drains while its later pairs still fill (specification, Norm pass
budget). Norm's RTL changed, and with it its views, so norm and the top were
laid out again. The tile did not change.

Function
--------

The top bench's norm run measures the gaps between pair ends (job 4, 366
pairs at full rate, the last buffer part full, job 5 back to back):

==================  =====================  ============================
RTL                 pairs 9 to 366         gaps between pair ends
==================  =====================  ============================
before the fix      12,084 cycles          44 gaps of 47, check fails
after the fix       11,424 cycles          every gap 32
==================  =====================  ============================

Every run of the sign-off bench, the unit benches and the partition checks
passed on the new RTL. Pass 1 does not depend on ``DEPTH``: the norm run on
copies of the RTL with ``tmu_pkg::DEPTH`` set to 2 and to 4 passed with the
same figures (pairs 9 to 366 in 11,424 cycles, widest gap 32). Sign-off's
mutant check in a development run at the top left top 18 (a pair end
with the gate stream paused before row 31), which the top's gate feed never
does; norm's unit bench catches it (``make mutants-unit``). The whole run at
368e8d7 proved top 18 equivalent at the top's ports
(``runs/signoff_07_pass1_rate.rst``).

Norm
----

Route-norm-12 took the new RTL without trouble: setup +21.5 ps, hold +9.8 ps,
79,016 cells and 779 spares, no router violation. The tile rebuilt to
release 1.1's GDS byte for byte.

Top
---

The top's first layout on the new norm (route-top-21) closed func but missed
bist by 26.8 ps, on the operand store's BIST write data. Each bit leaves the
group's BIST registers, passes the pattern logic and one collar multiplexer
that synthesis shares among the group's eight SRAMs (they take the same
functional write data), and then spreads over a whole column of banks. The
multiplexer sat 50 to 250 um off its banks, on the functional side, and func
hold repair had put hold cells behind it, which bist pays for.

======================  ==========================================  ========  ========  ======
layout                  change                                      func, SS  bist, SS  router
======================  ==========================================  ========  ========  ======
route-top-21            first layout on route-norm-12               +0.9      -26.8
route-top-22            collar outputs held in func hold repair     +10.8     -15.9
route-top-23            as 22, single collar drivers by their SRAM  +0.8      -29.0
route-top-24            as 22, every collar driver at its SRAMs     -53.9     -91.3
route-top-25            as 22, bist repaired 25 ps deeper           +0.9      -17.0
route-top-26            as 25, and at placement too                 -0.7      -0.7      81
route-top-27            as 26 with 50 ps                            +12.9     -4.4
route-top-28            as 26 with 75 ps                            -3.0      -3.0
route-top-29            route-top-26 with a third ECO round         -0.8      -12.9
route-top-30            as 26, ECO rounds at the plain margin       -1.3      -1.3      0
route-top-31            as 30, DMA input control fenced by tile 3                       1,293
route-top-32            as 30, dma_in_valid's fan-out by its pin
route-top-33            as 30, the whole input control by its pin   +0.9      -13.8     0
======================  ==========================================  ========  ========  ======

Slacks are the flow's final figures in ps; "router" is the count of router
violations after the last ECO round, left empty where it was zero or not
kept. Holding the collar outputs in func hold repair (``flow/collar.tcl``)
and repairing bist setup 25 ps deeper from placement on
(``bist_setup_margin_extra``) closed the operand store's paths. Moving the
collar drivers by hand made both modes worse, since each multiplexer serves
eight SRAMs and the functional data too.

Route-top-26 then failed on its ECO rounds. The first round repaired bist to
the same 25 ps of extra margin on extracted wires, changed 11,384 cells and
rerouted 17,418 nets in the operand store's crowded channels, and left 62
router violations (81 after the second round). The extra margin stands in for
wiring that the estimates miss, so the ECO rounds now aim at the plain margin
(``flow/eco.tcl``). On the same routed database (route-top-30) the rounds
changed 752 and 46 cells, rerouted 394 and 27 nets, and left no violation:

.. code-block:: text

   eco   changed_cells 752  rerouted_nets 394  drc_violations 0  setup_before_ps -10.3
   eco2  changed_cells 46   rerouted_nets 27   drc_violations 0  setup_before_ps -8.2
   final setup_slow_ps -1.3  setup_bist_slow_ps -1.3  hold_fast_ps 10.0

Flat timing passed all 72 rows on route-top-30 (setup +1.3 ps in func and
bist, hold +9.8 ps). Sign-off's timing (``--only timing``) found five
endpoints short in func and bist at SS, every one a DMA input control
register behind ``dma_in_valid``:

.. code-block:: text

   -0.0081 u_dma.in_left[11]$_SDFFE_PP0P_
   -0.0047 u_dma.buf_beats[0]$_SDFFE_PP0P_
   -0.0043 u_dma.buf_beats[3]$_SDFFE_PP0P_
   -0.0038 u_dma.buf_beats[6]$_SDFFE_PP0P_
   -0.0024 u_dma.buf_beats[1]$_SDFFE_PP0P_

The port's budget leaves 471 ps of the cycle, and the path crossed 400 um:
eight BUFx12f repeaters (200 ps) from the pin at the east edge to the
registers and their next-state logic in the middle channel at x = 240 to
261 um, where timed placement had drawn the whole cone. Sign-off's extraction
reads the clock about 11 ps later at both ends and the data about 10 ps
slower than the flow's, so the flow's -1.3 ps is -8.1 ps there.

Fencing the 38 registers east of tile 3 before placement (route-top-31) cleared
that path but moved the placement as a whole: global route overflowed on
412 edges (78 before), and the first ECO round left 1,293 router violations in
the operand store's channels. It was stopped.

Route-top-32 kept route-top-30's placement and moved only the cone: after
global placement, the 105 cells that ``dma_in_valid`` reaches up to its
registers moved as one group to 30 um inside the pin, and the 20 repeaters
that timed placement had put on the way were taken out, by a step at the end of
global placement. The registers' own
next-state logic (the counters' incrementers and comparators) is not in that
cone and stayed in the middle channel, so global route read -242.4 ps from
``u_dma.in_left[2]`` to ``in_left[10]``. It was stopped.

Route-top-33 moves the registers that capture ``dma_in_valid`` with the
input's fan-out and all logic that drives only these (34 registers, 124 other
cells, 32 repeaters taken out).

Route-top-33 routed without a violation, but it is worse than route-top-30.
With the registers beside the pin, the input's shortest paths broke hold at
FF (its lower budget end is 0 and the clock is later there than at the
budget's reference register), so hold repair put four buffers (120 ps) on the
input, and setup was short again. The first report of the final stage, which
reads the budgets as sign-off does, gave:

.. code-block:: text

   -11.7 dma_out_ready u_dma.u_fifo.head_data[106]$_DFFE_PP_
    -8.4 dma_in_valid  u_dma.buf_beats[5]$_SDFFE_PP0P_
   -13.8 u_opstore.bist_checker_q[0] -> g_half[0].g_plane[0].g_bank[6] (bist)

Three different attempts at the input's path have missed, so the layout is
route-top-30, the best routed database: no router violation, flat timing with
every row passing, and sign-off short on one port path by 8.1 ps. The miss
stands in ``signoff/pending`` with the flow's own figure of the path, and the
design is not signed off. Neither the fence of route-top-31 nor the cone move of route-top-32 and 33
is kept in the flow.
