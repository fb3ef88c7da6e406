Bus plan
========

A row crosses ``qep`` from west to east. The column buffer (x 10 to 115 um) reads it, the grid (x 115 to 225 um) evaluates it, and the output buffer (x 225 to 283.5 um) stores the survivors. The buses that carry a row between these regions are 256 bits wide or more, and most of them span more than a third of the block's width of 283.5 um, which is 94.5 um. This document gives each of them, and the two stream buses from their pins to their registers, for the chip's top-level team.

Buses
-----

.. list-table::
   :header-rows: 1
   :widths: 12 10 24 24 14

   * - Bus
     - Width
     - From
     - To
     - Stations
   * - Row bus
     - 256
     - row register (``u_cbuf.assembled_row``)
     - stage 1 operand registers, lane registers, first row carry stage
     - one, the row-bus station (``u_cbuf.row_data``, cycle 2)
   * - Row carry
     - 256
     - row-bus station
     - output crossbar register (``u_ocbar.beat_data``)
     - every cycle from 3 to 18 (``u_rcarry.g_stage[0]`` to ``[15]``)
   * - Stage to stage
     - 32 per cell, 160 per stage
     - output registers of stage ``s`` (``u_cell.result``)
     - operand registers of stage ``s + 1``, and the output crossbar for stage 4
     - none
   * - Tap bus
     - 256
     - tap registers (``u_dchan.tap_data``)
     - operand registers of stages 2 to 4, output crossbar
     - none
   * - Lane source bus
     - 256 columns and 480 stage outputs, muxed to 256
     - row-bus station, output registers of stages 1 to 3
     - lane registers (``u_dchan.lane_data``)
     - none
   * - Buffer bus
     - 256
     - output crossbar register
     - output-buffer macros (``u_obuf.g_bank[*].u_entries``)
     - one, the buffer-bus station (``u_obuf.station_data``, cycle 20)
   * - Input stream
     - 256, valid, last and ready
     - ``in_tdata``, ``in_tvalid``, ``in_tlast`` on the west edge
     - input register (``u_cbuf.input_data``) and the skid control
     - none
   * - Output stream
     - 256, valid, last, 2 user bits and ready
     - output registers (``u_obuf.out_tdata``)
     - ``out_tdata``, ``out_tvalid``, ``out_tlast``, ``out_tuser`` on the east edge
     - none

Each crossbar hop, from one stage's output registers to the next stage's operand registers, takes exactly one cycle, and a row takes 21 cycles from the column-buffer read to the output-buffer write against a limit of 24. The three spare cycles can go only to the row bus and the buffer bus, because the architecture fixes each crossbar hop at one cycle and the row carry at one register a cycle. The lane source and tap buses take none, since a delay lane's lag of 5 cycles is made of the source register, lane register, macro write, macro read, tap register and operand register, with no cycle to spare. A source therefore reaches its lane register, and a tap register its operand register, in one cycle across the grid.

The macros block M1 to M4. Only M5, M6 and M7 pass over them, and M6 is the only horizontal layer of these, so a bus that crosses the column-buffer or delay-channel macros from west to east does so on M6. One third of the M7 tracks lie in bands reserved for the chip, and M8 and M9 carry power alone.

Measured spans, slack and layers
--------------------------------

The table gives, for every hop of every bus, the number of endpoints, the worst setup slack at the slow corner, the x range of the startpoints and endpoints, and the share of each layer in the routed length of the nets on the worst path to every endpoint. The figures come from ``make bus-plan`` on the placed database of run place-1 (``build/qep/3_place.odb`` at commit ``d363adc``), with placement estimates of the parasitics, because no routed database of that run was available when this was written. The layers are therefore not yet known, and the slack is an estimate before the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 14 28 9 9 9 9 22

   * - Bus
     - Hop
     - Endpoints
     - Slack (ps)
     - Start x (um)
     - End x (um)
     - Layers
   * - Row bus
     - row register to station
     - 256
     - +680.9
     - 56 to 101
     - 56 to 104
     - not routed
   * - Row bus
     - station to stage 1, lanes and row carry
     - 832
     - +201.1
     - 56 to 104
     - 87 to 235
     - not routed
   * - Row carry
     - stage to stage and to the output crossbar
     - 4,096
     - +540.4
     - 188 to 261
     - 202 to 264
     - not routed
   * - Stage to stage
     - stage outputs to the next operands
     - 979
     - +171.3
     - 117 to 227
     - 120 to 264
     - not routed
   * - Tap bus
     - tap registers to the crossbars
     - 979
     - +156.3
     - 148 to 207
     - 120 to 264
     - not routed
   * - Lane source bus
     - sources to lane registers
     - 256
     - +201.1
     - 57 to 140
     - 154 to 192
     - not routed
   * - Buffer bus
     - output crossbar register to station
     - 256
     - +670.1
     - 231 to 264
     - 234 to 273
     - not routed
   * - Buffer bus
     - station to buffer macros
     - 256
     - +724.4
     - 234 to 273
     - 240 to 279
     - not routed
   * - Input stream
     - pins to input registers
     - 259
     - +286.2
     - 0
     - 1 to 49
     - not routed
   * - Input stream
     - ready register to pin
     - 1
     - +318.2
     - 20
     - 0
     - not routed
   * - Output stream
     - output registers to pins
     - 260
     - +273.7
     - 279 to 283
     - 283
     - not routed
   * - Output stream
     - ready pin to registers
     - 265
     - +139.4
     - 283
     - 261 to 283
     - not routed

The row-bus station sits beside the row register in the column buffer, so the whole of the row bus's length, about 180 um, lies in its second hop. The row carry is placed in the east half of the grid (x 188 to 264 um), not along its middle, so its own hops are short, and the long wire from the station to the first row carry stage is part of the row bus. The buffer bus and the two stream buses span less than a third of the block. They are listed because they meet the block's edges and the output-buffer macros. The buffer bus's hop into the macros rests on the macros' typical-only timing view, so its slack is an estimate.

Running the check
-----------------

``make bus-plan`` runs ``scripts/bus_slack.tcl`` in the layout tool on the newest database in ``build/qep`` (``6_final.odb``, else ``5_route.odb``, ``4_cts.odb`` or ``3_place.odb``). You can name another with ``BUS_DATABASE``. It reads the flow's extraction beside the database when there is one, extracts a routed database that has none, and estimates the parasitics of a placed one. Clocks are propagated only where the database holds a clock tree. The hops are listed in ``scripts/buses.tcl``, each as two ends that are either instance names matched by a regular expression or ports, so you must update that list when a register of a bus is renamed. Paths into a register's scan input are left out. The report goes to ``build/qep/bus_slack.rpt``.

The check reports figures and judges none, because the sign-off judges the slack of every path. It fails only when it cannot run: when the database is missing, when an end of a hop matches nothing, or when a hop has no timing path. ``make bus-plan-bad`` runs it with ``tests/cases/buses_unmatched.tcl``, which names a register that the netlist lacks, and must fail.

Hold slack, crosstalk and the fast corner are not reported here.
