Full run of every level from a clean build
==========================================

The build folders of ``tmu_tile``, ``tmu_norm`` and ``palisade_tmu`` were
emptied and the make targets that CI calls were run, one after the other,
with the flow as it stands after the crossbar region and the opened store
columns. Every placed DEF and netlist came out byte for byte the same as in
the run before, on which the early sign-off checks had been run, so their
verdicts below hold for this build.

=============================  ==========================================  =======
target                         what it runs                                wall
=============================  ==========================================  =======
``synth``                      the three levels, the top on black boxes    49 s
``flow-partitions``            partition synthesis, then tile and norm     75 s
                               side by side: layout, views, check
``flow-top``                   top synthesis on the views, layout, check   162 s
``check-floorplan-bad``        the check on the faulty tile settings       7.5 s
``early-placed-tmu_tile``      early sign-off check on the placed DEF      211 s
``early-placed-tmu_norm``      early sign-off check on the placed DEF      386 s
``early-placed-palisade_tmu``  early sign-off check on the placed DEF      487 s
=============================  ==========================================  =======

The whole sequence takes about 23 minutes. ``flow-partitions`` synthesizes
the partitions itself, and ``flow-top`` the top, so CI can leave out
``synth``, whose top netlist on black boxes is replaced anyway. Synthesis uses
8 threads and runs alone. The two partition layouts run side by side at 4
threads each, and the early checks run one at a time with ``-j 8``.

Placed figures
--------------

Timing is at the slow corner with ideal clocks, 5% derates and the clock
uncertainty.

=====================  ==============  ==============  ===============
figure                 ``tmu_tile``    ``tmu_norm``    ``palisade_tmu``
=====================  ==============  ==============  ===============
outline (um)           121.7 x 142.0   87.8 x 258.9    543.9 x 339.9
cells after repair     52,897          75,541          85,688
worst setup slack      +27.4 ps        +32.8 ps        +24.5 ps
TNS                    0               0               0
worst hold slack       -6.6 ps         -9.2 ps         -5.6 ps
overflow               15              6               125
scan chains            28 x 286-287    40 x 323-324    40 x 293-294,
                                                       pclk 95
floorplan check        passed          passed          passed
=====================  ==============  ==============  ===============

Every level is inside the goal of -43 ps. The worst paths are a PE's
``shift_q`` to ``tree_sum_q`` in the tile, the gate lanes in norm, and the
wire from ``u_tile1`` to the top's ``scan_out[80]`` port.

The faulty tile settings fail on exactly their three faults, and
``check-floorplan-bad`` passes:

.. code-block:: text

   FAIL settings/utilization   core_utilization 0.70, plan 0.63
   FAIL settings/layers        signals M2-M7, supply pins M6; plan up to M6, supply M6
   FAIL settings/chain_limit   400, plan 350 at most
   check-floorplan-bad: failed as expected

Early sign-off checks
---------------------

All three levels reach ``SIGNOFF PARTIAL``, the best verdict of an early run,
with no failed item.

==================  =========  ==========  ===========  ============  ==========
level               verdict    taps        constraints  endpoints     exceptions
==================  =========  ==========  ===========  ============  ==========
``tmu_tile``        PARTIAL    2 of 2      55 of 55     50,981        3
``tmu_norm``        PARTIAL    2 of 2      55 of 55     79,661        3
``palisade_tmu``    PARTIAL    2 of 2      56 of 56     87,075        11
==================  =========  ==========  ===========  ============  ==========

No row lies more than 30 um from a tap at any level, including the new rows
between the SRAMs of the store columns. At the top the check notes that
``rst_n`` and ``presetn`` are timed by their ``set_max_delay`` alone, as the
constraints intend.

Pictures
--------

The viewer leaves out every cell when the top is drawn 1,000 pixels wide. The
flow therefore draws each level at 0.25 um a pixel in its build folder (the
top at 2,310 x 1,486) and averages that down to at most 1,000 pixels wide in
64 colours for ``runs/``. The cells then show as grey areas. The top's
picture went from 2,100 x 1,350 pixels and 1.16 MB to 1,000 x 643 and 78 kB,
the tile's from 500 kB to 84 kB and norm's from 724 kB to 124 kB.

Open and not checked
--------------------

* At the top, nine partition ``scan_out`` pins exceed the 320 ps slew limit
  (up to 485 ps at ``u_tile3/scan_out[11]``). In the tile, ``scan_out[11]``
  is driven by a BUFx3 at (7.6, 117.5) um, about 195 um of wire from its pin
  at (85.3, 0.0) um, because stitching puts the head of each chain near
  ``scan_in`` and leaves the tail wherever the run ends. The tile meets the
  limit against its own 10 fF output load only. At the top,
  ``u_tile1/scan_out[11]`` reads 37.7 fF and 429 ps although its first
  buffer is only about 20 um away; this is also the +24.5 ps path. Where the
  37.7 fF comes from is not yet understood. Stitching could end each chain
  near its ``scan_out`` pin, or put a buffer by the port.
* Hold is read with ideal clocks, so the misses at the input ports (0 ps
  minimum delay) are for the stage after the clock tree.
* The clock tree, detailed routing, design rules, the grid's drop and every
  check that the early run leaves out (slack, clocks, electrical and the rest)
  are not run yet.
