Integration notes, derivative B
===============================

Derivative B of ``qep`` is a flat hard block of 200.448 um by 160.38 um in ASAP7, with the function, ports, pin edges, pin order, port budgets and latency of release 1.1 (Mangaia-QEP specification, section Derivative B). It is made for a chip that stacks two instances in a column 201 um wide, the lower one mirrored top to bottom. Everything in the Integration notes holds for B except its outline, the places of its pins along the edges, its M7 bands, its supply straps and its clock insertion delays, which you take from the tables below, and the placement of the two instances, which is described here. B's hand-off views are built by ``make b-views`` in ``build/qep_b/views`` and committed in ``views/b``.

.. include:: generated/b/run.rst

What holds and what differs
---------------------------

Release 1.1's figures below come from run release-1.1, whose tables the Integration notes give.

=============================== ===================================================== =====================================================
Item                            Release 1.1                                           Derivative B
=============================== ===================================================== =====================================================
Ports, pin edges, pin order     input stream west, output stream east, ring, clocks,  the same
                                resets and scan south
Port budgets outside the block  Integration notes, section Port timing                the same, counted from B's own mean clock arrival
Ring, resets, query changes     Integration notes, sections Two instances on one      the same
                                ring, Resets and Changing the query
Outline                         283.5 um by 113.4 um                                  200.448 um by 160.38 um
West pins                       over the whole west edge, about 0.44 um apart         over the whole west edge, about 0.62 um apart
East pins                       below the output-buffer macros                        below the output-buffer macros, y = 0 to 131.3 um, about 0.50 um apart
South pins                      in the middle of the south edge                       east of the column buffer, x = 117.1 to 187.9 um
M7 bands                        18 bands                                              13 bands, placed from B's own track grid
Supply                          M9 straps over the whole height                       M9 straps over the whole height, at B's own places
Clock insertion delays          release 1.1's tree                                    B's own tree
=============================== ===================================================== =====================================================

The layers are those of release 1.1. Bits alternate between M4 and M6 on both stream edges, the south pins are on M5, the block's signals use M1 to M7, and M8 and M9 carry its supply grid.

Pins
----

The tables give each run of pins with its first and last centre along the edge, in the block's own coordinates. ``doc/generated/b/pins.csv`` lists every pin of the same run with its layer, centre and box in um, one row a pin.

.. include:: generated/b/pins.rst

Port timing
-----------

The budgets outside the block, the drive of the inputs and the load on the outputs are those of release 1.1 (Integration notes, section Port timing). Each budget counts from the mean arrival of the clock edge at B's registers, which the clock table below gives.

Clocks
------

Both clocks enter on the south edge, ``core_clk`` at x = 135.372 um and ``ring_clk`` 0.96 um east of it, and each feeds a buffer tree of its own. The insertion delays are those of B's own tree, not of release 1.1, so balance your clock trees against this table as the Integration notes describe for release 1.1 (Integration notes, section Clocks). In the column, the two instances' clock pins face each other across the channel, and each instance's pin must be balanced against the stream registers of its own neighbours.

.. include:: generated/b/clocks.rst

The 32 macro clock pins are fed by a small tree of their own, ahead of the registers, as in release 1.1. You see nothing of it at the pins.

Two instances in the column
---------------------------

Place the two instances at the same x in the column. The upper instance stands in its normal orientation and the lower one is mirrored top to bottom, so that both south edges face one channel of 10.8 um between them:

=============== ============= =============================== ==========================
Instance        Orientation   Lower-left corner (x, y), um    South edge at y, um
=============== ============= =============================== ==========================
lower           ``FS``        (0, 0)                          160.38
upper           ``N``         (0, 171.18)                     171.18
=============== ============= =============================== ==========================

The column is then 331.56 um tall, and the instances leave 0.552 um of its 201 um width. Mirroring top to bottom keeps every x, which has these consequences:

- Every south pin of the lower instance lies directly below the same pin of the upper instance, across the channel.
- The M7 bands and the M9 supply straps of the two instances lie at the same x, so your M7 buses and the M9 straps can run through the whole column, the channel included.
- The lower instance's west and east pins keep their edges and their order, but run from top to bottom. In both instances ``in_tdata[0]`` and ``out_tdata[0]`` are the pins nearest the channel. A pin at y in the pin tables lies at 160.38 - y in the lower instance.

Mirroring changes no wire length or layer, so the block's timing, views and sign-off figures hold in both orientations.

Channel height
^^^^^^^^^^^^^^

The channel holds wires only. Its height follows from the number of wires that run along it, the tracks of the layers that carry them, and the room that their ends take. The pitches are those of the ASAP7 technology LEF:

======== ============ ============ ============================================================
Layer    Direction    Pitch (um)   Use in the channel
======== ============ ============ ============================================================
M4       horizontal   0.048        runs along the channel
M5       vertical     0.048        the pins, and the drop from each pin to its run
M6       horizontal   0.064        runs along the channel
M7       vertical     0.064        left free, so that the chip's buses in the bands cross the channel
M8, M9                             the chip's supply, with the M9 straps continued across
======== ============ ============ ============================================================

All 104 south pins of each instance face the channel, so every wire to them runs in it. The ring hop joins ``ring_out_valid`` and ``ring_out_data`` of one instance to ``ring_in_valid`` and ``ring_in_data`` of the other. Each ``ring_out`` pin lies 15.84 um east of its ``ring_in`` pin (33 pins at 0.48 um), so every hop wire runs 15.84 um along the channel. The 33 runs all overlap, between x = 172.09 and 172.57 um, and need a track each. Every other wire comes in from an end of the channel to its pin. The wires from one end overlap each other, and the derivation shares no track between the two ends.

============================================================================================== ======= =======
Wires along the channel                                                                        Wires   Tracks
============================================================================================== ======= =======
ring hop, ``ring_out`` of one instance to ``ring_in`` of the other                             33      33
ring ends, ``ring_in`` of the first instance and ``ring_out`` of the second                    66      66
``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``, resets and clocks, 38 for each instance 76      76
an empty track on each side of the four clock wires                                                    8
total                                                                                          175     183
============================================================================================== ======= =======

The tracks are ordered across the channel with the upper instance's own wires nearest to it, the hop in the middle, and the lower instance's own wires nearest to it. Each pin then drops on its own M5 track straight to its run. Where two pins face each other at one x, the upper one uses that track from above down to its half of the channel or to the middle, and the lower one from below, so the two never meet.

M4 and M6 give 1 / 0.048 + 1 / 0.064 = 36.5 tracks per um of height. Plan on half of them, to leave room for the vias that join every run to its M5 drop and for the end-of-line spacing of M4 and M6, which gives 18.2 tracks per um. The 183 tracks then take 10.04 um. A row of 0.27 um along each south edge holds the buffers that you put beside the input pins that you drive (Integration notes, section Port timing). That is at most 55 ``BUFx4`` cells of 0.378 um for each instance, 20.8 um of the 71 um that its south pins span, and the rows also keep the runs clear of the blocks' edges. This gives 10.04 + 2 x 0.27 = 10.58 um, which is 10.8 um in whole rows (40 rows). Sharing clocks, resets or scan wires between the two instances, or chaining their scan, needs fewer tracks, and the height above assumes none of it.

The two-instance test (``make ring-pair``) drives the ring through two instances at RTL, with the frames of the Integration notes (section Two instances on one ring). The ring output of one instance drives the ring input of the other directly, over about 27 um of wire in the channel, and the block's own ring slack leaves room for it:

.. include:: generated/b/ring.rst

Routing over the block
----------------------

Route your signals over B on M7 in its own bands only, which differ from those of release 1.1 in number and place. The block keeps its wires, vias and pins out of them, and its abstract keeps them free as well. M8 and M9 over the block carry its supply grid.

.. include:: generated/b/bands.rst

Supply
------

B's supply pins are its M9 straps over the whole height of the block, as in release 1.1, at B's own places. Connect the chip's grid to every strap of both nets (Integration notes, section Supply). In the column, the straps of the two instances line up, so you can continue them on M9 across the channel.

.. include:: generated/b/supply.rst

IR drop
-------

The specification allows 3% of static drop on each rail, and the chip's grid may take only what the block leaves of it. B's cells, wires and grid are its own, so take the share left to the chip's grid from B's table, not from that of release 1.1. Each instance of the column draws its current through the straps above it.

.. include:: generated/b/ir_drop.rst

Figures that rest on the SRAMs' typical views
---------------------------------------------

.. include:: generated/b/sram_views.rst

Spare cells
-----------

B carries 58 groups of spare cells for metal-only changes (Mangaia-QEP specification, section Derivative B). They are ordinary instances of the block's netlist and views, named ``spare_NN_kind``, with the gates' inputs tied low and their outputs open, and the flops on ``core_clk`` outside the scan chains. You need to do nothing for them at the chip. The table lists every group with the cells of its row and its place in the block's own coordinates. In the lower instance, the row of a group at y lies between 160.11 - y and 160.38 - y.

.. include:: generated/b/spares.rst

Writing these tables from another run
-------------------------------------

The tables come from the same command as those of the Integration notes, pointed at B's layout, its sign-off and its own folder:

.. code-block:: shell

   make integration-docs RUN=b-5 RUN_COMMIT=286ac90 RUN_LAYOUT=build/qep_b RUN_SIGNOFF=build/signoff/qep-b \
       DOCS_OUT=doc/generated/b RUN_SPARES=build/qep_b/spares.txt BUS_SPANS=1

The table of spare cells is written from the list of spare groups that the same layout writes beside its DEF, which ``RUN_SPARES`` names. ``BUS_SPANS=1`` adds the y ranges of the buses for the Bus plan, derivative B.
