Channels between the SRAMs of a store column
============================================

With the crossbar in its own 36 um region the top still overflowed 1,386
times, two thirds of it on M6, nearly all in and beside the channel of the
east SRAM pair. The SRAMs block M1 to M4, so M6 is the only horizontal layer over them
below M7. The SRAMs of a column stood at a 44 um pitch, 2 um apart, which
left almost no tracks between them. The wires from the read registers in the
two western pair channels to the crossbar region therefore crossed the east
pair nearly all on M6, above the east pair's own SRAM pins.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M6             1460361        362217           24.80%             3 /  0 / 939
   Total         12905318       1926938           14.93%             6 /  4 / 1386
   Tightest area (118.6, 201.8) (120.8, 204.1) um: 111% of what detailed routing can fill

The columns were opened up. The settings now give the channel between two SRAMs
of a column (``sram_gap_y``, 11.5 um), and the floorplan adds it to the SRAM
height found by query and rounds the pitch down to whole rows. That gives a
53.46 um pitch and 11.46 um channels, inside the 12 um rule. A column of six
now runs from y = 28.4 um to the top of the core, and the room below the store
for the APB front end, the registers and the BIST controller shrinks from
about 74 um to 26 um. The die does not change, because its width still sets
it.

Two pitches were tried, each in a build folder of its own, before the wider
one was taken into the flow. The flow's run reproduced the trial exactly.

==========================  ===============  ===============  ================
pitch (channel)             44 um (2 um)     48 um (6 um)     53.46 um (11.46)
==========================  ===============  ===============  ================
worst setup slack           +36.8 ps         +36.5 ps         +24.5 ps
worst hold slack            -6.5 ps          -5.7 ps          -5.6 ps
cells after repair          83,352           83,116           85,688
overflow                    1,386            602              125
overflow on M6              939              441              91
die above 100%              0.8%             0.6%             0.6%
==========================  ===============  ===============  ================

The worst setup path at 53.46 um is no longer in the gate unit. It runs from
``u_tile1`` (its ``scan_out[11]``) to the top's ``scan_out[80]`` port
(+24.5 ps), a wire that repair lines with eleven buffers (see the record of
the full run). The gate unit's lanes follow at +25.5 ps.

The 125 that remain sit at the pin edges of the east pair's SRAMs (the
tightest spot is at x = 133.4 um, y = 184.7 um, by the R0 column's pins).
The next step there would likely be a wider pair channel, which the 12 um
rule does not allow. Repair places 2,336 more cells than at the 44 um pitch.

The taps in the new rows between the SRAMs pass the early sign-off check
(see the record of the full run). Not checked: detailed routing of the
channels and the drop of the grid over the opened columns.
