Collar check, the rule on decoded selects
=========================================

The first collar rule counted, on every functional path into an SRAM pin,
the merges (cells where BIST data enters) and the gates (cells whose side
inputs are the BIST select alone), and passed a path with at most one of each.
On the routed tile it failed six pins, and CI failed with it. The rule was
judged too strict at gate level and replaced, and the new rule was run on the
current layouts: tile netlists 789e2959c29a (16:28) and 36d371658c9a (17:39),
norm 449345cb9cad and the top b2ba12c58c2e (SHA-256 prefixes). The two tile
netlists come from the same synthesis and read alike.

What the first rule found
-------------------------

The six pins were ``u_buf1``'s address bits. Bit 5 was reported as:

.. code-block:: text

   FAIL u_buf1.u_sram.addr_in[5] from ld_valid_q$_SDFF_PP0_: 1 merge, 2 gate:
     _073754_ (AO221x2_ASAP7_75t_L, merge), _073742_ (NOR2x1_ASAP7_75t_R, gate),
     _073740_ (AND2x2_ASAP7_75t_R, gate)

The cone was traced by hand. The AO221 computes ``A1 & A2 | B1 & B2 | C``:

======  ==================================================  ==============
input   net                                                 as a function
======  ==================================================  ==============
A1      ``rd_addr_q[5]``                                    read address
A2      NOR2 ``_073742_`` of the BIST select and the AND2   ``~w & ~sel``
B1      ``ld_addr_q[5]``                                    load address
B2      AND2 ``_073740_`` of the write decode and ``~sel``  ``w & ~sel``
C       NOR2 of ``~sel`` and ``bist_addr_q[5]``             ``sel & addr``
======  ==================================================  ==============

Here ``w`` is ``buffer_write[1]``, an AND4 of ``ld_valid_q``, ``ld_buf_q`` and
the tile match, and ``sel`` is ``bist_sel_q``. Synthesis merged the buffer's
address multiplexer and the collar's into one AO221 with a decoded select per
leg. Each address reaches the pin through the AO221 alone. Only the select
path from ``ld_valid_q`` passes two gates, because the read leg's select is
taken from the load leg's gated select. ``u_buf0`` builds the same two legs in
parallel (``NOR2(w, sel)`` and ``AND2(w, ~sel)``) and passed with one gate.

Both structures are one multiplexer level. The two gates decode the two
selects of the one merge and sit beside the data legs, not in them. The first
rule could not tell a select path from a data path, so it held both to the
bound of a data path. It was also too loose in one place: a gate behind the
merge counted like a gate ahead of it, so an extra gate between the merge and
the pin of a pin with no other gate passed.

The new rule
------------

At each merge, a source that reaches it on two or more inputs is a select of
that multiplexer, and any other source is data. A path may hold one merge,
with one gate ahead of it on a data path or two on a select path (the decode
allowance), and no gate or folded cell (a cell whose side inputs mix the
select with functional signals) after it. A register inside the wrapper still
fails. The reasons are in the collar check's notes.

Four faulty cases were added, and the two that were there were kept. Under
the first rule, two of the new ones went unnoticed:

=========================  ====================  ============================
case                       first rule            new rule
=========================  ====================  ============================
``collar_extra_mux``       FAIL, names it        FAIL, names it (2 merges)
``collar_extra_register``  FAIL, names it        FAIL, names it
``collar_second_level``    pass on that pin      FAIL, names it (gate after)
                           (1 merge, 1 gate)
``collar_folded_after``    pass on that pin      FAIL, names it (folded after)
``collar_data_gates``      FAIL, names it        FAIL, names it (data bound)
``collar_deep_decode``     FAIL, names it        FAIL, names it (decode bound)
=========================  ====================  ============================

Under the first rule every case also failed on the six real pins.

Results
-------

Before, pins by (merges, gates) on the worst path. After, pins by (merges,
gates ahead of a data merge, gates ahead of a select merge, cells after the
merge):

=============  =====  =======================  ==========================  =========  =======
level          pins   before                   after                       allowance  result
=============  =====  =======================  ==========================  =========  =======
tmu_tile       528    514 (1, 0), 8 (1, 1),    514 (1, 0, 0, 0),           6          FAIL to
                      6 (1, 2)                 6 (1, 0, 1, 0),                        pass
                                               6 (1, 0, 2, 0),
                                               2 (1, 1, 0, 0)
tmu_norm       528    514 (1, 0), 14 (1, 1)    514 (1, 0, 0, 0),           0          pass
                                               12 (1, 0, 1, 0),
                                               2 (1, 1, 0, 0)
palisade_tmu   2368   795 (1, 0), 1573 (1, 1)  795 (1, 0, 0, 0),           0          pass
                                               260 (1, 0, 1, 0),
                                               1313 (1, 1, 0, 0)
=============  =====  =======================  ==========================  =========  =======

From the tile's log:

.. code-block:: text

   tmu_tile: 6 pins accepted under the decode allowance (2 select gates ahead of the merge):
     u_buf1.u_sram.addr_in[5], u_buf1.u_sram.addr_in[4], ... u_buf1.u_sram.addr_in[0]
   tmu_tile: collar check pass: 0 failing pins, 0 untraced (7.0 s)

At the top, the 260 pins with a select gate are the operand store's 256
address pins and four of its chip enables. The 1,313 with a data gate are
1,280 of the 2,048 write data pins, the 32 write enables and one chip enable,
where synthesis built the collar from two cells (an AND2 or NAND2 gate ahead
of a NOR2, NAND2 or AND2 merge).

``make check-collar`` took 25 s for the three levels (7 to 9 s each, at most
230 MB), and ``make check-collar-bad`` 70 s for the six cases.

Open
----

* Folded cells ahead of the merge are still not counted, and a decode gate
  may feed other logic besides its merge.
* The allowance fits one functional 2:1 multiplexer folded into the collar's.
  No level has a wider one folded in today.
