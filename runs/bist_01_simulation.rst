Memory BIST over APB, RTL and routed netlists
=============================================

The whole March C- BIST of the 42 SRAMs was run through the top's APB port
alone, first on the RTL and then on the routed netlists of ``route-top-7``,
``route-tile-8`` and ``route-norm-8`` (107,059, 56,688 and 78,435 cells,
netlist SHA-256 prefixes d907ada2d869, ab5ef03dd84d and 9473f330a3ff). The
bench writes COMMAND.BIST, polls STATUS until BIST_DONE and reads BIST_FAIL0
and BIST_FAIL1, as the Registers section of the interface specification gives
them. Monitors
bound to the SRAM models only watch each macro's enable. They record its first
and last BIST cycle and the number of macros enabled in each cycle. Cycles
count from the clk edge of the command's setup phase.

The netlist run reads the top with both partitions' netlists, the kit's cell
models and the project's SRAM models, from X and with the specify blocks off.
It checks the function of the BIST path, including the collars, the boundary
registers and the read-out over APB. It does not check timing.

Each level runs twice. The clean run must read every flag 0. The fault run
plants eight faults in the SRAM storage from the bench, at the falling clock
edge, between the model's own accesses:

=====  ====================  ==========  ====================================
macro  group                 fault       cell
=====  ====================  ==========  ====================================
5      operand store bank    stuck-at 1  row 17, bit 12
18     operand store bank    transition  row 40, bit 33 cannot rise
29     operand store bank    coupling    a rise of row 99 bit 20 sets row
                                         100 bit 7 to 1
32     tile 0 buffer         stuck-at 0  row 9, bit 200
35     tile 1 buffer         transition  row 33, bit 129 cannot rise
36     tile 2 buffer         coupling    a rise of row 21 bit 65 sets row 20
                                         bit 64 to 1
39     tile 3 buffer         stuck-at 1  row 63, bit 255
41     norm buffer           transition  row 0, bit 0 cannot rise
=====  ====================  ==========  ====================================

The fault run must read exactly these eight flags. It is also judged as a
clean run, and that check must fail on the eight flags and on nothing else.

Results
-------

=======  ======  ==================  ======  =======  ==============  =======
level    run     BIST_FAIL1, FAIL0   cycles  most     simulation      verdict
                                             enabled
=======  ======  ==================  ======  =======  ==============  =======
RTL      clean   00000000, 00000000  16,710  12       1.7 s, 0.4 GB   pass
RTL      faults  00000299, 20040020  16,710  12       1.9 s, 0.4 GB   pass
netlist  clean   00000000, 00000000  16,710  12       10.3 s, 0.8 GB  pass
netlist  faults  00000299, 20040020  16,710  12       8.8 s, 0.8 GB   pass
=======  ======  ==================  ======  =======  ==============  =======

The limits are 20,000 cycles and 12 macros. Every macro was enabled for
exactly 20 operations a word (5,120 cycles for an operand store bank and
1,280 for a buffer), and no enable was unknown. The RTL and netlist runs
agree cycle for cycle on every macro's first and last cycle. The whole
``make bist`` took 29 s, with a peak of 0.8 GB.

From the clean netlist log:

.. code-block:: text

   macro  group               instance                                                first    last  accesses  fail  expected
       0  operand store bank  u_opstore.g_half[0].g_plane[0].g_bank[0].u_mem.u_sram      20   10907      5120     0         0
      12  operand store bank  u_opstore.g_half[0].g_plane[1].g_bank[4].u_mem.u_sram    2582   13469      5120     0         0
      24  operand store bank  u_opstore.g_half[1].g_plane[1].g_bank[0].u_mem.u_sram    5144   16031      5120     0         0
      32  tile 0 buffer       u_tile0.u_buf0.u_sram                                    7707   16674      1280     0         0
      41  norm buffer         u_norm.g_buffer[1].g_second.u_buf1.u_sram               7707   16674      1280     0         0

   BIST_FAIL0  00000000 (pslverr 0)
   BIST_FAIL1  00000000 (pslverr 0)
   total BIST cycles  16710 (limit under 20000), from the COMMAND.BIST setup phase to the STATUS read that returned BIST_DONE
   SRAM activity      cycles 20 to 16674
   most macros enabled in one cycle  12 (limit 12), first at cycle 20

   BIST PASS

The netlist fault run's verdict lines:

.. code-block:: text

   netlist: BIST PASS (build/bist/netlist_faults.log)
   netlist faults: judged as a clean run, exit 1, 8 flags set where none may be, 0 other problems
   netlist faults: every planted fault shows in its own flag alone, and the clean check fails on them

Notes
-----

* The cycle count runs to the STATUS read that first returns BIST_DONE, so it
  includes the command's clock crossing and up to one poll (about 35 clk
  cycles). The SRAMs are active for 16,655 of the 16,710 cycles.
* The plan's figure of 16,640 cycles counts the operations alone. The 15
  more are idle bus cycles between the eight group passes.
* The RTL fault run also ran in Verilator 5.046 (bench, monitors and fault
  module unchanged), with the same flags and counts. ``make bist`` does not
  run it.
* Unchecked: timing on the netlist, any fault model beyond the three kinds
  planted here (address decoder faults among them), and pclk phases other
  than those of seeds 1, 2 and 7, which gave the same counts at RTL.
