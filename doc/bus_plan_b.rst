Bus plan, derivative B
======================

Derivative B has the buses, the stations and the latency of release 1.1 (Bus plan), laid out afresh in an outline of 200.448 um by 160.38 um. The column buffer, the delay channels and the output buffer stand along the north edge, and the grid fills the band between the macro rows and the east below the macros (Mangaia-QEP specification, section Derivative B). A row therefore no longer crosses the block from west to east alone. The taps and the lane sources run between the delay channels at the north edge and the grid, and the stream buses run along the west and east edges. The three spare cycles of latency still go to the row and buffer buses only, and B keeps all three spare, at 21 cycles from the column-buffer read to the output-buffer write.

B's tables give every bus with its span in y as well as in x, and a bus counts as long when it spans over a third of B's width or over a third of its height. They come from B's routed layout.

.. include:: generated/b/run.rst

Buses
-----

.. include:: generated/b/buses.rst

Every long bus spans over a third of B's height, and all but the input and output streams also span over a third of its width. The streams count by their height alone, because their pins are spread along the west and east edges, and their registers stay close to those edges. Every long bus keeps more than 100 ps of setup slack at the slow corner, so none of them needs a station that release 1.1 does not have.

Tap bus span
------------

The tap bus cannot take a station, because a delay lane's lag of five cycles has no cycle to spare (Bus plan). With the delay channels against the north edge, its span grows with the height of the grid. The table sets B beside release 1.0, whose tap bus joins the same registers in a block 113.4 um tall. The span is the longest Manhattan distance between the centres of a tap register and an operand register, over the worst path to every endpoint of the hop.

=================================================== ============================== ==============================
Tap registers to the crossbars                      Release 1.0, run release-1.0   Derivative B, run b-5
=================================================== ============================== ==============================
Outline (um)                                        283.5 by 113.4                 200.448 by 160.38
Tap registers, x and y (um)                         158 to 227, 51 to 94           112 to 150, 101 to 131
Endpoints, x and y (um)                             139 to 257, 8 to 99            107 to 183, 21 to 125
Longest span, tap register to operand (um)          143                            159
Worst setup slack of the hop, slow corner (ps)      +108.4                         +148.0
=================================================== ============================== ==============================

In both layouts the longest span ends on an operand register of the grid, not on the output crossbar. It runs from ``u_dchan.tap_data[0][62]`` to an operand of stage 3 in release 1.0, and from ``u_dchan.tap_data[0][58]`` to an operand of stage 2 in B. B's span is 16 um longer than that of release 1.0, less than the Mangaia-QEP design review (row B5) expected from its estimates of about 205 um in B and about 170 um in the release, and the hop keeps more slack in B than in release 1.0.

The figures of release 1.0 come from the bus check on its layout in ``build/qep``, whose DEF is byte-equal to the released one, with the flow's extraction and at the same period and corner:

.. code-block:: shell

   make bus-plan BUS_SPANS=1

Every hop
---------

The table gives every hop of every bus with its endpoints, its worst setup slack at the slow corner, the x and y ranges of its startpoints and endpoints, its longest span, and the share of each layer in the routed length of the nets on the worst path to every endpoint.

.. include:: generated/b/bus_hops.rst

The hop of the buffer bus into the output-buffer macros rests on the macros' typical-only timing view, so its slack is an estimate. Hold slack, crosstalk and the fast corner are not reported here, because the sign-off judges every path in every mode and at every corner.

Writing the plan from another run
---------------------------------

The tables of this plan and of the Integration notes, derivative B, come from one command, which reads B's layout and its sign-off folder and rebuilds nothing:

.. code-block:: shell

   make integration-docs RUN=b-5 RUN_COMMIT=286ac90 RUN_LAYOUT=build/qep_b RUN_SIGNOFF=build/signoff/qep-b \
       DOCS_OUT=doc/generated/b RUN_SPARES=build/qep_b/spares.txt BUS_SPANS=1

``BUS_SPANS=1`` makes the bus check report the y ranges and the longest span of every hop, and the generator then judges a bus against B's height as well as its width. Without it, the check and the generator write the x ranges alone, as in the releases. ``RUN_SPARES`` names the spare list that B's layout writes beside its DEF, for the table of spare cells in the integration notes.
