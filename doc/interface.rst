Mangaia-QEP interface
=====================

This document gives what you see at the ports of ``qep`` and in its configuration words, fully enough to write a testbench or a driver from. Cycle numbers count rising edges of ``core_clk`` unless ``ring_clk`` is named. An edge "accepts" a transfer when valid and ready are both 1 just before it.

Ports
-----

==================== ===== ========= ===============================================
Port                 Dir   Clock     Meaning
==================== ===== ========= ===============================================
``core_clk``         in              datapath clock, 1.0 GHz
``ring_clk``         in              configuration ring clock, 250 MHz, asynchronous
``core_rst_n``       in    async     core reset, active low, at least 16 ns
``ring_rst_n``       in    async     ring reset, active low, at least 16 ns
``in_tdata[255:0]``  in    core_clk  eight 32-bit lanes, lane ``i`` in bits ``32i+31:32i``
``in_tvalid``        in    core_clk  beat present
``in_tlast``         in    core_clk  last beat of a chunk
``in_tready``        out   core_clk  beat can be accepted, from a register
``out_tdata[255:0]`` out   core_clk  one row, output lane ``i`` in bits ``32i+31:32i``
``out_tvalid``       out   core_clk  beat present, from a register
``out_tlast``        out   core_clk  last beat of a chunk
``out_tuser[1:0]``   out   core_clk  bit 0: the beat carries a row; bit 1: the chunk was discarded
``out_tready``       in    core_clk  the receiver takes the beat
``ring_in_valid``    in    ring_clk  frame present
``ring_in_data``     in    ring_clk  32-bit frame
``ring_out_valid``   out   ring_clk  frame present, from a register
``ring_out_data``    out   ring_clk  32-bit frame, 0 while ``ring_out_valid`` is 0
``scan_en``          in    both      scan shift enable, 0 in functional mode
``scan_mode``        in    both      test mode: bypasses the reset synchronizers
``scan_in[15:0]``    in    both      scan chain inputs (chain 15 on ``ring_clk``)
``scan_out[15:0]``   out   both      scan chain outputs
==================== ===== ========= ===============================================

Both streams follow the AXI4-Stream handshake. ``out_tvalid`` never depends on ``out_tready`` in the same cycle, and once raised it stays high with its beat unchanged until accepted. While ``out_tvalid`` is 0, ``out_tdata``, ``out_tlast`` and ``out_tuser`` keep the last beat.

Input stream
------------

A chunk is 256 beats of one column each. Beat ``k`` holds column ``k / 32``, rows ``8 (k mod 32)`` to ``8 (k mod 32) + 7``, with row ``8 (k mod 32) + i`` in lane ``i``. The last beat carries ``in_tlast``.

The block counts beats from the first beat after reset or after the end of the previous chunk.

================================== ==================================================================
Case                               Outcome
================================== ==================================================================
``in_tlast`` with beat 255         the chunk is complete and is filtered
``in_tlast`` with beat 0 to 254    the chunk is discarded, the framing error is set
beat 255 without ``in_tlast``      the chunk is discarded, the framing error is set, and every beat up to and including the next ``in_tlast`` is accepted and dropped
================================== ==================================================================

A discarded chunk leaves the block as one marker beat in its place among the chunks. A core reset in the middle of a page therefore costs the rest of that chunk and one marker, and the chunks after the next ``in_tlast`` come out right.

``in_tready`` may fall at any time, for example while both column-buffer sets are full. With ``in_tvalid`` held high, ``out_tready`` held high and every chunk complete, ``in_tready`` stays high and one row issues every cycle.

Output stream
-------------

Each chunk gives its surviving rows in row order, followed by exactly one beat with ``out_tlast``.

====================================== =========== ============== ==================
Beat                                   out_tlast   out_tuser      out_tdata
====================================== =========== ============== ==================
surviving row other than row 255       0           ``2'b01``      the output lanes
row 255, surviving                     1           ``2'b01``      the output lanes
marker for a chunk whose row 255 fell  1           ``2'b00``      0
marker for a discarded chunk           1           ``2'b10``      0
====================================== =========== ============== ==================

Latency
-------

Every row takes the same path, in every configuration.

=============================================================================== =========================================
Interval                                                                        Cycles
=============================================================================== =========================================
beat that ends a chunk accepted to read of row 0, or to the issue of its marker 3, with the reader idle and a credit free
column-buffer read to output-buffer write                                       21
output-buffer write to ``out_tvalid``                                           2, with the output register free
=============================================================================== =========================================

The column-buffer read is the edge at which the macros take row 0's read address. For a marker it is the edge at which the marker issues. The output register is free when ``out_tvalid`` is 0 or ``out_tready`` is 1. So if the last beat of a chunk is accepted at edge ``a`` in an idle block, row 0 (or the first surviving row ``r``, at ``a + 26 + r``) is on ``out_tdata`` from edge ``a + 26`` on. The read-to-write latency of 21 is the figure that the specification limits to 24. It is measured at the ports by subtracting the 3 and 2 cycles above.

Rows of one chunk issue on consecutive edges while credits last, and chunks issue in the order of arrival. While credits last, row 0 of a chunk is read, and the marker of a discarded chunk issues, at the later of two edges: the edge after the previous chunk's row 255 or marker, and the third edge after the beat that ends the chunk is accepted (``in_tlast`` with beat 255, ``in_tlast`` before it, or beat 255 without ``in_tlast``). So a chunk whose last beat is accepted one edge before the previous chunk's row 255 is read starts two edges after that row.

Credits
-------

The output buffer holds 64 beats and the block holds 64 credits. A row or marker takes a credit when it issues. A dropped row returns it when the final predicate drops it. A beat that leaves on the output stream returns its credit. Row 255 and every marker always write a beat, so they keep their credit until that beat leaves. When a credit is returned and a row issues in one cycle, both count and the number of free credits stays the same. A row or marker that waits for a credit is read, or issues, four edges after the event that returns one, which is the edge at which a beat leaves or edge ``r + 19`` of a dropped row read at ``r``.

Configuration ring
------------------

The ring carries one 32-bit frame a ``ring_clk`` cycle with ``valid``. A frame taken at ``ring_in`` at edge ``e`` leaves on ``ring_out`` from edge ``e + 1``.

============ ============ ======================================================
Bits         Field        Meaning
============ ============ ======================================================
31:28        hop count    commands: 0 addresses this block; replies: flags
27:24        opcode       1 write, 2 read, 3 apply, 4 reply
23:16        address      16-bit word address
15:0         data         write data or returned word
============ ============ ======================================================

================================ =========================================================
Frame at the ring input          What leaves on the ring output
================================ =========================================================
write, read or apply, hop 0      executed; a write or apply leaves nothing (valid 0), a read leaves a reply
write, read or apply, hop ``n``  forwarded with hop ``n - 1``
any other opcode                 forwarded unchanged, whatever its hop field
================================ =========================================================

Commands enter an eight-entry FIFO into the core domain in order. A command is refused when the FIFO is full or the core side is in reset. A refused write or apply leaves nothing on the ring, and a refused read still leaves a reply. Every refusal sets the refused flag.

A reply answers the latest earlier read that was accepted, not the read that carried it.

============ ================================================================================
Reply bits   Meaning
============ ================================================================================
31:30        0
29           refused: a command to this block was refused since the previous reply, or this read was
28           arrived: the answer to the latest accepted read is in the data field
27:24        4 (reply)
23:16        address of the latest accepted read, 0 if none since the FIFO's reset
15:0         its word if arrived, else 0
============ ================================================================================

The refused flag is cleared by the reply that carries it, and by a ring reset. A core reset also sets it when accepted commands or a read's answer were still on their way to or from the core, so that no command is lost without a trace. It can then also be set for commands that the core executed just before the reset. Answers to reads other than the latest accepted one are discarded. An accepted apply clears the arrived flag and makes every earlier read's answer stale, so the first reply after an apply never shows an old status. Because a reply answers an earlier read, poll the status word with reads until a reply has arrived with the status address. An answer is back in the ring node four ``ring_clk`` edges after the edge at which its read frame is taken at the ring input, and the core answers about one read in four ``ring_clk`` cycles. So a reply shows the previous read's answer only when that read went in at least four ``ring_clk`` cycles earlier, and reads sent on every cycle fill the FIFO and are refused.

Configuration words
-------------------

Writes go to a shadow set. An apply copies the shadow set to the active set that the datapath uses. Reads return the shadow word, masked to the bits that exist. Bits not listed read 0 and ignore writes, and so do unlisted addresses. ``N`` is ``CELLS_PER_STAGE``, which is 5.

======================================== ====== ==========================================================
Address                                  Bits   Field
======================================== ====== ==========================================================
``0x00`` status (read only)              0      applied
                                         1      apply pending
                                         2      write refused (sticky)
                                         3      framing error (sticky)
                                         4      rows issued wrapped (sticky), ECO 2 of derivative B only
                                         5      rows kept wrapped (sticky), ECO 2 of derivative B only
                                         11:8   ``N``
``0x01`` control (reads 0)               2      1 clears write refused
                                         3      1 clears framing error
``0x02`` predicate                       3:0    source
                                         4      enable
                                         5      invert
``0x04`` rows issued, low (read only)    15:0   bits 15:0 of rows issued, from release 1.1
``0x05`` rows issued, high (read only)   15:0   bits 31:16 of rows issued, as captured by the last read of 0x04
``0x06`` rows kept, low (read only)      15:0   bits 15:0 of rows kept, from release 1.1
``0x07`` rows kept, high (read only)     15:0   bits 31:16 of rows kept, as captured by the last read of 0x06
``0x08 + L`` output lane ``L``           3:0    source
``0x10 + L`` delay lane ``L``            4:0    source
``0x18 + P`` delay pair ``P``            4:0    delay setting ``d``
``0x20 s + 4 j + w``                     15:0   word ``w`` of cell ``j`` of stage ``s`` (below)
======================================== ====== ==========================================================

Cell words, for stage ``s`` from 1 to 4 and cell ``j`` from 0 to ``N - 1``:

====== ============================ ====================== ========================
Word   ALU                          multiplier             table
====== ============================ ====================== ========================
0      3:0 source A, 7:4 source B   3:0 A, 7:4 B           3:0 A, 7:4 B, 11:8 C, 15:12 D
1      3:0 operation, 4 signed,     none                   15:0 truth table
       5 use constant
2      constant bits 15:0           none                   none
3      constant bits 31:16          none                   none
====== ============================ ====================== ========================

In stage 1 only bits 2:0 of each source field exist. Cell 0 of stages 1 and 2 is a multiplier. The last cell of stages 2, 3 and 4, and cell ``N - 2`` of stage 4, is a table. Every other cell is an ALU. Every word resets to 0, which gives a query that passes every row unchanged.

Sources
^^^^^^^

============================== =============================================================
Field                          Codes
============================== =============================================================
stage 1 operand                0 to 7: column
stage 2 to 4 operand           0 to ``N - 1``: previous stage's cell; 8 to 15: tap 0 to 7; others: 0
delay lane source              0 to 7: column; ``8 s + j``: cell ``j`` of stage ``s`` (1 to 3); others: 0
output lane source             0: the row's own column ``L``; ``1 + j``: cell ``j`` of stage 4; 8 to 15: tap; others: 0
predicate source               0 to ``N - 1``: cell of stage 4; 8 to 15: tap; others: 0
============================== =============================================================

Operations
^^^^^^^^^^

``B`` is the constant when "use constant" is 1, else source B. Comparisons give 1 or 0. "signed" selects two's complement for the ordered comparisons, min and max.

==== ========= ===================== ==== ========= =====================
Code Name      Result                Code Name      Result
==== ========= ===================== ==== ========= =====================
0    pass      A                     8    lt        A < B
1    add       A + B mod 2^32        9    le        A <= B
2    sub       A - B mod 2^32        10   gt        A > B
3    and       A & B                 11   ge        A >= B
4    or        A | B                 12   min       smaller of A and B
5    xor       A ^ B                 13   max       larger of A and B
6    eq        A == B                14   (none)    0
7    ne        A != B                15   (none)    0
==== ========= ===================== ==== ========= =====================

A multiplier gives the signed product of A and B, saturated to the 32-bit range (``0x7fffffff`` or ``0x80000000``). A table gives bit ``a + 2b + 4c + 8d`` of its truth table, where ``a`` to ``d`` are bit 0 of sources A to D. The final predicate keeps a row when "enable" is 0, or when bit 0 of its source differs from "invert".

Delay lanes
^^^^^^^^^^^

Lane ``L`` belongs to pair ``L / 2``. A tap delivers its lane's source as it was ``5 + d`` cycles before the consumer takes it, where ``d`` is the pair's setting (0 to 31). Sources and consumers take their values at these cycles of a row, counted from its column-buffer read:

====================== ====== =========================== ======
Source                 Cycle  Consumer                    Cycle
====================== ====== =========================== ======
column                 2      stage 2 operands            7
stage 1 output         6      stage 3 operands            11
stage 2 output         10     stage 4 operands            15
stage 3 output         14     output lanes and predicate  19
====================== ====== =========================== ======

So a consumer at cycle ``t`` gets the same row's source at cycle ``t_s`` when ``d = t - t_s - 5``: a column reaches stages 2, 3 and 4 and the output with ``d`` of 0, 4, 8 and 12. A setting larger by ``k`` delivers the row issued ``k`` cycles earlier, and one smaller by ``k`` the row issued ``k`` cycles later. Between valid rows a source keeps the value of the last real row (markers are not rows), and a tap from before the first row after reset is unknown.

Apply
-----

An apply that reaches the core clears "applied" and sets "apply pending". The copy happens at the first edge at which all of these hold, and then "applied" is set and "apply pending" cleared:

- neither column-buffer set holds a chunk, complete or partial, or a marker;
- no accepted beat is on its way to the column buffer;
- no row or marker is between the column-buffer read and the output-buffer write.

Beats that are accepted and dropped after beat 255 of a discarded chunk hold the copy back only at the edge after each is accepted, so the copy can come in any gap in such a tail.

The output buffer may still hold beats. A second apply while one is pending changes nothing. A write that reaches the core while an apply is pending, including a write to the control word, is refused and sets "write refused". A command executed at the edge of the copy sees the state before the copy.

To change the query, stop the input stream after the last page of the old query, write the new words, send apply, and resume the stream only after a reply shows the status address with "applied" set.

Row counts
----------

From release 1.1 on, the block keeps two 32-bit counts of the rows that pass through it, which you read at 0x04 to 0x07. In release 1.0 these are unlisted addresses, so they read 0 and ignore writes. The counts add no port and change neither the throughput nor the latencies above.

For a row whose column-buffer read is at edge ``r``:

============= ==================================================== ===============================================
Count         Advances by one for                                  At edge
============= ==================================================== ===============================================
rows issued   every row read from the column buffer                ``r + 1``
rows kept     every surviving row written to the output buffer     ``r + 22``, one edge after the write at ``r + 21``
============= ==================================================== ===============================================

Markers are not counted. A discarded chunk issues no rows, so it adds nothing to either count, and a row that the final predicate drops counts as issued but not as kept. A read that the core executes at edge ``e`` returns the count as it stood just before ``e``. It therefore includes every row read from the column buffer at edge ``e - 2`` or earlier, and every surviving row written to the output buffer at ``e - 2`` or earlier (a row read from the column buffer at ``e - 23`` or earlier). Each count wraps modulo 2^32. At one row per cycle it wraps after about 4.3 s. Only ECO 2 of derivative B flags the wrap (section Wrap flags), so in every other level read the counts at least that often.

Each count is read as two words. A read of the low word (0x04 or 0x06) returns bits 15:0 of the count and, at the same edge, copies bits 31:16 of that same value into a holding register, which the high word (0x05 or 0x07) returns. Read the low word and then the high word to get one coherent 32-bit value. The pair stays coherent however many rows pass between the two reads, and also when the copy of an apply falls between them. Before the first read of its low word after a core reset, a high word reads 0. Both are answered like any other read, in the reply to a later read (section Configuration ring). The four words are read only. A write to them changes nothing, and like every write it is refused while an apply is pending.

A core reset clears both counts and both holding registers. The copy of an apply clears both counts at its edge, so every query starts from 0. It leaves the holding registers alone, because reads still execute while the apply is pending. A read executed at the edge of the copy returns and captures the count before the copy. No row issues at the edge of the copy. When the copy comes at the earliest drain, 22 cycles after the last issue, the keep event of the old query's last surviving row reaches the count at exactly that edge. The clear wins, because the row belongs to the old query. A ring reset leaves the counts and holding registers alone.

To collect a query's totals, read both counts after the ``out_tlast`` beat of its last chunk has left the block and before you send the apply, since the copy clears them.

Wrap flags
^^^^^^^^^^

ECO 2 of derivative B (level ``qep-b-eco2``) adds one sticky flag for each count to the status word: bit 4 for rows issued and bit 5 for rows kept. In every other level (releases 1.0 and 1.1, the 1.2 GHz grade and derivative B as released in release 1.4) the two bits read 0, as every unlisted bit does. The flags add no port, pin or clock, and the throughput, the latencies, the counts and every other word stay as they are.

A flag is set at the edge at which an advance takes its count from 2^32 - 1 to 0. The count wraps to 0 as before. A core reset clears both flags, and so does the copy of an apply at its edge, the same edge that clears the counts, so that each flag covers one query. When a wrap meets the copy at one edge, the clear wins as it does for the counts, and the count and its flag are both 0 after that edge. A ring reset leaves the flags alone. Reading a flag does not clear it, a write to the status word does not change it, and no control bit clears it.

A read of the status word that the core executes at edge ``e`` returns the flags as they stood just before ``e``, like every other status bit. A read executed at the edge of a wrap therefore returns 0 for that flag, and the next read returns 1.

Read the status word together with the counts, in the same window before the apply. A flag at 1 means that its count wrapped at least once during the query, so the true total is the value read plus a nonzero multiple of 2^32, which the block does not give.

Requests on one resource
------------------------

=================================================== ====================================================================
Meeting                                             Outcome
=================================================== ====================================================================
read and write of one address in a 256x32 macro     never: a set is written or read, never both; it is written again only after its row 255 is read
read and write of one address in a delay macro      never: the read address is ``d + 1`` entries behind the write
read and write of one output-buffer entry            never: an entry is read at the earliest one edge after its write
read and write of one address in the macro models   the read returns the old word
set change                                           row 0 of the next set may be read at the edge after row 255 of the last
credit return and issue in one cycle                 both count
write while an apply is pending                     refused, "write refused" set
command at the edge of the copy                     sees the state before the copy
framing error and its clear in one cycle            the error stays set
control write clearing a bit that was never set     no effect
answer to a read and a new read in one cycle        the answer is for an earlier read and is discarded
reply from the first of two chained blocks          forwarded unchanged by the second (opcode 4)
frame during a ring reset                           dropped, nothing forwarded
command during a core reset                         refused, refused flag set
keep event of a last row at the edge of the copy    the clear wins, so the new query starts with rows kept at 0
read of a low count word at the edge of the copy    returns and captures the count before the copy, and the high word read later gives the same value
wrap of a count at the edge of the copy             the clear wins, so the count and its wrap flag are both 0 (ECO 2 of derivative B)
status read at the edge of a wrap                   returns the wrap flag as 0, and the next status read returns 1 (ECO 2 of derivative B)
=================================================== ====================================================================

Resets
------

``core_rst_n`` and ``ring_rst_n`` are each synchronized by two flops in their own domain and in the other domain, and must stay low for at least 16 ns. While a reset is low you see:

================ ========================================================================================
Reset            Effect
================ ========================================================================================
core             ``in_tready`` and ``out_tvalid`` 0; datapath, both buffers, configuration and status to reset values, the row counts and wrap flags cleared; the FIFO emptied; commands to this block refused
ring             ``ring_out_valid`` 0 and ring input ignored; ring node, refused flag, reply state and FIFO cleared; configuration, datapath and row counts keep running, and the wrap flags keep their values
================ ========================================================================================

A reset takes effect through its synchronizer, so ``in_tready`` and ``out_tvalid`` fall at the third rising edge of ``core_clk`` after ``core_rst_n`` falls, and ``ring_out_valid`` at the third rising edge of ``ring_clk`` after ``ring_rst_n`` falls. Beats and frames accepted before that edge are lost with the reset, and at power-up these outputs are unknown until that edge of the first reset.

Edges are counted from the pin's change: the first rising edge after it is edge 1.

===================================================== ==========================================
Event                                                 Edge
===================================================== ==========================================
``in_tready`` rises after ``core_rst_n`` rises        3 of ``core_clk``, so a beat is first accepted at edge 4
first ring frame taken after ``ring_rst_n`` rises      3 of ``ring_clk``
first command accepted after ``core_rst_n`` rises     taken at the ring input at edge 2 of ``ring_clk``
===================================================== ==========================================

In test mode (``scan_mode`` = 1) the pins drive the resets directly, so ``in_tready`` rises at edge 1 after ``core_rst_n`` rises and a beat is first accepted at edge 2.

Each side of the FIFO is held in reset by its own reset and by the other side's reset synchronized into its domain, so a legal pulse on either pin empties both sides together and no command runs twice. A controller that sees the refused flag in a reply after a core reset loads the configuration again. A core reset with no command or answer on its way sets no flag. The status word reads 0x0500 after a core reset, and applied and apply pending are never both 0 after an apply, so a status read shows a core reset that you did not cause.

Test mode
---------

In the ``shift`` mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 100 MHz. The 16 chains invert, since the kit's scan flop has only an inverted output. Chains 0 to 14 are on ``core_clk`` and chain 15 is on ``ring_clk``.
