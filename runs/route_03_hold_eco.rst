Hold after routing and the ECO stage
====================================

Repair at the tree and at global routing aims 10 ps past every hold check at
the fast corner. After detailed routing and extraction the first full run of
each partition came out with less than that:

.. code-block:: text

   Startpoint: ld_in_data[92] (input port clocked by clk)
   Endpoint: ld_data_q[92]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Corner: fast
     19.6  126.8 v hold6783/Y (BUFx2_ASAP7_75t_R)
     11.6  138.4 v hold6784/Y (BUFx2_ASAP7_75t_R)
           3.7   slack (MET)

The misses of margin are all input ports with their ``-min 0`` budget, where
the extracted wires come out a little faster than the global routes.

The ECO stage reads the filled, routed database, extracts it, removes the
fillers and repairs setup and hold in an incremental global route. Cells that
did not change are locked while the new and resized ones are legalized, and
only the nets whose pins changed lose their wires before the detailed router
runs again. Fillers go back afterwards. The final stage now reads the ECO's
database by default (``ROUTE_FINAL_FROM``).

=======================  ==============  ==============  ==============  ==============
figure                   tile before     tile after      norm before     norm after
=======================  ==============  ==============  ==============  ==============
setup, SS                +56.6 ps        +56.7 ps        +22.2 ps        +22.2 ps
hold, FF                 +3.7 ps         +10.2 ps        +4.3 ps         +10.4 ps
cells changed            .               357             .               208
nets rerouted            .               131             .               29
router violations        0               0               0               0
ECO stage time           .               21 s            .               42 s
=======================  ==============  ==============  ==============  ==============

The ECO asks for 5 ps of hold margin, and repair pads the misses to about
10 ps. Its detailed route went from 35 violations to none in three passes on
the tile.

Not checked: as far as was seen, the router moved no clock wire, but the
trunks were not compared before and after.
