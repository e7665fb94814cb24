Top outline and partition aspects
=================================

The top floorplan script sizes the die from the partitions' abstracts and the
top's own cells and SRAMs at 60% use, at 1.6:1, and then grows the die at the
same aspect until the column pairs of SRAMs, the 2 x 2 tiles and the norm
column fit side by side with 12 um channels. Placed on the first partition
views (tile 1.07, norm 2.0), the die came out at 549.5 x 343.4 um, set by its
width.

The width is the sum of the gate unit's strip, three SRAM column pairs (six
SRAMs a column fit the height), the crossbar channel, two tiles, two channels
and the norm column. Taller partitions make the die narrower, so the
partition aspects were set from the die height that balances that sum:

* tile height = (core height - 3 x 12 um) / 2, about 142 um, which gives an
  aspect of 1.17 at the tile's area;
* norm height = core height - 60 um, which leaves room for the DMA logic
  below it, about 260 um, an aspect of 3.0.

=========================  ==================  ==================
figure                     first aspects       balanced aspects
=========================  ==================  ==================
tile outline (um)          127.3 x 135.8       121.7 x 142.0
norm outline (um)          107.0 x 212.0       87.8 x 258.9
top die (um)               549.5 x 343.4       520.1 x 325.1
top use beside partitions  34.6%               43.8%
tile worst setup slack     +30.3 ps            +26.5 ps
norm worst setup slack     +28.9 ps            +25.2 ps
=========================  ==================  ==================

The tile's pair of SRAMs (78.5 um with its channel) and the norm's column of
two (33.3 um) both fit the narrower outlines. The top keeps a lot of room
north and south of the tiles and below the operand store, because the SRAM
columns and the tile block, not the area, set the die.

The top's outline after the synthesis against the partition views is
522.3 x 326.4 um (core 518.0 x 322.1 um).
