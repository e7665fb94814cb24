Congestion at the crossbar channel
==================================

Every top run so far meets the clock once placed, but its global routes
overflow in one place: the 12 um channel between the east SRAM column of the
operand store and the west edges of ``u_tile0`` and ``u_tile2``, from about
y = 100 to 220 um. The crossbar sits there, between the store's read registers
in the pair channels and the tiles' ``bc_in_``/``ld_in_`` pins, and about
5,600 cells crowd into that box, three in five of them repair buffers. Most of
the overflow is on the vertical layers (M3, M5, M7), with M6 next, since M6 is
the only horizontal layer over the SRAMs below M7.

==========================================  ========  ===========  ========
top run                                     overflow  die > 100%   WNS ps
==========================================  ========  ===========  ========
first run, first top netlist                5,385     1.7%         -344.5
don't-use list in repair                    16,008    2.1%         +44.3
tile buses spread over the tile's edge      8,026     --           +31.5
top netlist synthesized against the views   46,445    3.7%         +33.4
tile SRAMs on the south edge (withdrawn)    51,758    4.0%         +30.8
channels rounded down to whole sites        40,002    3.1%         +24.5
crossbar channel of 36 um (trial)           1,845     1.4%         +30.7
==========================================  ========  ===========  ========

Overflow is the sum over all gcell edges of tracks missing, from a global
route with 25% of every layer held back. The figure moves by thousands between
runs that differ in little, but the hot spot stays in the same channel.

Two floorplan changes within the plan did not help. Spreading the tile's
west and east pins over the full rows beside its SRAMs (the tile bus pins had
been packed into 64 um in the middle of that edge) lowered the overflow once
and then not again, and it was kept because it costs the tile nothing. Moving
the tile's SRAM pair to the south edge, so that the two west tiles take their
buses far apart, made it worse (tile overflow 66 against 15) and was
withdrawn.

The trial with a 36 um channel between the store and the west tiles, in its
own build folder, took the overflow from 40,000 to 1,845 and moved the tightest
spot into a pair channel of the store. The die grows to 543.9 x 339.9 um
(1.6:1), and setup slack stays at +30.7 ps. A change to the plan's channel rule
is requested to allow that one channel (see the report). Until then the flow
keeps ``crossbar_channel`` at 12 um, and the floorplan check holds every
channel to 12 um.
