V1 cut rules and boundary register fences
=========================================

This record covers the runs ``route-tile-8``, ``route-norm-8`` and
``route-top-5`` to ``route-top-7`` (all built by the main build from the
commits named below) and the scratch runs that led to them.

V1 cut rules at every level
---------------------------

The whole sign-off of the first full pass failed drc on V1.S.2 at every level
(tile 2,031, norm 1,164, top 2,790 markers in the checked windows). Reading
the markers of the tile's windows against the GDS (a scratch script over the
deck's marker databases, not part of the project) gave the cause:

.. code-block:: text

   flagged pairs (x offset, y offset in nm): (9, 36) 906 markers, (8, 36) 750
   all V1 pairs on neighbouring M2 tracks:    (9, 36) 453 pairs,   (8, 36) 375, (0, 36) 180

Every pair of router V1 cuts on neighbouring M2 tracks whose x positions lie
8 or 9 nm apart was flagged, twice; exactly aligned pairs were not. Such
pairs join a cut on a cell's M1 pin (x at 9 nm past the 18 nm grid) with one
on an M1 track. The kit's LEF gives V1 only a plain 18 nm spacing.

``scripts/tech_lef.py`` writes a run-time copy of the kit's technology LEF
into ``build/tech`` with a V1 cut class and a cut spacing table: exactly
aligned cuts 18 nm apart, cuts that overlap in part 27 nm, and 23 nm corner to
corner. A rule file read on top of the kit's LEF (``read_rule_lef``) dropped
the table without a word; read as the technology LEF itself, the router's own
checker held it, and on the routed tile of ``f7f3cfb`` it counted 3,929 such
pairs. Every stage at every level now reads the copy (commit ``49f0e9f``).

With the rule, detailed routing ends with 0 violations at every level (tile
22.9 s, as before), and the deck finds no V1.S.2 marker: the tile's whole
sign-off run passed drc (39 of 195 windows, ``route-tile-8``).

==================  ===============  ===============
figure (final)      ``route-tile-8``  ``route-norm-8``
==================  ===============  ===============
setup, SS           +26.9 ps          +21.9 ps
hold, FF            +10.0 ps          +10.3 ps
router violations   0                 0
==================  ===============  ===============

Boundary register fences at the top
-----------------------------------

Flat timing of the first full pass had the top's placer pulling boundary
registers towards their logic: the last gate data stage sat 380 um from
norm's ``gate_data`` pins (25 repeaters, -17.0 ps, 636.8 ps of norm's 560 ps
input budget) and tile 2's result register 180 um from its ``res_`` pins
(547.5 ps of 280). ``flow/fences.tcl`` now fences register groups beside the
partition edge that their pins face (``place_fences`` in the top's
configuration): each tile's result register at its ``res_`` pins in the middle
channel, the gate data pipe's first stage along the south strip and its last
at norm's ``gate_data`` pins, and norm's read data register at its
``cfg_rdata`` pins.

Two faults showed on the way, each in a full run:

* The scan swap rebuilds each flop and dropped it from its fence group, so in
  ``route-top-5`` no fence held a register (the fences then only kept other
  cells out). The scan swap now re-adds the flop.
* Legalisation moved every tap inside a fence to its edge. The top's sign-off
  placement check found 107 cells up to 49.8 um from a tap. The fixed cells
  inside a fence now join its group.

The partition clock chains also got finer pads: a pad buffer that lands late
is tried as BUFx2 to BUFx6f, and keeps the size nearest the target.

.. code-block:: text

   partition clock: 3 pad buffers at the root, top registers 572.8 ps
   partition clock: u_norm pin 304.9 ps for 303.2 ps, 1 pad buffers
   partition clock: u_tile0 pin 353.4 ps for 350.3 ps, 5 pad buffers

=================================  ===============  ===============  ===============
figure (top)                        ``route-top-4``  ``route-top-5``  ``route-top-7``
=================================  ===============  ===============  ===============
fences hold their registers         no fences        no               yes
setup at global route, SS           -38.2 ps         -62.0 ps         -8.0 ps
setup, func SS (final)              -17.0 ps         -37.5 ps         +7.4 ps
setup, bist SS (final)              -17.0 ps         -37.5 ps         +7.4 ps
TNS (final)                         -91.1 ps         -540.4 ps        0
hold, FF (final)                    +9.7 ps          +9.2 ps          +9.8 ps
router violations                   0                0                0
=================================  ===============  ===============  ===============

``route-top-6`` (fences held, taps moved out of them) read +4.4 ps; its
sign-off run was stopped at the placement check.

Flat timing and port budgets
----------------------------

Flat timing on ``route-top-7`` with the partitions' extracted parasitics
(``make flat-timing``) reads setup +6.4 ps at SS in func and bist, hold
+9.8 ps at FF, and hold inside each partition equal to the partition alone.
Norm's input budget now holds (``raw_valid`` 525.0 of 560 ps worst), and so
does its read data output (346.9 of 400 ps). Still over, though every path
meets, and listed in ``signoff/pending``:

* the near tiles' ``bc_in_data`` (608.9 and 643.1 of 560 ps): the crossbar's
  select registers fan out across 256 bits, and launch at the top's later
  leaves;
* ``res_data`` (up to 392.7 of 280 ps) and ``bist_fail`` (up to 354.5 of
  280 ps), with the result registers now beside the pins;
* norm's ``gate_req`` (412.8 of 400 ps) and ``raw_free`` (400.9);
* the tiles' scan ports in func and bist (``scan_in`` up to 491.5 of 340 ps,
  ``scan_out`` up to 581.1 of 340 ps), through the top's scan repeaters.
