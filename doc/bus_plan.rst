Bus plan
========

A row crosses ``qep`` from west to east. The column buffer (x 10 to 115 um) reads it, the grid (x 115 to 225 um) evaluates it, and the output buffer (x 225 to 283.5 um) stores the survivors. The buses that carry a row between these regions are 256 bits wide or more. This plan gives every one of them, with the two stream buses from their pins to their registers, so that you can see from the chip's top level what runs under the block's M7 bands and how much timing margin each bus keeps. The buses that span over a third of the block's width come first.

The tables are written by a generator from one routed layout, and each names the run it comes from.

.. include:: generated/run.rst

Buses
-----

.. include:: generated/buses.rst

The width is the one in the specification. The ends give the registers (or pins) at each end of the bus, where they lie in x, and the number of timing endpoints at the far end. A station is a register stage on the bus between its ends.

Each crossbar hop, from one stage's output registers to the next stage's operand registers, takes exactly one cycle, and a row takes 21 cycles from the column-buffer read to the output-buffer write against a limit of 24. The three spare cycles can go only to the row bus and the buffer bus, because the architecture fixes each crossbar hop at one cycle and the row carry at one register a cycle. The lane source and tap buses take none, since a delay lane's lag of 5 cycles is made of the source register, lane register, macro write, macro read, tap register and operand register, with no cycle to spare. A source therefore reaches its lane register, and a tap register its operand register, in one cycle across the grid.

The row carry is placed in 16 slices across the grid in pipeline order, stage k beside the grid cells of cycle 3 + k, so the row bus ends at the grid's west edge and each carry hop is a few microns long. With the carry gathered beside the output crossbar instead, the row bus ran up to 176 um from its station (run record Hold buffers by cause).

The macros block M1 to M4. Only M5, M6 and M7 pass over them, and M6 is the only horizontal layer of these, so a bus that crosses the column-buffer or delay-channel macros from west to east does so on M6. The M7 share of a bus lies outside the bands reserved for the chip, which hold no wire of the block, and M8 and M9 carry power alone.

Every hop
---------

The table gives, for every hop of every bus, the number of endpoints, the worst setup slack at the slow corner, the x range of the startpoints and endpoints, and the share of each layer in the routed length of the nets on the worst path to every endpoint.

.. include:: generated/bus_hops.rst

The hop of the buffer bus into the output-buffer macros rests on the macros' typical-only timing view, so its slack is an estimate. The extraction rules of the kit have a single model, so the slow corner differs from the fast one in its cells alone. The ``out_tready`` hop starts at a pin whose input delay takes 500 ps of the cycle, and it fans out to every output and skid register.

Hold slack, crosstalk and the fast corner are not reported here. The sign-off judges the slack of every path in every mode and at every corner.

Writing the plan from another run
---------------------------------

The tables of this plan and of the integration notes come from one command, which rebuilds nothing:

.. code-block:: shell

   make integration-docs RUN=release-1.1 RUN_LAYOUT=build/eco1 RUN_FINAL=8_final RUN_SIGNOFF=build/signoff/qep-eco1

It reads the release 1.0 layout in ``build/qep`` and the sign-off folder ``build/signoff/qep`` unless you name others with ``RUN_LAYOUT``, ``RUN_FINAL`` and ``RUN_SIGNOFF``, and takes the run's commit from the run table unless you give ``RUN_COMMIT``. The integration notes (section Writing this guide from another run) describe its steps, and ``make integration-docs-bad`` shows the generator refusing a sign-off report of another layout.

The bus slacks come from the bus check, ``make bus-plan``, which runs ``scripts/bus_slack.tcl`` in the layout tool. On its own it takes the database of the latest stage in ``build/qep`` (``6_final.odb``, else ``5_route.odb``, ``4_cts.odb`` or ``3_place.odb``), and you can name another with ``BUS_DATABASE``. It reads the flow's extraction beside the database when there is one, extracts a routed database that has none, and estimates the parasitics of a placed one. Clocks are propagated only where the database holds a clock tree. The hops are listed in ``scripts/buses.tcl``, each as two ends that are either instance names matched by a regular expression or ports, so you must update that list when a register of a bus is renamed. Paths into the scan inputs of a register are left out. The generator holds the width, the ends in words and the stations of each bus in the list, and it stops when a bus of the list is missing there or a station matches no register of the layout, so update both together. It refuses a bus report timed on placement estimates.

The bus check reports figures and judges none, because the sign-off judges the slack of every path. It fails only when it cannot run: when the database is missing, when an end of a hop matches nothing, or when a hop has no timing path. ``make bus-plan-bad`` runs it with a bus list that names a register the netlist lacks, and passes only when the check fails there.
