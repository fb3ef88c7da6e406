Mangaia-QEP specification
=========================

Mangaia-QEP filters table pages on their way from a storage processor's DRAM page cache to the host. A page arrives as chunks of 256 rows by eight 32-bit columns on a 256-bit stream. The block stores each chunk, reads it back one row per cycle, evaluates a compiled query expression on every row in a fixed-latency operator grid, and sends the surviving rows on a second 256-bit stream. It follows the statically scheduled reconfigurable array of *Software Defined Chips, Volume I*, Section 3.1 (design primitives) and Section 3.1.5 (configuration system): a query's configuration is loaded once, every path's latency is fixed when the query is compiled, and delay channels balance unequal branches without tags.

The block is one flat level, ``qep``, in ASAP7 at 1.0 GHz, with 24 SRAM macros. The storage processor carries two instances on one configuration ring. Everything you see at the ports is specified in the interface specification (Mangaia-QEP interface). This document gives the structure behind it, the timing and the floorplan.

Targets
-------

=============================== =====================================================================
Item                            Target
=============================== =====================================================================
``core_clk``                    1.0 GHz at SS, 0.63 V, 100 C, 5% OCV; hold also at FF; 30 ps setup and 8 ps hold uncertainty
``ring_clk``                    250 MHz, asynchronous to ``core_clk``, 120 ps uncertainty
Modes                           ``func``, and ``shift`` with both clocks at 100 MHz; full scan, clock gating
Input stream                    450 ps input and output delay
Output stream                   500 ps input and output delay
Ring                            1.6 ns input and output delay
Outline                         2.5:1 rectangle at 52% starting utilization, fixed at RTL freeze
Pin edges                       input stream west, output stream east, ring, scan and clocks south
Routing                         M1 to M7 with a third of the M7 tracks left empty, M8 and M9 for power
SLVT                            at most 28% of cells
Static IR drop                  3% per rail, 256x32 macros at 1.5 mW and 64x64 macros at 2.0 mW
Throughput                      one row per cycle (32 GB/s) sustained on the testbench workload
Latency                         column-buffer read to output-buffer write at most 24 cycles, the same in every configuration
=============================== =====================================================================

Units
-----

========== ============================================================================================
Unit       Contents
========== ============================================================================================
cbuf       input register and skid, write rotator, 16 ``fakeram7_256x32`` in two sets of eight banks, read address generator, credit counter, de-rotator, row register, row-bus station
grid       four stages of ``CELLS_PER_STAGE`` typed cells, each stage with its operand crossbar
dchan      eight 32-bit delay lanes in four pairs, one ``fakeregfile_64x64`` and one delay setting a pair, lane source muxes, lane and tap registers
rcarry     row carry: 16 stages of 256-bit registers from the row-bus station to the output crossbar
ocbar      output crossbar, final predicate, drop decision
obuf       buffer-bus station, 64-entry elastic buffer in four ``fakeregfile_64x64``, output skid and stream registers
cfg        shadow and active configuration registers, command execution, apply control, status
ring_node  ring frame registers, decode, the ring-to-core FIFO, reply state and response path
wrappers   one module each for the two SRAMs, the clock gate, the two-flop synchronizer and the reset synchronizer
========== ============================================================================================

The credit counter sits in cbuf beside the read address generator, so that a row's issue and its credit are decided in one cycle. Credit returns come from ocbar (a dropped row) and obuf (a beat that left) through registers, which only delays a return.

Column buffer
^^^^^^^^^^^^^

Value ``(r, c)`` of a chunk is stored in bank ``(r + c) mod 8`` at address ``32 c + r / 8``. A beat of column ``c`` therefore writes address ``k`` (its beat number) in all eight banks, with lane ``i`` rotated to bank ``(i + c) mod 8``. A row reads every bank once, bank ``b`` at address ``32 ((b - r) mod 8) + r / 8``, and the de-rotator puts the eight values back in column order. One set is written while the other is read. A set is written again only after its row 255 has been read, and the input skid holds a beat that has to wait for that.

Operator grid
^^^^^^^^^^^^^

Cell types are fixed by position. Cell 0 of stages 1 and 2 is a signed saturating 32x32 multiplier. The last cell of stages 2, 3 and 4, and the cell before it in stage 4, is a four-input predicate table. Every other cell is an ALU. At five cells a stage this gives 2 multipliers, 14 ALUs and 4 tables.

Every cell takes exactly three cycles from its operand registers to its output register. The multiplier forms four 16x16 partial products in its first cycle, adds them in its second and saturates in its third. The crossbar of stage 1 takes only the eight columns, because no tap can deliver a value of the same row that early. The crossbars of stages 2 to 4 take the previous stage's outputs and the eight taps.

Delay channels
^^^^^^^^^^^^^^

A lane writes its selected source into its macro every cycle. The path is source register, lane register, macro write, macro read, tap register, consumer's operand register. The read address trails the write address by ``d + 1`` entries, so the lag from source to consumer is ``5 + d`` cycles and the read and write addresses never meet. Stage 4's outputs are not lane sources, because nothing consumes a value later than the output crossbar.

Pipeline
--------

Cycle ``n`` of a row ends with the edge at which its registers of that cycle capture. Cycle 0 ends with the column-buffer read edge.

============== ===============================================================
Cycle          Step
============== ===============================================================
0              column-buffer macros take the row's read addresses
1              read data, set select, de-rotate, row register
2              row-bus station
3, 7, 11, 15   operand registers of stages 1 to 4 (crossbar hop)
6, 10, 14, 18  output registers of stages 1 to 4
3 to 18        row carry
19             output crossbar register, predicate decides
20             buffer-bus station
21             output-buffer macros take the write
23             ``out_tdata`` register, with the buffer empty and the output free
============== ===============================================================

The read-to-write latency is therefore 21 cycles against the limit of 24, in every configuration. Each crossbar hop is one cycle with no station. The row-bus and buffer-bus stations are the only registers outside a cell apart from the row carry, and three spare cycles remain for more stations on those two buses if the layout needs them.

Rows issue only while the output buffer has a credit, so the grid and the delay channels never stall. Bubbles and markers travel with their valid bit low, and every data register of a cell and of the row carry is clock-gated by the valid bit of the row that enters it.

Configuration and apply
-----------------------

Configuration frames reach the core domain through an eight-entry asynchronous FIFO with Gray pointers. The core executes one command a cycle. Writes go to the shadow set, and an apply copies the shadow set to the active set once the column buffer, its input path and the pipeline up to the output-buffer write are empty. The copy waits for both sets to be empty, not only for the reader to be idle, because a chunk that waits in the second set for credits still belongs to the old query. At five cells a stage 876 configuration bits exist, held twice.

Reads are answered by the core and carried back to the ring node through a held response register and a toggle synchronizer with an acknowledge. The ring node keeps the address and answer of the latest accepted read and the count of reads still outstanding, and discards the answers to earlier reads. An accepted apply clears the arrived flag and marks every earlier read stale, so a status read from before the apply can never show ``applied`` afterwards.

Replies have an opcode of their own, which every node forwards unchanged, so the second of two chained instances never takes the first one's reply for a read. Consumed writes and applies are not forwarded. Commands refused around a core reset or at a full FIFO set a sticky refused flag in the ring node, which goes out with the next reply.

Clocks and resets
-----------------

``core_clk`` drives everything but the ring node's frame registers, the FIFO's write side and the ring side of the response path, which run on ``ring_clk``. Every crossing goes through a two-flop synchronizer (pointers, toggles, resets) or is held data qualified by a synchronized pointer or toggle. Crossing paths are bounded to one ``core_clk`` period.

Both resets are active low and asynchronous at the pins. Each is synchronized by two flops in its own domain and in the other domain, and applied synchronously, because no ASAP7 scan flop has an asynchronous reset. In ``scan_mode`` the synchronizer outputs are bypassed by the pins. The FIFO's write side is held in reset by the ring reset and by the core reset seen in the ring domain, and its read side by the core reset and by the ring reset seen in the core domain. A reset pin must stay low for at least 16 ns. With that pulse, both domains see it at least twice, both sides of the FIFO are in reset at one moment, and no command can run twice after it.

Memories
--------

============ ===================== ===== ============ =================================================
Use          Macro                 Count Size (um)    Notes
============ ===================== ===== ============ =================================================
cbuf         ``fakeram7_256x32``   16    8.36 x 42.0  single port, two sets of eight banks
dchan        ``fakeregfile_64x64`` 4     8.36 x 28.0  one pair of lanes each
obuf         ``fakeregfile_64x64`` 4     8.36 x 28.0  64 bits of the 256-bit entry each
============ ===================== ===== ============ =================================================

All macros run on ``core_clk``. The 64x64 macro has separate read and write clocks, so there are 32 macro clock pins. Their pins lie on one long edge on M4, so they are never rotated, and they block M1 to M4. Their Liberty views are typical only (218 ps clock to output, 50 ps setup and hold), so they are derated by 10% and every figure that rests on them is an estimate. The kit's model of ``fakeregfile_64x64`` has other ports than its Liberty and LEF views, so the project keeps its own model, in which a read and a write of one address at one edge return the old word. Write masks are tied to all ones. Macro input hold is met by clocking the macros early against the registers that drive them, rather than by buffering some 1,300 macro inputs.

Size
----

``CELLS_PER_STAGE`` sets the size, from 3 to 5 with the throughput unchanged, and was chosen after the first synthesis to come nearest 50,000 cells (the figure ``logic_cells``: synthesized cells without buffers and ties). The first synthesis of the whole block gave these counts (run record Trial synthesis and cell count, in runs/):

=================== ======== ======== ========
Unit                3        4        5
=================== ======== ======== ========
cbuf                7,288    7,799    7,165
grid                13,583   18,325   23,088
dchan               2,928    3,310    3,823
rcarry              4,739    4,739    4,739
ocbar               2,267    2,312    2,310
obuf                4,393    4,593    4,724
cfg                 3,085    4,126    5,198
ring_node           1,167    1,182    1,250
Total               39,484   46,430   52,331
=================== ======== ======== ========

Five cells a stage come nearest 50,000, so ``CELLS_PER_STAGE`` is 5. The grid came out smaller than the plan's 26,000 (a multiplier is about 2,900 cells, not 5,000), and the column buffer, row carry and output buffer larger, mostly because the kit's scan flop has only an inverted output.

Floorplan
---------

Data flows west to east. The outline was sized from the plan's area and is now fixed from the measured area at RTL freeze.

RTL freeze
^^^^^^^^^^

The RTL is frozen at five cells a stage. The scan netlist of commit ``d363adc`` measured 9,240 um2 of standard cells and 7,491 um2 of macros at the floorplan, so 52% utilization in a 2.5:1 rectangle gives a core and die of 283.5 um by 113.4 um (32,149 um2), a whole number of rows and sites. Later RTL changes cite a report, a review finding or a failing test.

======================== ================================================================
Quantity                 Derivation
======================== ================================================================
Macro area               16 x 8.36 x 42.0 + 8 x 8.36 x 28.0 = 7,490 um2
Standard-cell area       15,000 scan flops at 0.36 um2 and the rest at about 0.08 um2: about 8,000 um2
Core area                (8,000 + 7,490) / 0.52 = 29,800 um2
Core outline             2.5:1, so about 273 um by 109 um
Core height needed       two 42 um macro rows and a band of at least 16 um: 100 um
======================== ================================================================

=================== ==========================================================================================
Region (x, um)      Contents
=================== ==========================================================================================
0 to 10             input channel: stream pins on M4 and M6 over the whole west edge, input register
10 to 115           column buffer: eight bank columns, set A against the north edge and set B against the south edge, columns in mirrored pairs whose pins face a shared channel; rotator and row register in the band between the rows
115 to 225          grid: stages 1 to 4 as columns from west to east, multipliers in stages 1 and 2, the row carry along the middle; delay-channel macros as two facing pairs against the north edge at the stage 2 and 3 boundary, lane and tap registers below them
225 to 273          output crossbar, credit logic, the four output-buffer macros as two facing pairs against the north edge, output registers and pins on the rest of the east edge
south edge          ring node and FIFO near the ring pins; clock, reset and scan pins in the middle
=================== ==========================================================================================

Four output-buffer macros in one column would need 112 um against a core about 106 um tall, so they stand as two facing pairs. The input stream's 259 pins need the whole west edge on two layers, because the column-buffer macros block M1 to M4 at that edge.

Macros are placed by script from the data flow, flush with the core edge, with halos that leave room for hold and drive buffers at their pins. Only M5, M6 and M7 pass over macros, and M6 is the only horizontal one of them, so east-west buses cross macros on M6 alone.

================ ======= =============================================================== ====================
Bus              Width   From, to                                                        Stations
================ ======= =============================================================== ====================
Row bus          256     row register to the stage 1 crossbar, lane muxes and row carry  one (cycle 2)
Row carry        256     row-bus station to the output crossbar                          every cycle, 3 to 18
Stage to stage   32/cell stage outputs to the next crossbar and the lane muxes           none
Tap bus          256     tap registers to every crossbar and the output crossbar         none
Lane source bus  256+    row-bus station and stages 1 to 3 to the lane registers         none
Buffer bus       256     output crossbar register to the buffer write                    one (cycle 20)
================ ======= =============================================================== ====================

The lag of 5 leaves no room for a station on the lane and tap buses, so a source crosses up to about 110 um to its lane register in one cycle, and a tap register up to about 110 um to an operand register.

Routing uses M1 to M7. One third of the M7 tracks over the block belongs to the chip's own buses: evenly spaced full-height bands placed from the track grid, with no block wire, via or strap in them, and kept free in the abstract. M8 and M9 carry power alone. The M1 and M2 rails are joined by straps on M5 and M6, over the macros too, up to a mesh on M8 and M9 whose M9 straps are the block's supply pins.

Clock plan
----------

``core_clk`` enters at the middle of the south edge and feeds a balanced tree to the flops, the clock gates and the 32 macro clock pins, which are scheduled early against the registers that drive them. ``ring_clk`` feeds only the ring node and the FIFO's write side. Vt is RVT by default, with LVT and SLVT used by repair, and SLVT is at most 28% of cells.

GDS
---

The GDS is streamed from the final DEF with the platform's layer map and the kit's cell layouts, keeping every cell as an instance. The SRAM macros have only abstract views, so the merge writes each of them as an empty cell under its own name, with its 24 instances in place. Their metal is therefore missing from the GDS, and the sign-off's DRC and LVS treat them as black boxes at their LEF pins.

Test
----

Every flop is a scan flop, stitched by location into 16 chains of at most about 1,000 after global placement: fifteen on ``core_clk`` and one on ``ring_clk``, so no chain crosses a domain. Once the clock tree is built, each chain keeps its flops but is ordered again so that neighbours share a clock leaf. The kit's scan flop has only an inverted output, so chains invert. Clock gates take ``scan_en`` on their test enable. No chain ends on a synchronizer's first stage.

Speed grade 1.2 GHz
-------------------

The 1.2 GHz grade is the function of release 1.1, the RTL of release 1.0 with the row counts (Mangaia-QEP interface, section Row counts), laid out afresh for a ``core_clk`` period of 827.3 ps. It is a drop-in for release 1.1 at the chip in its ports, pins, outline, function and latency, though not in its supply current. The ports, pins, pin order, outline, function, latency in cycles, ring and scan are those of release 1.1, and so are the routing layers, the empty third of M7 and the supply on M8 and M9. Only its cells, wires and clock tree are its own, and releases 1.0 and 1.1 are not changed by it.

The grade draws more supply current than release 1.1, so it leaves the chip a smaller share of the IR-drop limit. The integration notes give the grade's current and the chip's share at that current beside those of release 1.1 (Integration notes, section IR drop).

=============================== =====================================================================
Item                            Target
=============================== =====================================================================
``core_clk``                    827.3 ps (at most 833 ps) at SS, 0.63 V, 100 C, 5% OCV; hold also at FF; 30 ps setup and 8 ps hold uncertainty
``ring_clk``                    250 MHz at the chip, stated and timed at 4,000 ps with 120 ps uncertainty, as in release 1.1
Modes                           ``func``, and ``shift`` with both clocks at 100 MHz, as in release 1.1
Input stream                    450 ps outside the block, 347.3 ps inside
Output stream                   500 ps outside the block, 297.3 ps inside
Ring                            1.6 ns input and output delay
Crossing and reset bounds       one core period (827.3 ps) for the Gray pointers, toggles and reset pins; 1,000 ps for the FIFO word and the held response
Static IR drop                  3% per rail, 256x32 macros at 1.8 mW and 64x64 macros at 2.4 mW (the 1.0 GHz figures scaled to 833 ps; 0.7% more at 827.3 ps)
SLVT                            at most 28% of cells
Throughput                      one row per cycle (38.7 GB/s) sustained on the testbench workload
Latency                         column-buffer read to output-buffer write 21 cycles, the same in every configuration
=============================== =====================================================================

The stream delays outside the block belong to the neighbouring units and stay as they are. After the 30 ps setup uncertainty, a stream input has 827.3 - 450 - 30 = 347.3 ps inside the block and a stream output 827.3 - 500 - 30 = 297.3 ps, both figures at the 827.3 ps period. The crossing and reset bounds follow the period in the constraints. The FIFO word and the held response keep their bound of 1,000 ps. The core reads a FIFO word two core periods (1,654.6 ps) after its pointer, and the held response stays for two ring periods. The latency stays at 21 cycles, although 24 are allowed, so that a compiled query runs unchanged on either grade.

The ring clock is the chip's, 250 MHz in every grade, so the grade states and times ``ring_clk`` at 4,000 ps, as release 1.1 does. The testbench runs ``ring_clk`` at its own period of 4,008 ps, the 4.0 ns run 0.2% slow, at every core period, and ``core_clk`` at the period that the sign-off gives it, rounding every delay to its 1 ps grid. The core period is chosen for two properties of the testbench, and 827.3 ps is the longest period up to 833 ps, in steps of 0.1 ps, that has both:

- No ring edge falls on a core edge, where the simulator would decide their order. At 827.3 ps the bench runs ``core_clk`` with half periods of 414 ps (828 ps), so its core edges fall on multiples of 414 ps, and its ring edges on 1,133 + 2,004 k ps. Since 2,004 = 4 x 414 + 348 and the greatest common divisor of 348 and 414 is 6, which does not divide 1,133, no ring edge ever meets a core edge. ``make bench-edges`` checks this by that congruence for the grade's periods, and ``make bench-edges-bad`` shows the check failing with ``core_clk`` at 832 ps, where a ring edge meets a core edge at 31.200 ns.
- The framing run's sweep brackets the edge that sets the framing error. The run drives a one-beat chunk 1 to 8 core edges after a ring edge that takes a status read or a clear, and reads at which core edge, counted from the next ring edge, the beat was taken. With about 4.8 core edges to a ring period, that count between two ring edges is 4 or 5 from one try to the next, so the offsets that the sweep lands on depend on the period. At 831.5 ps they are -3, -1, 1, 2 and 3, and the run fails because no beat lands at 0, next to the first offset at which the read sees the error clear. It fails in the same way at every other period from 831.0 to 833.0 ps at which the edges stay apart, and passes at 827.3 ps. With the bench's earlier ring clock of 4.008 core periods the count was 4 in all but one ring period in 125, and the offsets came out consecutive at every core period. These failures are those of a sweep of eight tries. The bench now goes through the offsets again until the sweep brackets the edge, up to ``+framing_tries`` tries (64), so this property no longer limits the period, and the framing run passes at 831.5 ps after 12 tries. The grade keeps 827.3 ps and its layout, where the first property holds as well.

Both clocks run within 1% of their stated periods and no faster. Release 1.2 ran the grade at 831.5 ps with ``ring_clk`` stated at 3,332 ps, when the bench still tied its ring clock to the core period.

Derivative B
------------

Derivative B is the function of release 1.1, the RTL of release 1.0 with the row counts (Mangaia-QEP interface, section Row counts), laid out afresh at 1.0 GHz for a smaller chip of the storage processor. That chip stacks two instances in a column 201 um wide beside its page cache. The lower instance is mirrored top to bottom, so that the south edges of both face one channel between the blocks, which carries the ring hop, the clocks, the resets and scan. The ports, the pin edges and the pin order are those of release 1.1, so the neighbouring units connect as before, and the sign-off holds them to the release 1.1 layout. The pins are spread over the longer west and east edges, and the block works in either orientation. The outline, the places of the pins along the edges, the floorplan, the cells, the wires and the clock tree are B's own. Releases 1.0 and 1.1 and the 1.2 GHz grade are not changed by it, and their layouts stay byte-equal.

Targets of B
^^^^^^^^^^^^

=============================== =====================================================================
Item                            Target
=============================== =====================================================================
``core_clk``                    1.0 ns at SS, 0.63 V, 100 C, 5% OCV, with 30 ps setup uncertainty
Hold                            0 ps or more at SS and FF with 8 ps uncertainty, and +8 ps or more at FF in the sign-off
``ring_clk``                    4.0 ns with 120 ps uncertainty
Modes                           ``func``, and ``shift`` with both clocks at 10 ns
Port budgets                    450 ps (input stream), 500 ps (output stream) and 1,600 ps (ring) outside the block
Outline                         200.448 um by 160.38 um, 3,712 sites of 0.054 um by 594 rows of 0.27 um, at most 201 um wide
Die area                        32,148 um2, within the locked 32,140 to 32,160 um2
Utilization at the floorplan    52% for the design, stated with and without the spare cells
Pins                            the edges and order of release 1.1
Routing                         M1 to M7 with a third or more of the M7 tracks free in full-height bands, M8 and M9 for power
SLVT                            at most 28% of cells
Static IR drop                  3% per rail, 256x32 macros at 1.5 mW and 64x64 macros at 2.0 mW
Throughput                      one row per cycle
Latency                         21 cycles from the column-buffer read to the output-buffer write, in every configuration
Spare cells                     about 1% of the logic cells, in groups on a grid over the logic area
Active set clock                within 10 ps of the registers that the active set drives
=============================== =====================================================================

The block allows 24 cycles of latency, and B keeps 21 so that a compiled query runs unchanged on every product.

Outline
^^^^^^^

B keeps the area of release 1.1 and takes the proportions that the column allows:

============================== ====================================================================
Quantity                       Derivation
============================== ====================================================================
Area                           that of release 1.1, 283.5 x 113.4 = 32,149 um2
Height                         at 1.25:1, sqrt(32,149 / 1.25) = 160.37 um, so 594 rows of 0.27 um = 160.38 um
Width                          32,149 / 160.38 = 200.45 um, so 3,712 sites of 0.054 um = 200.448 um
Die area                       200.448 x 160.38 = 32,148 um2, aspect 1.2498
Room in the column             201 - 200.448 = 0.552 um
Band between the macro rows    160.38 - 2 x 42 = 76.38 um, against 29.4 um in release 1.0
Macros along the north edge    16 columns of 8.36 um (8 column-buffer, 4 delay-channel, 4 output-buffer) = 133.8 um, with their channels
============================== ====================================================================

Release 1.0's regions along x (column buffer 105 um, grid 110 um, output 48 um) do not fit into 200 um. B therefore puts the delay channels and the output buffer beside the column buffer on the north edge, and the grid in the band, which is now 76.38 um tall, and in the east below the macros.

The scan netlist of B, with the row counts, measured 9,320 um2 of cells and 7,491 um2 of macros at the floorplan of run b-1, which is 52.3% of the outline. With the 72.7 um2 of spare cells of runs b-4 and b-5 it is 52.5%.

Region plan
^^^^^^^^^^^

The table gives the regions as built in runs b-2 to b-5, which share the macro and pin places.

======================== ==========================================================================================
Region (x, um)           Contents
======================== ==========================================================================================
0 to 8.0                 input channel: the 259 input pins over the whole west edge on M4 and M6, about 0.62 um apart
8.0 to 102.9             column buffer: set A against the north edge, set B against the south edge, banks in mirrored pairs that face 7.0 um channels; input register, rotator and row register in the band between the sets (y = 42 to 118.4)
55.4 to 142.0            row carry in 16 placement slices of 5.41 um, in the band from beside the row register eastwards
east of 102.9            grid: from the band's east half it fills the full height east of the column buffer
104.2 to 151.7, north    delay channels as two facing pairs with 7.0 um channels, tap and lane registers beside their pins
153.0 to 200.4           output crossbar and credit logic; the four output-buffer macros as two facing pairs against the north edge with a 7.0 um channel; the 261 output pins on the east edge below them (y = 0 to 131.3), about 0.50 um apart, on M4 and M6
117.1 to 187.9, south    the 104 south pins on M5 in the order of release 1.1, centred on the free stretch of edge east of the column buffer
======================== ==========================================================================================

The north edge is therefore macros from x = 8.0 to 200.4 um. The delay channels cannot stand against the south edge, because the south pins take the edge east of the column buffer's south set. A 7.0 um channel holds the halos of its two macros (1.08 um each), two strips of 2.0 um that placement keeps free for hold and drive buffers, and 0.84 um for access to the pins. The macros keep the rules of the releases: flush with the north or south edge, never turned, with halos of 1.08 um, on the M4 grid, and only M5, M6 and M7 pass over them.

On the south edge, ``scan_in``, ``scan_en``, ``scan_mode`` and ``core_rst_n`` lie west of ``core_clk``, which is at x = 135.372 um, and ``ring_clk``, ``ring_rst_n`` and ``scan_out`` east of it, 0.96 um apart. The ring pins follow further east, 0.48 um apart.

The M7 bands are placed from B's own track grid: 13 bands of 81 tracks every 240 tracks, 1,053 of the 3,132 tracks (33.6%). The release's band of 83 tracks every 246 would fit 13 times into B's width (34.5%), and 12 bands would give 31.8%, less than a third.

The supply grid up to M9 is that of the releases: M5 straps every 2.7 um, M6 straps every 5.4 um, three pairs of M7 straps between each two bands every 15.36 um, and the mesh on M8 and M9. B's M5 straps are centred on its width, at an offset of 1.518 um. The releases' offset of 0.3 um put a pair of straps 0.04 um from B's east edge, where their vias met the M4 and M6 shapes of the east pins, and run b-2 stopped in detailed routing with 17 spacing violations there.

Clock plan of B
^^^^^^^^^^^^^^^

``core_clk`` and ``ring_clk`` enter on the south edge, and each feeds a buffer tree of its own. As in the releases (Clock plan, section Macro clocks), the 32 macro clock pins are taken off the register tree and get a small tree of their own, with a buffer beside each macro, a group buffer at the centre of each group, and a trunk buffer beside the clock pin with delay buffers, so that the macros lead the registers by 40 to about 60 ps for their input hold of 50 ps.

B's macro trunks run from the clock pin on the south edge to the north edge, about 130 um. The sign-off's extraction gives long trunk wires more delay than the flow's, and in the 1.2 GHz grade this took 4 to 5 ps of hold from the write-data pins of the register files (run record Speed grade 1.2 GHz: closure by class, section Hold at FF: the flow and the sign-off). B therefore repairs hold at the macros' data pins to a wider margin. The setting ``QEP_MACRO_HOLD_MARGIN`` (8 ps) is added to the 8 ps of hold uncertainty on every macro clock pin, the register files' write and read clocks included, in the repair stages only. On B's own trunks the sign-off read the macros' data pins up to 6.8 ps under the flow (run b-5), and the margin leaves them at +15.3 ps or more at FF. Register-to-register hold read 2.1 ps under the flow (run b-3), so B also repairs routed hold to 12 ps (``QEP_HOLD_MARGIN``) where the releases take 10 ps. The sign-off of run b-5 reads +9.7 ps of hold at FF, against the target of +8 ps.

The active configuration registers sit behind their own clock gate (``u_cfg.u_active_gate``). In the release and the grade they were clocked about 20 ps after the registers they drive. B places the gate with the placer and lets the tree builder balance its branch against the rest of the tree, and the branch must come within 10 ps of the registers it drives. ``make active-set-skew`` gives, for every path from the active set, the late clock arrivals at the slow corner at launch and capture, and the run record Derivative B gives the figures of B's routed layout beside those of release 1.0.

Scan is that of the releases: 16 chains, 15 on ``core_clk`` and one on ``ring_clk``, stitched after global placement and ordered again by clock leaf once the tree is built. The restitch carries the 1.2 GHz grade's two fixes. It follows the inverter pairs that repair puts into a chain, and it puts back a scan output buffer that repair removed. Both are in the restitch shared by every layout, and the release layouts never trigger them.

Spare cells
^^^^^^^^^^^

The spare cells stand in groups on a regular grid over the logic area, the band and the east included. The pitch is the largest, in steps of 0.25 um, that gives one spare gate or flop for every hundred cells at global placement. A group whose grid point falls inside a macro, its halo or within 3 um of them slides along its row to the nearest clear place within half a pitch that is a pitch from every other group, and is left out if there is none. The input channel beside the column buffer's sets holds groups in that way. Runs b-4 and b-5 have 58 groups on a 19.0 um grid. Each group is one row of eleven cells:

======================================================================================================== ==========================================================================
Cells, west to east                                                                                      Connections
======================================================================================================== ==========================================================================
``TIELOx1``                                                                                              its output drives every input of the group
``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AO21x1``, ``OA21x2``, ``XOR2x1`` inputs low from the tie cell, output open
``SDFHx1``                                                                                               clock from ``core_clk``, data, scan input and scan enable low, output open
======================================================================================================== ==========================================================================

That is 580 spare gates and flops, 1.1% of the 52,841 logic cells that synthesis gives B, in 72.7 um2 (runs b-4 and b-5). The gates and the tie cells are marked dont-touch, so that no repair removes or sizes them. The flops are left unmarked, because a marked flop stops the tree builder. They take ``core_clk`` as any register does, so the tree gives each a nearby leaf, and they are kept out of the scan chains, because the stitch and the restitch skip them by name. The spares are placed after global placement and before the scan stitch.

The first layout with spares, run b-1 at global placement (60 groups on a 17.25 um grid, before groups could slide), passed the sign-off's ``structure``, ``equiv`` and ``rtl`` checks (6 of 6, 6 of 6 and 7 of 7 items, with 414 of 43,576 compare points resting on random cycles), the equivalence check of the stitched netlist with the RTL, and the scan shift simulation of the 16 chains before the flow went on, and B's sign-off configuration needed no allowance for them.

Two instances in the column
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The upper instance stands in its normal orientation and the lower one is mirrored top to bottom (DEF orientation ``FS``), so that both south edges face one channel. The channel carries the ring hop from one instance's ``ring_out`` pins to the other's ``ring_in`` pins, 33 wires, and the clocks, resets and scan of both instances, 104 south pins each. Mirroring top to bottom keeps every x, so the two instances' south pins face each other, and their M7 bands and M9 supply straps line up. The lower instance's stream pins stay on their edges, with their bit order reversed from top to bottom. Integration notes, derivative B, section Two instances in the column, derives the channel's height from the pins and the chip's wiring.

ECO 2: count wrap flags
-----------------------

ECO 2 adds a sticky wrap flag for each row count to derivative B, as status bits 4 and 5 (Mangaia-QEP interface, section Wrap flags). A count wraps after 2^32 rows, 4.3 s at one row per cycle, which a full-table scan on B's chip can exceed, and the total it then reports looks right and is not. The change is made in metal alone. B's base layers stay as released in release 1.4, with its cells, their places and the fill, and the new logic is mapped onto B's spare cells. The level is ``qep-b-eco2``. It is built in ``build/qep_b_eco2`` on B's routed database of release 1.4, which ``make b`` rebuilds byte-equal, and its hand-off views are in ``views/b_eco2``.

The change is written first as RTL. ``eco/wrap_flags.patch`` applies to a copy on top of ``eco/row_counts.patch`` and changes the count unit (``qep_row_counts``), the model and the testbench, and that copy is simulated and signed off at the RTL as ECO 1 is.

Logic
^^^^^

For each count, the wrap is taken from the count's bit 31 and the next value on the data input of that flop. The flag's next value is ``not clear and (flag or wrap)``, where ``clear`` is the counts' own clear (``counts_clear``, the copy or a core reset). The clear term must stay in the flag's next value, because a clear of a count at 2^31 or more also takes bit 31 from 1 to 0 and looks like a wrap.

Bits 4 and 5 join the read path at the held response bits. Each flag is ANDed with the status word's select and the read strobe and ORed into the released bit, which is 0 for the status word. The released read mux and the 2:1 stage of the row counts stay whole.

============================ ================================================================= =====================================
Function                     Logic                                                             Cells
============================ ================================================================= =====================================
rows issued wrap             bit 31 of rows issued and not its next value                      ``spare_01_oa21``
rows issued flag (flop)      not clear and (flag or wrap)                                      ``spare_01_nor2``, ``spare_01_flop``
rows kept wrap               bit 31 of rows kept and not its next value                        ``spare_02_oa21``
rows kept flag (flop)        not clear and (flag or wrap)                                      ``spare_02_nor2``, ``spare_02_flop``
status bit 4                 released bit 4 or (issued flag and status select and read strobe) ``spare_08_nor2``, ``spare_02_or2``
status bit 5                 released bit 5 or (kept flag and status select and read strobe)   ``spare_09_nor2``, ``spare_08_or2``
status select                command address 0x00                                              ``spare_07_nor2``, ``spare_18_and2``,
                                                                                               ``spare_07_and2``, ``spare_08_nand2``
============================ ================================================================= =====================================

The kit's scan flop has only an inverted output, so each gate takes its released nets in the polarity that the layout has. The wrap and flag gate is an OA21 on the count's inverted bit 31, its next value and the flag's inverted output, followed by a NOR2 with the clear. The status select is built from two decodes that B already has (address bits 7 to 4 at 0, and bits 3 and 2 at 0) and the address bits 0 and 1. No inverter is needed. The released nets are found in B's netlist by their function (``scripts/eco2_nets.py``), not by name.

Spare cells used
^^^^^^^^^^^^^^^^

Each gate takes the nearest unused spare of its kind to the released pins that it joins, from the groups of Derivative B, section Spare cells. A spare flop takes a flag only if its clock leaf is an ungated ``core_clk`` leaf, which a query of the clock tree checks. No cell is added, removed, moved or resized, fillers included, and every spare left unused keeps its tie connections. The layout writes a table of the used spares, and both the scan chain script and the spares check read it. They judge the used cells by their new connections and every other spare as before. The table below takes one row for each used spare.

The table is generated from run eco2-1.

.. include:: generated/b_eco2/spares_used.rst

Wiring and masks
^^^^^^^^^^^^^^^^

Only the new wiring is routed, and every other net keeps its wires and vias. The new connections are routed on a scratch copy of the layout, read from the DEF with every released net made special so that the router holds it, and their wiring is then spliced into the patched DEF. A released net that gains a load (the counts' clear, a count's bit 31 and its next value, the read path or a scan link) keeps its released wiring, and only the branch from the new pin to the nearest M2 to M5 segment of that net's wiring is routed, then written as one tree that starts on that segment. Routed again whole, such a net would lose any wiring that it has on M6 or M7. Where a released net must be cut, at a held response bit, a scan link or a spare group's tie net, it has one driver and few loads and lies on M2 to M5 alone, which the script checks, so it is routed again whole there.

New wiring uses V1 to V4 and M2 to M5. M1, V0 and the base layers below them, and V5 to V9 with M6 to M9, are not touched, so eight masks change. A layer-by-layer comparison of B's GDS with that of ECO 2 lists the layers that differ. The list must hold exactly the planned layers, and it goes into the hand-off as the masks to make.

=================================== ============ ==============================================
Layers                              Planned      GDS comparison, run eco2-1
=================================== ============ ==============================================
base layers, V0, M1                 unchanged    unchanged (M1 gains via pads inside its pins)
V1, V2, V3, V4, M2, M3, M4, M5      changed      changed
V5 to V9, M6 to M9                  unchanged    unchanged
=================================== ============ ==============================================

The shape counts of each layer are in the integration notes of ECO 2.

Scan stitch
^^^^^^^^^^^

Full scan is kept. Each used spare flop is stitched in metal into the nearest ``core_clk`` chain. Its scan enable comes from a nearby ``scan_en`` net, its scan input from the chain link that it cuts, and its inverted output ``QN`` drives the next flop's scan input. The 16 chains and the scan ports stay those of B. A chain that takes a flop gains one inversion, so its test patterns must come from the chain list of ECO 2.

====================== ====================== ====================== ======================
Flop                   Chain                  Length in B            Length in ECO 2
====================== ====================== ====================== ======================
rows issued flag       9                      899                    901
rows kept flag         9                      899                    901
====================== ====================== ====================== ======================

Both flops went into chain 9, each at the link behind a hold buffer that lay nearest, ahead of ``u_row_counts.kept_count[24]`` and ``u_row_counts.kept_count[22]`` (run eco2-1).

Targets of ECO 2
^^^^^^^^^^^^^^^^

=============================== =====================================================================
Item                            Target
=============================== =====================================================================
Function                        status bits 4 and 5 as in Mangaia-QEP interface, section Wrap flags, and every other word that of B
``core_clk``                    B's limits, 1.0 ns at SS with 5% OCV and 30 ps setup uncertainty
Hold                            0 ps or more at SS and FF with 8 ps uncertainty, and +8 ps or more at FF in the sign-off
Base layers                     no cell added, removed, moved or resized, fillers included
Masks                           V1 to V4 and M2 to M5 only, by the GDS comparison, with the M7 bands still empty
Nets                            at most 100 rerouted, and the wiring of every other net unchanged
Scan                            full scan with 16 chains and B's scan ports
Ports, pins, outline, clocks    those of B, the clock tree included
SLVT                            at most 28% of cells
Static IR drop                  3% per rail
Throughput, latency             one row per cycle, and 21 cycles from the column-buffer read to the output-buffer write
=============================== =====================================================================

Sign-off of ECO 2
^^^^^^^^^^^^^^^^^

``signoff/qep_b_eco2.toml`` signs off the level ``qep-b-eco2`` and includes B's locked limits. Its frozen table starts from B's released DEF and keeps the ports, pins, pin order, outline, base layers and clock tree, with V5 to V9 and M6 to M9 held. M1 is not among its layers, because the check counts every via on M1 as a change of M1, and each connection to a spare's M1 pin needs a VIA12, which belongs to the V1 mask. With M1 listed, run eco2-1 showed exactly those 31 vias and no M1 shape. The GDS comparison holds the M1 mask instead, and finds it equal to B's. Its goals are 0 for cells added, removed, moved and resized, and at most 100 for nets rerouted.

The testbench cannot reach a wrap. 2^32 rows take 4.3 s of simulated time against 40 s for all runs, and the bench may not reach inside the design. The flags are therefore proved on the patched count unit by a property check with SymbiYosys (PDR), an open model checker, from any count value (``make wrap-flags-proof``). ``make wrap-flags-proof-bad`` runs the same check on a flag that ignores the clear and must fail. The equivalence checks of ECO 2's netlists with the patched RTL carry the result to the gates. Every bench run checks bits 4 and 5 against the model's flags at every status read, where both read 0.

The layout is held to its plan by the GDS comparison of B and ECO 2, the frozen check's layers, the scan shift simulation and the four-state check on ECO 2's layout. The scan chain script and the spares check run on that layout with the table of used spares, and each also runs on a bad case in which a used spare is missing from the table and must fail there.
