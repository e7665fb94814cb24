Lower ends of the partition input budgets at the top
=====================================================

The one open row of flat timing on route-top-9 was
``flat:budget:u_norm/input_min/*``: norm's ``scan_in[38]`` and one other
arrive 2.8 ps before norm's mean register clock at FF, against the lower end
0 of their budget. The top's repair held only the upper ends of the budgets
(``flow/partition_budgets.tcl``), and its hold repair read only norm's view,
whose hold arcs ask for less, since norm's own path from the pin to its first
scan flop is long (38.0 ps of hold slack inside norm at a lower end of 0).

The change (``flow/partition_budgets.tcl``, ``apply_partition_lower_ends``):
before each hold repair of the top, every partition input whose lower end
binds tighter than the view gets a ``set_min_delay`` whose required time is
the partition's mean register clock at FF plus the lower end plus a margin;
each pin is measured again and set once more by what it missed, as for the
upper ends. The mean clock at FF comes from the partition's final figures
(``clock_latency_mean_fast_ps`` less ``clock_port_fast_ps``, the SDC's
driving cell, without the early derate), which ``flow/final.tcl`` now writes.

The flow and flat timing read the pin in different frames
---------------------------------------------------------

A probe on route-top-9 (the change applied to the routed top in a session of
its own, no repair) put ``u_norm/scan_in[38]`` 11.1 ps after norm's mean
clock, where flat timing reads it 2.8 ps before, 13.9 ps apart:

* 8.9 ps from the arrival: 305.1 ps in the flow's session against 296.2 in
  flat timing (its mean clock less 2.8). The path starts at the top's port
  ``scan_in[191]`` and passes one buffer; the port's min input delay counts
  from the register that the SDC's helper finds nearest the mean clock at
  every corner loaded (279.5 ps of clock latency in the flow's session, which
  holds SS and FF at once). That a one-corner session picks another register
  is the likely cause; it was not traced further.
* 5.0 ps from the mean clock: the estimate gives 294.0 ps at FF, flat timing
  299.0 (tiles: 282.3 against 289.2). The partition's figure is taken with
  the SDC's driving cell at its clock port, and the top's tree delivers
  another slew there.

Both put the flow's estimate later than flat timing's for a pin driven from
a top port, so such a pin needs a margin of its own.

Attempts
--------

All from the same partitions as route-tile-12 and route-norm-9 (their DEFs
and views are bit-identical to those), the top flow at four threads, then
``make flat-timing``.

=============================  ===================  ===================  ========================  ===================
figure                         route-top-9          attempt 1            attempt 2                 attempt 3
=============================  ===================  ===================  ========================  ===================
layout                         release              route-top-10         route-top-11              route-top-12
inputs held                    none                 all                  all                       scan_in* only
margin                                              15 ps                15 ps scan_in*, 0 others  15 ps
top flow setup / hold          +10.1 / +9.6         +3.6 / +9.7          +5.2 / +9.7               +12.5 / +8.8
flat setup func / bist         +18.3 / +10.2        +3.6 / +3.6          +5.2 / +5.2               +18.5 / +18.5
flat hold                      +9.6                 +9.7                 +9.7                      +8.8
norm input_min                 -2.8                 +25.0                +25.5                     +24.6
least tile input_min           +11.9                +36.1                +25.2                     +11.5
least tile input budget left   83.1                 FAIL (662.1 of 650)  82.2                      15.3 (634.7 of 650)
least tile output budget left  12.7 (600.0 of 613)  not kept             38.7                      2.1 (610.6 of 613)
flat timing rows               69 pass, 3 pending   66 pass, 6 FAIL      72 pass                   72 pass
cell area at the top, um2      13,384.6             13,478.8             13,376.4                  13,467.9
cells at the top               102,986              not kept             102,969                   103,545
hold cells / rebuffers         13,362 / 20,325      not kept             13,861 / 19,512           13,505 / 19,833
=============================  ===================  ===================  ========================  ===================

Attempt 1 held every input 15 ps above its lower end. The tiles' broadcast
and row load data (lower end 20 ps, upper end 650 and 600 ps) took hold
buffers that pushed four ``bc_in_data`` pins of ``u_tile0`` and ``u_tile2``
past their upper end: those pins lie between setup and hold, as
runs/route_07_port_budgets.rst found. Attempt 2 keeps the margin to the scan
inputs, which come straight from the top's ports; the rest get
the repair's own hold margin (10 ps at the tree and global route, 5 at the
ECO). Every row of flat timing passes, the lower ends included, but the
tiles' data pins still took hold buffers (the least tile lower end rose from
+11.9 to +25.2 ps), and the hold repair took another course through the
gate unit (below). Attempt 3 (``partition_lower_end_only`` = 1) holds only
the ports that the margin list names, the scan inputs, and leaves every other
pin to its view as route-top-9 did: 40 pins are held in func where attempt 2
held 965. Every row of flat timing passes, with setup back at +18.5 ps and
the tiles' lower ends as in route-top-9; the least budget left is 2.1 ps, at
``u_tile3/scan_out[11]`` (610.6 of 613 ps), and flat hold is +8.8 ps
(``u_opstore.rd_data[658]`` to ``rd_data[659]``, a scan link).

Attempt 2's layout, rebuilt the same (flow and flat figures equal), then had
the timing checks of sign-off alone (``signoff run signoff/palisade_tmu.toml
--only slack,electrical,clocks -j 3``, its own ``--out``), which all pass::

    PASS  electrical   19 of 19 items passed, 2337 s
    PASS  slack        63 of 63 items passed, 2338 s
    PASS  clocks       24 of 24 items passed, 5202 s

======================  ===============  ====================
figure (sign-off)       route-top-9      attempt 2
======================  ===============  ====================
setup, SS               +16.8 ps         +13.5 ps (gate unit)
hold, FF                +9.2 ps          +9.3 ps
clock slew, TT          27.5 ps          32.1 ps
port register skew, SS  25.7 ps          28.4 ps
hold cells / rebuffers  13,362 / 20,325  13,861 / 19,512
======================  ===============  ====================

Attempt 2's worst setup path is inside the gate unit
(``u_gate.g_lane[2].u_left.s1_frac[0]`` to ``s2_product[23]``, +5.2 ps),
with a hold buffer of 42.7 ps in front of the capture flop; route-top-9's
worst was a DMA port path at +18.3. The change touched only partition pins,
so the gate unit's loss comes from the hold repair taking another course, and
it has not been traced further.

What stands
-----------

The change is in the flow behind ``partition_lower_ends`` in
``flow/config/palisade_tmu.tcl``, which is 0, since the release's sign-off run
covers route-top-9 and no other layout. With it off, a rebuild of the top
gave route-top-9 again: DEF, netlist and parasitics byte for byte, and a GDS
whose 45.8 million records differ only in the dates of 708 library and
structure headers (the GDS merge now writes none). With it at 1 and
``partition_lower_end_only`` at 1, as committed, the flow builds attempt 3,
route-top-12, the candidate to replace route-top-9; attempt 2 needs
``partition_lower_end_only`` at 0. Route-top-12 has had flat timing and
sign-off's slack and electrical checks, which pass (``signoff run
signoff/palisade_tmu.toml --only slack,electrical,clocks -j 6``, its own
``--out``: slack 63 of 63 and electrical 19 of 19 items passed, setup +16.4 ps
at SS on ``dma_out_ready`` to ``u_dma.u_fifo.count[5]``, as in route-top-9,
and hold +8.8 ps at FF; and its clocks check, 24 of 24 items passed: clock slew 27.9 ps at TT, port
register skew 26.0 ps at SS); it needs the top's whole sign-off run, and then the release
run again, before it can replace route-top-9. The row
``flat:budget:u_norm/input_min/*`` stays in ``signoff/pending`` until then.
