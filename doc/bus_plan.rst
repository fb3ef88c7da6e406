Bus plan
========

A row crosses ``qep`` from west to east. The column buffer (x 10 to 115 um) reads it, the grid (x 115 to 225 um) evaluates it, and the output buffer (x 225 to 283.5 um) stores the survivors. The buses that carry a row between these regions are 256 bits wide or more. The plan expected each of them to span more than a third of the block's width (94.5 of 283.5 um), and this document gives all of them, with the two stream buses from their pins to their registers, for the chip's top-level team. In the routed layout four of them span more than a third: the row bus, the stage to stage bus, the tap bus and the lane source bus.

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

The table gives, for every hop of every bus, the number of endpoints, the worst setup slack at the slow corner, the x range of the startpoints and endpoints, and the share of each layer in the routed length of the nets on the worst path to every endpoint. The figures come from ``make bus-plan`` on the final database of run route-3 (``build/qep/6_final.odb``), with the parasitics that the flow extracted from it (``6_final.spef``).

.. list-table::
   :header-rows: 1
   :widths: 12 24 9 8 9 9 8 21

   * - Bus
     - Hop
     - Endpoints
     - Slack (ps)
     - Start x (um)
     - End x (um)
     - Routed length (um)
     - Layers
   * - Row bus
     - row register to station
     - 256
     - +666.2
     - 56 to 101
     - 56 to 104
     - 3,276
     - M2 24%, M3 16%, M4 39%, M5 3%, M6 19%
   * - Row bus
     - station to stage 1, lanes and row carry
     - 832
     - +161.9
     - 56 to 104
     - 87 to 235
     - 55,662
     - M2 10%, M3 13%, M4 29%, M5 16%, M6 27%, M7 5%
   * - Row carry
     - stage to stage and to the output crossbar
     - 4,096
     - +517.9
     - 188 to 261
     - 202 to 264
     - 23,739
     - M2 27%, M3 35%, M4 21%, M5 11%, M6 6%
   * - Stage to stage
     - stage outputs to the next operands
     - 979
     - +176.6
     - 117 to 227
     - 120 to 264
     - 34,635
     - M2 13%, M3 19%, M4 28%, M5 20%, M6 16%, M7 5%
   * - Tap bus
     - tap registers to the crossbars
     - 979
     - +129.7
     - 148 to 206
     - 120 to 264
     - 39,134
     - M2 11%, M3 18%, M4 28%, M5 18%, M6 19%, M7 6%
   * - Lane source bus
     - sources to lane registers
     - 256
     - +161.9
     - 59 to 157
     - 154 to 192
     - 12,861
     - M2 10%, M3 29%, M4 24%, M5 22%, M6 12%, M7 3%
   * - Buffer bus
     - output crossbar register to station
     - 256
     - +640.4
     - 231 to 264
     - 234 to 273
     - 4,468
     - M2 17%, M3 29%, M4 21%, M5 28%, M6 4%, M7 1%
   * - Buffer bus
     - station to buffer macros
     - 256
     - +608.4
     - 234 to 273
     - 240 to 279
     - 4,897
     - M2 9%, M3 29%, M4 10%, M5 41%, M6 5%, M7 6%
   * - Input stream
     - pins to input registers
     - 259
     - +256.3
     - 0
     - 1 to 49
     - 2,442
     - M2 32%, M3 38%, M4 12%, M5 15%, M6 3%
   * - Input stream
     - ready register to pin
     - 1
     - +281.5
     - 20
     - 0
     - 23
     - M2 17%, M3 10%, M4 72%, M5 1%
   * - Output stream
     - output registers to pins
     - 260
     - +244.9
     - 279 to 283
     - 283
     - 2,070
     - M2 31%, M3 33%, M4 19%, M5 13%, M7 4%
   * - Output stream
     - ready pin to registers
     - 265
     - +97.9
     - 283
     - 261 to 283
     - 640
     - M2 26%, M3 39%, M4 10%, M5 20%, M7 4%

The row-bus station sits beside the row register in the column buffer, so nearly all of the row bus's length, up to about 180 um, lies in its second hop, which runs mostly on M4 and M6 (29% and 27% of its length). The row carry is placed from x 188 to 264 um, at the east end of the grid and in the output region rather than along the grid's middle, so its own hops are short and it spans only 76 um. The long wire from the station to the first row carry stage is part of the row bus instead. The stage to stage, tap and lane source buses each cross the grid in one cycle with at least 129 ps to spare. The buffer bus and the two stream buses span less than a third of the block. They are listed because they meet the block's edges and the output-buffer macros. The tightest hop is the one from ``out_tready``, whose input delay takes 500 ps of the cycle and which reaches 265 output and skid registers.

The buffer bus's hop into the macros rests on the macros' typical-only timing view, so its slack is an estimate. The extraction rules of the kit have a single model, so the slow corner differs from the fast one in its cells alone. Before the clock tree (run place-1, with placement estimates) every hop but stage to stage showed 15 to 42 ps more slack, and the hop into the buffer macros 116 ps more, partly because the macros are now clocked 40 to 62 ps ahead of the registers that drive them.

Running the check
-----------------

``make bus-plan`` runs ``scripts/bus_slack.tcl`` in the layout tool on the database of the latest stage in ``build/qep`` (``6_final.odb``, else ``5_route.odb``, ``4_cts.odb`` or ``3_place.odb``). You can name another with ``BUS_DATABASE``. It reads the flow's extraction beside the database when there is one, extracts a routed database that has none, and estimates the parasitics of a placed one. Clocks are propagated only where the database holds a clock tree. The hops are listed in ``scripts/buses.tcl``, each as two ends that are either instance names matched by a regular expression or ports, so you must update that list when a register of a bus is renamed. Paths into the scan inputs of a register are left out. The report goes to ``build/qep/bus_slack.rpt``.

The check reports figures and judges none, because the sign-off judges the slack of every path. It fails only when it cannot run: when the database is missing, when an end of a hop matches nothing, or when a hop has no timing path. ``make bus-plan-bad`` runs it with ``tests/cases/buses_unmatched.tcl``, which names a register that the netlist lacks, and passes only when the check fails there.

Hold slack, crosstalk and the fast corner are not reported here.
