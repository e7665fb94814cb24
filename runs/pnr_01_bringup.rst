Placement flow bring-up
=======================

The stage scripts were brought up on netlists synthesized in the build folder
before the project's own synthesis targets existed: a stand-in tile with the
real port list, two buffer SRAMs and a crude PE array (36,704 cells), then the
tile RTL as it stood at 19:30 (50,948 cells), a stand-in norm (20,253 cells)
and the top with the partitions as black boxes (66,823 cells). None of these
netlists is kept.

Every stage ran end to end on all three levels, and the first runs settled
three points of the flow.

* odb cannot swap a flop for its scan twin in place (ODB-0045, the masters
  differ in pin count), so the swap rebuilds each flop under its own name
  with the same nets, and joins SE to ``scan_en``.
* Synthesis drives each ``scan_out`` bit through a buffer from one tie cell.
  Stitching takes the port over, then removes the buffer and the tie cell,
  which drive nothing once it has.
* The constraints hold ``scan_en`` and ``test_mode`` by case analysis, which
  keeps repair off their nets. Detailed placement lifts the analysis for the
  electrical repair, so that both get buffer trees, and reads the constraints
  again before setup repair.

==================  ========  ==========  =========  ==========
netlist             cells     outline um  WNS ps     hold ps
==================  ========  ==========  =========  ==========
stand-in tile       40,678    113 x 121   -6.3       +36.6
tile RTL, 19:30     53,214    127 x 136   +29.6      -6.6
==================  ========  ==========  =========  ==========

Hold is read with ideal clocks and the input ports' 0 ps minimum delay, so
the -6.6 ps on ``bc_in_data`` into its input register is no finding at this
stage.

The viewer leaves out cells smaller than about one pixel, so a placed picture
needs about 0.26 um a pixel or finer to show the cells at all. The tile is
drawn 560 pixels wide, the norm 400 and the top 2,100.
