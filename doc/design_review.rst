Mangaia-QEP design review
=========================

The plan was read against the statement of work by reviewers who had no part in it, working concrete cases through it. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Bench runs are named by their ``+test`` argument.

Rows E1 to E5 are findings on the engineering change order (ECO) of release 1.1, which adds the two row counts to the signed-off database of release 1.0 (Mangaia-QEP interface, section Row counts). One minor point needs no row: writes to 0x04 to 0x07 are refused while an apply is pending, as every write is.

Rows G1 to G5 are findings on the plan of the 1.2 GHz grade (Mangaia-QEP specification, section Speed grade 1.2 GHz), which lays out the function of release 1.1 afresh for a shorter ``core_clk`` period. Rows G2 to G5 are covered by run ``release-1.2``, most of them by the grade's sign-off ``qep-1g2`` within it, and again by run ``release-1.3``. Row G1r revises G1 after release 1.2, whose sign-off of the grade failed on G1's fix. Row G1r2 revises it again after release 1.3 for the framing run's sweep.

Rows B1 to B6 are findings on the plan of derivative B (Mangaia-QEP specification, section Derivative B), which lays out the function of release 1.1 afresh at 1.0 GHz in an outline of 1.25:1, for a chip that stacks two instances in a column.

Rows F1 to F4 are findings on the plan of ECO 2 (Mangaia-QEP specification, section ECO 2: count wrap flags), which adds the row counts' wrap flags to B's routed layout of release 1.4 in metal alone. Each row names the runs that cover it: run eco2-1, ECO 2's first layout and sign-off, and run ``release-1.5``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A filter that returns whole rows sends every column through the delay lanes, so ``c0*c1 > c2 AND c3*c4 > c5 AND c6 < c7`` needs ten lanes against eight.
     - high
     - The row carry brings each row's own columns to the output crossbar.
     - ``+test=wholerow``
   * - R2
     - With ``out_tready`` low, row 255 dropped and its marker written, the next chunk's row 0 issues on the credit that row 255 returned and overflows the buffer.
     - high
     - Row 255 and markers keep their credit until their beat leaves.
     - ``+test=backpressure``
   * - R3
     - One short chunk or a core reset in mid-page shifts every later chunk, mixing two pages in each.
     - high
     - A chunk ends at ``in_tlast`` or beat 255; short and overlong chunks are discarded up to the next ``in_tlast`` and leave one marker.
     - ``+test=framing``
   * - R4
     - An apply on a running stream waits for an idle gap that never comes, so the next query runs with the old configuration.
     - medium
     - The stream-stop rule of the interface specification, section Apply.
     - ``+test=reload``
   * - R5
     - A 3 ns core reset pulse resets the FIFO's read pointer but not its write pointer, and five old frames run again.
     - medium
     - Both sides of the FIFO are reset by either reset, and each reset pin stays low at least 16 ns.
     - ``+test=core_reset``, ``+test=ring_reset``
   * - R6
     - A late answer to an earlier read is returned as the answer to a later one.
     - medium
     - A reply carries the address it answers and an arrived flag set only for the latest read.
     - ``+test=ring``, ``+test=ring_reset``
   * - R7
     - Lane columns were taken from the row register in one place and from the station in another, one row apart.
     - medium
     - Lanes take columns from the row-bus station; lags to stages 2, 3, 4 and the output are 5, 9, 13 and 17.
     - ``+test=lanes``
   * - R8
     - About 3,000 crossbar and lane inputs could carry nothing useful (taps into stage 1, stage 4 into lanes).
     - low
     - Stage 1 takes only columns; lane sources are columns and stages 1 to 3.
     - ``+test=alu``, ``+test=sources``; first synthesis count
   * - R9
     - Four output-buffer macros in one column need 112 um against a core about 106 um tall.
     - medium
     - Two facing pairs against the north edge of the east region.
     - floorplan script and its check in CI
   * - R10
     - The west edge offered about 208 pin slots for 259 input pins between the column-buffer rows.
     - medium
     - A 10 um input channel with pins on M4 and M6 over the whole edge, and a core at least 100 um tall.
     - floorplan check in CI; placed timing of the input register
   * - R11
     - The first size estimate at four cells a stage was 5,500 short of 50,000.
     - medium
     - The first synthesis sets ``CELLS_PER_STAGE`` from measured counts.
     - trial synthesis runs in runs/
   * - R12
     - The 64x64 macro has separate read and write clocks: 32 macro clock pins, not 24.
     - low
     - The clock plan schedules all 32.
     - clock-tree run record
   * - S1
     - The last status poll of one query leaves an answer with ``applied`` set; the first poll after the next apply returns it, and the stream resumes with the old configuration.
     - high
     - An accepted apply clears the arrived flag and makes earlier reads stale; ``applied`` clears when the apply reaches the core.
     - ``+test=reload``
   * - S2
     - Credits run out exactly at a chunk end during a query change: with set B full and the reader idle, an apply copies and set B runs with the new query.
     - high
     - The copy waits until both sets are empty, no beat is on its way to them and no row or marker is in flight.
     - ``+test=reload``
   * - S3
     - A reply that leaves the first instance with hop count 0 is taken as a read by the second instance, which answers instead.
     - high
     - Replies have their own opcode, forwarded unchanged by every node; consumed writes and applies are not forwarded.
     - ``+test=ring`` (a reply with hop field 0 passes unchanged)
   * - S4
     - Writes refused around a core reset leave no trace, and status shows ``applied`` with stale words.
     - medium
     - A sticky refused flag in the ring node goes out with every reply; the acceptance edges after each reset are specified.
     - ``+test=core_reset``
   * - E1
     - A chunk with ``in_tlast`` on beat 9 is discarded, and one edge later ``take_marker`` raises ``row_issue`` while no row issues. A count driven by ``row_issue`` therefore gains one for every discarded chunk.
     - high
     - Rows issued counts a strobe of rows alone, the registered take of a row, on a new net from the column buffer.
     - ``+test=framing`` (short and overlong chunks among good ones, both counts read after five discarded chunks and checked against the model); planted fault ``e1`` of the ECO sign-off
   * - E2
     - An apply executes at ``c1`` while the old query's last chunk waits for credits. At ``c2`` a read of 0x04 returns ``0x2345`` and captures ``0x0001``, at ``c3`` the copy clears the count and the holding register, and at ``c4`` a read of 0x05 returns 0. The controller assembles ``0x0000_2345``, a value that the count never held.
     - high
     - The holding registers are cleared by a core reset only. A read at the edge of the copy returns and captures the count before the copy.
     - ``+test=reload`` (a read of 0x04 while the apply is pending with 0x05 after the copy, and one at the edge of the copy); planted fault ``e2``
   * - E3
     - Synthesizing the patched configuration unit and inserting its read cone either removes the released mux over 876 stored bits, which the frozen placement check rejects, or duplicates it at about 860 more gates. A detailed placement after repair can also move existing cells.
     - high
     - The released mux stays whole, and the new words join it through one new 2:1 stage per response bit ahead of the held response. Only new cells are legalized, and repair resizes an existing cell only where the new size fits in place.
     - the ECO sign-off's frozen check (placement, ports, pins, pin order, outline) and its cells-added goal
   * - E4
     - The last row of a query is read from the column buffer at edge ``t`` and survives. The output buffer writes it at ``t + 21``, and the registered keep strobe reaches the count at ``t + 22``, the earliest edge of the copy. Coded as ``(copy ? 0 : count) + keep``, the count starts the new query at 1.
     - medium
     - The clear wins (Mangaia-QEP interface, section Requests on one resource), and the controller reads a query's totals after its last ``out_tlast`` beat and before the apply.
     - ``+test=reload`` (an apply at the shortest drain after a surviving last row, both counts read as 0 afterwards); planted fault ``e4``
   * - E5
     - The nearest clock leaf can be a gated one. A count flop joined to a leaf of the active set's clock, which is enabled only at a copy or a reset, never advances, and equivalence fails only once the ECO is built.
     - medium
     - New flops join the nearest ungated ``core_clk`` leaf.
     - equivalence of the ECO netlist with the patched RTL; the sign-off's gate-level bench (``gatesim``) of the ECO netlist; the ECO script takes only leaves whose path up to ``core_clk`` holds buffers alone
   * - G1
     - The testbench of release 1.1 runs ``ring_clk`` at 4.008 core periods, 3.339 ns at an 833 ps period, while the plan would have stated and timed it at 4.0 ns. No run then applies the stated ring period within 1%, and the power check refuses a clock faster than its constraint, so the bench, power and IR checks fail. At 833 ps a ring edge also lands on a core edge of the bench's 1 ps grid (at 184.731 ns), which the bench was written to avoid.
     - high
     - ``ring_clk`` is stated and timed at 3,332 ps, the period at which the bench runs it and tighter than the chip's 4.0 ns. The core period is 831.5 ps, the longest up to 833 ps at which the bench runs no clock faster than stated and no ring edge meets a core edge.
     - superseded by row G1r: run ``release-1.2`` signed this fix off except for the ring-reset run, which it broke
   * - G2
     - Release 1.1 drops 12.3 mV in the block at about 224 mA, which leaves the chip 8.7 mV of the 21 mV limit. At 1.2 GHz the block draws about 268 mA and drops about 14.7 mV, within its own 3%, but a chip grid built for release 1.1 then drops 10.5 mV, 25.2 mV in all.
     - high
     - The grade is a drop-in for ports, pins, outline, function and latency, not for the supply. The integration notes give its current and the chip's share of the limit at that current beside release 1.1's (Integration notes, section IR drop).
     - run ``release-1.2`` (ir in ``qep-1g2`` and the integration tables regenerated from it)
   * - G3
     - A closure change in the shared flow, such as a clock branch for the active set or an adder or repeater setting, is also an input of release 1.0's stages. Release 1.0 and the ECO 1 layout built on it then change, and ECO 1's ``[[rebuilt]]`` check fails against its committed views. A single views run name for every level also rewrites the run line of ECO 1's committed LEF when the grade's views are built.
     - high
     - Every step or setting that only the grade uses is switched by a grade setting whose default is the release behaviour, and each level's views name their own run. ``make signoff`` checks the release 1.0 and ECO 1 layouts against their recorded hashes.
     - run ``release-1.2`` (byte-equal release 1.0 and ECO 1 layouts, ECO 1's rebuilt check passing)
   * - G4
     - The Gray pointers, toggles, held response and reset pins were bounded at a fixed 1,000 ps, one period only at 1.0 GHz. At 833 ps a read pointer that steps from 0011 to 0010 at ``t`` and to 0110 at ``t`` + 833 ps, with bit 0 arriving after 950 ps and bit 2 after 50 ps, shows 0111 to a ring edge at ``t`` + 900 ps, and the ring side counts reads that have not happened.
     - medium
     - The pointers, toggles and reset pins are bounded to one core period, taken from the period in the constraints. The FIFO word (two core periods) and the held response (two ring periods) keep a bound of 1,000 ps, with the reason given beside each.
     - run ``release-1.2`` (constrained, exceptions and slack in ``qep-1g2``)
   * - G5
     - The plan put the ``out_tready`` class down to a capture clock 36 ps earlier than the mean. In the released layout every port register is within about 10 ps of the mean and the rest is OCV on the insertion delay, which no clock move removes. The same 256 registers launch ``out_tdata``, so a later clock would take slack from the outputs' 301.5 ps.
     - medium
     - The class is fan-out, fixed by a buffer tree from the ``out_tready`` pin along the east edge with sizing and threshold voltage. The output paths' slack is read before any clock offset is tried.
     - run ``release-1.2`` (slack and clocks in ``qep-1g2``)
   * - G1r
     - G1, revised after release 1.2. With ``ring_clk`` stated and timed at 3,332 ps as G1 had it, the bench's ring-reset run holds ``ring_rst_n`` low for a fixed 16 ns from half a core period after a ring falling edge. That spans five ring rising edges instead of four, so the read that the run drives for the third edge after the rise reaches the node at the second, inside the two-flop synchronizer window. The node refuses it as the interface requires, no reply comes, and the run fails at every core period from 0.80 to 0.91 ns; gatesim, coverage and mutants fail with it.
     - high
     - The ring clock is the chip's 250 MHz in every grade. The bench runs ``ring_clk`` at its own 4.008 ns whatever ``+period_ns`` says, which leaves every run at ``+period_ns=1`` as it was. The grade states and times ``ring_clk`` at 4,000 ps in its design file, build and sign-off modes, and is laid out again at that. At 831.5 ps the bench's edges stay apart, but its framing run then fails: its sweep lands beats at -3, -1, 1, 2 and 3 core edges from a ring edge and never at 0, because with the ring clock at its own period the count of core edges between two ring edges changes from one try to the next. ``core_clk`` is therefore 827.3 ps, the longest period up to 833 ps at which the edges stay apart (core edges on multiples of 414 ps, ring edges on 1,133 + 2,004 k ps) and the framing sweep brackets the edge that sets the error (Mangaia-QEP specification, section Speed grade 1.2 GHz).
     - the ring-reset run and every other bench run at the grade's clocks in the grade's sign-off of run g1g2-5 and of run ``release-1.3``; the release 1.0 and ECO 1 bench logs at 1.0 ns compared before and after the bench change (run bench-ring-clock); ``make bench-edges``, and ``make bench-edges-bad`` failing with ``core_clk`` at 832 ps; the framing run at 831.5 ps in the sign-off of run g1g2-4, which fails
   * - G1r2
     - G1, revised a second time after release 1.3. The framing run's sweep drives its beat 1 to 8 core edges after a ring edge, once for each offset. With the bench's ring clock at 4,008 ps a ring period holds 4 or 5 core edges from one try to the next, so the eight tries can miss a side of the edge that sets the framing error. At 831.5 ps they land at -3, -1, 1, 2 and 3 and never at 0, and the run fails there, at 0.85 and 0.90 ns and at the other periods from 831.0 to 833.0 ps at which the bench's edges stay apart. The grade's period was chosen around the bench, at 827.3 ps.
     - medium
     - The sweep goes through offsets 1 to 8 again until it brackets the edge, since the phase drifts from try to try, up to ``+framing_tries`` tries (64). A bound reached first fails the run with its own message. At 1.0 ns the sweep stops after eight tries, as before. The grade keeps 827.3 ps and its layout.
     - run framing-sweep (release 1.0 and ECO 1 bench logs at 1.0 ns unchanged, the framing run on the grade's RTL passing at 0.85 and 0.90 ns and from 831.0 to 833.0 ps with 12 to 14 tries, 827.3 ps and 1.0 ns with eight); ``make framing-bound-bad`` failing with ``+framing_tries=1``
   * - B1
     - Placed alike in the column, the upper instance's south pins face the north edge of the lower instance, which is macros from x = 8 to 200.4 um, while the lower instance's south pins face the other way. The ring hop between the two then runs round the lower instance, some 160 um, and each instance needs a wiring channel of its own for its clocks, resets and scan.
     - high
     - The lower instance is mirrored top to bottom, so that both south edges face one channel. B's integration notes derive the channel's height (Integration notes, derivative B, section Two instances in the column).
     - B's integration notes; the two-instance ring test (``make ring-pair``)
   * - B2
     - About 50 spare scan flops with tied clocks, once taken into the chains, never shift, and the shift simulation fails. With their clocks on the tree instead, the stitch rewires the spares' scan pins.
     - high
     - Spare flops take their clock from a nearby ``core_clk`` leaf, with data, scan input and scan enable tied. The stitch and the restitch skip them by name, and the scan check and the shift simulation list them apart.
     - the scan shift simulation and the own scan check on B's layout, in B's own checks of run b-5 and of run ``release-1.4``
   * - B3
     - Tied gates have constant outputs, and spare flops are registers that neither the RTL nor the synthesized netlist holds, so the structure and equivalence checks may refuse them. About 60 um2 of spares also move the utilization at the floorplan from 52.0% to about 52.2%.
     - medium
     - The first layout with spares goes through the sign-off's structure check, both equivalence checks and the shift simulation before the flow goes on, and no check is weakened. The specification states the utilization with and without the spares.
     - run b-1 (the sign-off's ``structure``, ``equiv`` and ``rtl`` checks on the first layout with spares); CI's equivalence step for B
   * - B4
     - B is a fresh layout. On the 1.2 GHz grade's first fresh layout, setup repair removed 11 of the 16 scan output buffers, and a pair of inverters left chain 11 with 54 of its 899 flops (run g1g2-1).
     - medium
     - B takes both of the grade's restitch fixes. They are in the restitch shared by every layout, which the release layouts never trigger.
     - the scan shift simulation on B's layout, with every chain whole at its length, in B's own checks of run b-5 and of run ``release-1.4``
   * - B5
     - The tap bus grows with the height. With the delay channels against one edge of a grid 160 um tall, the worst span from a tap register to an operand register grows from about 170 um to about 205 um, and neither the tap bus nor the lane source bus can take a station, because a lane's lag of five cycles has no cycle to spare.
     - medium
     - The delay-channel macros are placed by that span, judged at global placement. B's bus plan gives every bus that spans more than a third of B's width or height, with its routed slack.
     - B's bus plan; B's sign-off of run b-5 and of run ``release-1.4``
   * - B6
     - The release's band of 83 tracks every 246 tracks fits 13 times into B's 3,132 M7 tracks (34.5%). A script that keeps the release's count or spacing without checking the share can give 12 bands (31.8%).
     - low
     - The bands are placed from B's own track grid, 13 bands of 81 tracks every 240 (33.6%), and the own band check holds the share at a third or more.
     - the own band and layer check on B's layout, in B's own checks of run b-5 and of run ``release-1.4``
   * - F1
     - No bench run can reach a wrap. The sign-off's bench may not reach inside the design, and the gate-level runs use flat netlists with one flop a bit, so no count can be preset near 2^32. Counting up to it takes about 4.3 x 10^9 edges, 4.3 s of simulated time against 40 s for all runs together. None of the flag cases runs, and the mutants of the flag logic survive.
     - high
     - The flags are proved on the patched count unit by a property check with an open model checker, from any count value, as the project's own check (``make wrap-flags-proof``). The same check on a flag that ignores the clear must fail (``make wrap-flags-proof-bad``). The equivalence checks carry the result to the netlists, and every bench run checks bits 4 and 5 at every status read. Flag mutants that no run reaches are listed with the property that covers each, in the testbench notes of ECO 2's patched copy (``tb/README.rst``).
     - ``make wrap-flags-proof`` and ``make wrap-flags-proof-bad``; the equivalence checks of ECO 2's netlists with the patched RTL; every bench run of ECO 2's sign-off; all of them in run eco2-1 and in run ``release-1.5``
   * - F2
     - Left out of the chains, the two flag flops are not controlled in capture. The wrap gates cannot then be tested, and bits 4 and 5 of the held response capture an unknown whenever the status word is selected.
     - high
     - Each used spare flop is stitched in metal into the nearest ``core_clk`` chain, with its scan enable from a nearby ``scan_en`` net, its scan input from the link that it cuts and its ``QN`` to the next flop's scan input. The chain count and the scan ports stay those of B.
     - the scan shift simulation and the four-state check on ECO 2's first mapped netlist and on its layout, in run eco2-1 and in run ``release-1.5``
   * - F3
     - B's own scripts reject a used spare. The chain script stops on any spare flop whose output is connected, and the spares check fails on any spare with a connected output or an input off its tie net.
     - low
     - Both read ECO 2's table of used spares and judge those cells by their new connections. Every other spare is judged as before.
     - the chain script and the spares check on ECO 2's layout, each also on a bad case with a used spare missing from the table, which must fail, in ECO 2's own checks of run eco2-1 and of run ``release-1.5``
   * - F4
     - A released net that the new logic joins (the counts' clear, a count's bit 31 and its next value, the read path or a scan link) and that has wiring on M6 or M7 loses that wiring if it is routed again whole, and the upper masks change with it.
     - high
     - A released net keeps its wiring, and only the branch from the new pin to the nearest M2 to M5 segment of that net's wiring is routed and spliced in. A net is cut only where it lies on M2 to M5 alone. The GDS comparison gives the masks that changed, and any layer beyond V1 to V4 and M2 to M5 in that list is named with its net and the reason.
     - the GDS comparison of B and ECO 2 (V1 to V4 and M2 to M5 differ, nothing else), and the layers of the frozen check in ECO 2's sign-off, where V5 to V9 and M6 to M9 pass, in run eco2-1 and run ``release-1.5``. M1 is held by the GDS comparison alone, because the frozen check counts each new VIA12 on a spare's pin as a change of M1 (run eco2-1)
