Speed grade 1.2 GHz: closure by class
=====================================

The 1.2 GHz grade lays out the function of release 1.1 afresh for a shorter ``core_clk`` period (Mangaia-QEP specification, section Speed grade 1.2 GHz). Runs g1g2-1 to g1g2-3 took it from the release flow at 831.5 ps, with ``ring_clk`` at 3,332 ps, to a routed layout that meets the grade's timing at the sign-off. Runs g1g2-4 and g1g2-5 rebuilt it with ``ring_clk`` at the chip's 4,000 ps, the second at 827.3 ps (section At the chip's ring clock), and g1g2-5 is the grade of release 1.3. Each was made with ``make g1g2`` in ``build/qep_1g2``, 8 threads, from the commit given in ``runs/runs.rst``.

The paths of each class were timed before and after with ``make bus-plan BUS_LIST=scripts/timing_classes.tcl`` at 831.5 ps (``QEP_CORE_PERIOD_PS=831.5 QEP_RING_PERIOD_PS=3332``), at the slow corner with clocks propagated and the flow's extraction. Before is the routed release 1.0 layout (``build/qep/6_final.odb``, byte-equal to that of release-1.0) timed at the grade's period, which is also the function of release 1.1 on those paths. After is the layout of run g1g2-3.

Runs
----

Run g1g2-1 was the release flow at 831.5 ps with nothing else changed. Synthesis read the grade's period from the constraints and gave 54,481 logic cells, of which 8.0% LVT and 6.6% SLVT, against 5.7% and 3.2% of the synthesized cells at 1.0 GHz. Placement repair reached +24.7 ps. The clock tree stage then stopped, because setup repair had removed eleven of the sixteen scan output buffers that the scan stitch places, and the scan restitch expects each chain to end on one. Once the restitch put a buffer back where one was missing, the run reached the final stage at +1.2 ps, but chain 11 kept only 54 of its 899 flops. Repair had put a pair of inverters between two flops of the chain (``rebuffer1892``, an ``INVx4``, on the ``QN`` net of ``u_grid.stage[2].slot[0].mul.u_cell.operand_a[24]``), and the restitch followed only buffers.

Run g1g2-2 walks a chain through inverters as well. Repair keeps every net's function, so a scan input is only ever reached through an even number of them. Every chain kept its flops (``SCAN PASS 16 chains``), and the run reached +1.3 ps at the slow corner and +10.1 ps of hold at the fast corner. The sign-off's ``slack`` and ``electrical`` passed on this layout (``--only``, 36 of 36 and 13 of 13 items). The worst path was the ``out_tready`` class, and the repair on the routed layout had only brought the worst setup slack from -9.2 ps to just above zero, because it stops at zero.

Run g1g2-3 asks the repair on the routed layout for 15 ps in hand (``QEP_ECO_SETUP_MARGIN=15``, a grade setting that the releases leave unset). It resized 20 cells where g1g2-2 resized 7 and reached +15.6 ps. Everything before that stage is byte-equal to g1g2-2. Release 1.0 and ECO 1 take neither the restitch fixes nor the repair margin, and their DEFs were rebuilt byte-equal to their releases after both.

Run g1g2-3 was then signed off whole with ``--record`` (``signoff run signoff/qep_1g2.toml -j 8 --record``, 46 minutes). Setup came out at +16.2 ps and hold at +6.0 ps at FF, and 27 checks passed, among them equivalence, the frozen table against release 1.1 (ports, pins, pin order, outline), crossings, clocks, constrained, exceptions, DRC, LVS, power, IR and all ten planted faults. It failed one run of the testbench and the checks that need every run to pass::

    OPEN  bench        15 of 16 items passed, 920 s
            fail run/test=ring_reset: BENCH FAIL cycle 8738: no reply for frame 30, after: cycle 2318: chunk 4 out, 256 beats
    ERROR coverage     1 of 2 items passed, 460 s
    ERROR mutants      0 of 1 items passed, 1471 s
    FAIL  gatesim      22 of 24 items passed, 1888 s
    figures: ... power_mw=187.7 period_ns=0.8315 setup_slack_ns=0.016161 hold_slack_ns=0.005985 ...
    SIGNOFF FAIL qep-1g2 (not signed off): 27 passed; failed: coverage, mutants, gatesim; open: bench

The ring-reset run drives ``ring_rst_n`` low at half a core period after a ``ring_clk`` falling edge and holds it for a fixed 16 ns. At the ring period that the bench gives a 1.0 ns core period, 4,008 ps, the pulse spans four rising ``ring_clk`` edges, and the read that the run queues behind the pulse reaches the ring node at the third edge after the rise, the first that the two-flop synchronizer lets through. At the grade's 3,332 ps the same 16 ns spans five edges, so the read reaches the node at the second edge after the rise, while the node is still held, and the node refuses it as the interface requires. The run then waits 2,000 ring edges for a reply and fails. Run from the sign-off's build of the bench, the ring-reset run fails in the same way at each core period tried from 0.80 to 0.91 ns (0.80, 0.822, 0.8315, 0.833, 0.85, 0.90, 0.91) and passes at each from 0.92 to 1.0 ns (0.92, 0.93, 0.94, 0.95, 1.0). In a scratch copy of the bench with both reset pulses at 16 core periods, the grade's RTL passes the ring-reset, core-reset and ring runs at 831.5 ps. That pulse is 13.3 ns there, shorter than the interface's 16 ns, and it passes only because it spans four ring edges again. Started where the run starts it, 1,250 ps before a rising edge, a pulse of 16 ns or more spans five or more edges at 3,332 ps, so no legal pulse lets the run's read, which is on the ring input for one edge only, reach the node at the third edge after the rise, as the run requires. No design change can pass the run as it stands. The bench is that of release 1.1 and is kept as it is, so the run stays in ``tb/pending`` with the checks that fail on it.

==================== ============ ============ ============
Figure               g1g2-1       g1g2-2       g1g2-3
==================== ============ ============ ============
global placement     -127.2 ps    -127.2 ps    -127.2 ps
placement            +24.7 ps     +24.7 ps     +24.7 ps
global route         --           +2.7 ps      +2.7 ps
final setup, SS      +1.2 ps      +1.3 ps      +15.6 ps
final hold, FF       +10.1 ps     +10.1 ps     +10.1 ps
scan chains whole    no           yes          yes
sign-off setup, SS   --           --           +16.2 ps
sign-off hold, FF    --           --           +6.0 ps
power                --           --           187.7 mW
IR drop              --           --           2.11%
SLVT                 --           --           3.2%
hold buffers         --           --           4,090
==================== ============ ============ ============

Classes
-------

The classes are the six groups of paths that missed 831.5 ps on the release 1.0 layout, each as one hop of ``scripts/timing_classes.tcl``. Slack is the worst setup slack in ps of the class at 831.5 ps.

======================== =========== ========== ========= =========
Class                    Endpoints   release    g1g2-2    g1g2-3
                                     1.0 layout
======================== =========== ========== ========= =========
Active set to ALU        924         -142.7     +26.7     +26.7
Multiplier first cycle   384         -121.5     +38.3     +38.3
``out_tready``           260         -63.8      +1.3      +15.6
Taps to output crossbar  259         -60.1      +85.2     +85.2
Ring FIFO to shadow      876         +227.3     +288.4    +288.4
Active set to lanes      256         -39.7      +64.6     +64.6
======================== =========== ========== ========= =========

Active set to ALU
~~~~~~~~~~~~~~~~~

Cause. On the release layout the worst path runs from ``u_cfg.active_cfg[2133]`` to ``u_grid.stage[4].slot[1].alu.u_cell.first[23]`` through the operand selection (three ``AO32`` in a row) and a ripple chain of nine full-adder carries (``FAx1`` ``CON``), each 25 to 40 ps. A hold buffer sits on the active bit itself (``hold10704``, 53 ps), and the launch clock is 40 ps later than the capture clock, the active set being behind its clock gate. It arrives at 1,149.5 ps against 1,006.7 ps required (the report's rounding gives -142.7 ps)::

    267.7  clock network delay (propagated)
     52.9  377.6 v hold10704/Y (HB1xp67_ASAP7_75t_R)
     31.5  790.7 ^ u_grid._43539_/CON (FAx1_ASAP7_75t_L)
     ...   (eight more carries)
     11.6 1149.5 ^ u_grid._43627_/Y (NAND2x1_ASAP7_75t_SL)
          -142.7   slack (VIOLATED)

Fix. Synthesis at the grade's period maps the 33-bit adder with a ripple segment of five carries and a look-ahead block above it (``AO331``, ``OA33``), drives the operand selection from an ``OR3x4`` and ``INVx5`` in SLVT, and the active bit carries no hold buffer. The launch is still 37 ps later than the capture. The worst path arrives at 1,005.9 ps against 1,032.6 ps, +26.7 ps. No clock-tree change was tried, because the class meets by 27 ps without one.

Multiplier first cycle
~~~~~~~~~~~~~~~~~~~~~~

Cause. From ``operand_a[16]`` to ``part[113]`` of the stage 2 multiplier, the partial-product sum passes nine full adders and a final ``XOR2``, arriving at 1,134.8 ps.

Fix. Synthesis at the grade's period keeps four carries in ripple and finishes the sum with ``MAJ``, ``AO221``, ``AO32`` and ``OA33`` in SLVT and LVT. The worst path, now in the stage 1 multiplier, arrives at 991.3 ps, +38.3 ps.

``out_tready``
~~~~~~~~~~~~~~

Cause. On the release layout the worst path is ``out_tready`` into the skid count (``u_obuf.skid_count[1]``), behind a hold buffer at the pin (``hold8318``, 42 ps) and nine gates. On the grade's layout the skid count no longer limits. The worst path then runs from the pin through the load enable (``u_obuf._06230_``, an ``AO21``) into the 256 output data registers, and its fan-out is carried by a buffer tree that repair built along the east edge, at x = 280 um from y = 14 to 72 um. It has three branches, each of one or two levels of ``BUFx6f`` to ``BUFx12f`` in SLVT with 19 to 65 loads. Each branch starts with a hold cell (``hold8850``, 42 ps at SS), put there by the hold repair, because ``out_tready`` may change at the mean clock arrival (an input delay of 0) and the shortest paths into the same registers miss hold at FF without it. The 256 registers drive ``out_tdata`` too, and their output paths have 84 ps of slack, so no clock offset was tried (Mangaia-QEP design review, row G5).

Fix. The repair on the routed layout of g1g2-3 sized the cells of the tree and of the enable for 15 ps in hand. The class went from +1.3 ps to +15.6 ps, and the output paths stayed at +84.4 ps. The hold cells at the branch roots remain, and cost about 42 ps of this class's setup at SS.

Taps to output crossbar
~~~~~~~~~~~~~~~~~~~~~~~

Cause. From ``u_dchan.tap_data[0][32]`` at x = 223 um to ``u_ocbar.beat_data[83]``, the path is the crossbar's select decode (``AO32``, ``AO21``, ``AO33``, ``AO221``, ``AND2x4``) and two buffered fan-outs of 33 and 26, all in RVT, arriving at 1,089.8 ps.

Fix. Synthesis at the grade's period builds the decode mostly in SLVT, and the worst path arrives at 936.1 ps, +85.2 ps. The long wire and the last ``AO332``, ``OR4`` and ``AO32`` remain in RVT, since they do not limit.

Ring FIFO to shadow
~~~~~~~~~~~~~~~~~~~

This class meets on both layouts. A FIFO word is read two core periods after its pointer's first stage at the earliest, so the constraints bound it to 1,000 ps in every grade (Mangaia-QEP specification, section Speed grade 1.2 GHz), and only the Gray pointers and toggles take one core period. Timed against one core period instead, the same path has about -57 ps. The worst path arrives 288 ps inside the bound on the grade's layout.

Active set to lanes
~~~~~~~~~~~~~~~~~~~

Cause. From ``u_cfg.active_cfg[336]`` to ``u_dchan.lane_data[5][10]``, the lane source select decodes the active set through ``INV``, ``AND3`` and ``AND2`` in RVT with fan-outs of 6 to 23, then ``AO222``, ``OR3``, ``OR5``, arriving at 1,016.8 ps.

Fix. Synthesis at the grade's period splits the decode into ``AND2`` and ``AND3`` stages with fan-outs of 4 to 10 and a ``BUFx5`` for the 26 loads, and the worst path arrives at 935.2 ps, +64.6 ps.

At the chip's ring clock
------------------------

Release 1.2 stated and timed ``ring_clk`` at 3,332 ps because the testbench then ran it at 4.008 core periods, and the ring-reset run failed there (above). Commit 73ed3f1 gives the bench a ring clock of its own, 4,008 ps at every core period, and the grade now states and times ``ring_clk`` at the chip's 4,000 ps in its design file, build and sign-off modes (Mangaia-QEP specification, section Speed grade 1.2 GHz). Both runs below were rebuilt from synthesis with ``make g1g2``, 8 threads.

Run g1g2-4 (commit eb12f90) kept ``core_clk`` at 831.5 ps. Synthesis gave 54,604 logic cells, placement +32.2 ps, and the final stage +32.4 ps at the slow corner and +10.1 ps of hold at the fast corner. No class moved for the worse (table below). Its sign-off, stopped once the bench check had ended, passed lock, rebuilt, size, structure, design, equivalence, frozen, placement, crossings and LVS, and failed the bench check on one run::

    FAIL  bench        15 of 17 items passed, 468 s
            fail run/test=framing: BENCH FAIL cycle 6193: framing sweep did not bracket the edge that sets the error
            fail pending/run/test=ring_reset: nothing fails under the pending row qep-1g2:bench:run/test=ring_reset: remove the row

The ring-reset run passed, as G1r expects. The framing run's sweep times a status read and a clear against a one-beat chunk whose beat is driven 1 to 8 core edges after the ring edge that takes the command, and reads at which core edge, counted from the next ring edge, the beat was taken. The edge that sets the framing error lies between the last offset at which the read sees the error set and the first at which it sees it clear, and the run needs a beat at both. With the bench's ring clock at 4,008 ps and its core clock at 832 ps, a ring period holds about 4.8 core edges, so the count between the two ring edges is 4 or 5 from one try to the next, and the offsets that the sweep lands on skip. At 831.5 ps they were -3, -1, 1, 2 and 3, the read saw the error clear from 1 on, and no beat landed at 0::

    beat -3 core edges after the ring edge: status read sees framing 1, clear leaves 0
    beat -1 core edges after the ring edge: status read sees framing 1, clear leaves 0
    beat 1 core edges after the ring edge: status read sees framing 0, clear leaves 1
    beat 2 core edges after the ring edge: status read sees framing 0, clear leaves -
    beat 3 core edges after the ring edge: status read sees framing 0, clear leaves 1

At every offset that it reached, the read and the clear agree, so the design sets the error at one edge, as the interface requires; the run fails on its sampling only. Run from the sign-off's build of the bench, the framing run failed in the same way at 0.85 and 0.90 ns and at every core period from 831.0 to 833.0 ps, in steps of 0.1 ps, at which the bench's edges stay apart, and passed at 1.0 ns and at 827.3 ps. With the bench's earlier ring clock of 4.008 core periods, a ring period held 4 core edges in all but one ring period in 125, and the sweep's offsets came out consecutive at every core period. The bench is not changed in this work, so the grade's period is chosen so that the sweep brackets the edge: 827.3 ps is the longest period up to 833 ps at which the edges stay apart and the framing run passes, and at it all twelve runs of the bench passed on the RTL before the layout was made.

Run g1g2-5 (layout of commit 36d20ca, signed off from commit 61a30dd, whose only change makes the design file follow the period) is the grade at 827.3 ps, 1.209 GHz. Synthesis gave 54,414 logic cells (7.0% SLVT), placement +38.9 ps and global route +7.8 ps, and the repair on the routed layout, with its 15 ps in hand, took the slow corner to +22.0 ps and the fast corner's hold from +6.3 ps to +10.1 ps with 70 new cells. Its sign-off with ``--record`` (``signoff run signoff/qep_1g2.toml -j 8 --record``, 43 minutes) passed every check::

    PASS  bench        16 of 16 items passed, 538 s
    PASS  gatesim      24 of 24 items passed, 1779 s
    PASS  coverage     3 of 3 items passed, 344 s
    PASS  mutants      2 of 2 items passed, 1968 s
    PASS  faults       10 of 10 items passed, 587 s
    figures: ... cell_area_um2=10297 power_mw=188.1 period_ns=0.8273 setup_slack_ns=0.027964 hold_slack_ns=0.00532 ...
    SIGNOFF PASS qep-1g2: 31 passed; not applicable: antenna, levels, record

The ring-reset and framing runs pass on the RTL and on both netlists from all four starting states, coverage is 100% of lines and branches, and the mutant draw caught 30 of 30 (3 more proved equivalent) and 20 of 20 control mutants. The worst setup path at SS is the ``out_tready`` class, +28.0 ps, and the worst hold at FF is a register file's write-data pin, +5.3 ps (below). The first sign-off of this layout, stopped after its bench check, had run the bench at 831.5 ps, because the design file had not followed the period change (commit 61a30dd fixes that); its timing checks, which take the period from the modes, had passed.

=================== ============ ============ ============
Figure              g1g2-3       g1g2-4       g1g2-5
=================== ============ ============ ============
``core_clk``        831.5 ps     831.5 ps     827.3 ps
``ring_clk``        3,332 ps     4,000 ps     4,000 ps
logic cells         54,481       54,604       54,414
placement           +24.7 ps     +32.2 ps     +38.9 ps
global route        +2.7 ps      +30.1 ps     +7.8 ps
final setup, SS     +15.6 ps     +32.4 ps     +22.0 ps
final hold, FF      +10.1 ps     +10.1 ps     +10.1 ps
sign-off setup, SS  +16.2 ps     --           +28.0 ps
sign-off hold, FF   +6.0 ps      --           +5.3 ps
hold buffers        4,090        --           3,262
SLVT                3.2%         --           3.8%
power               187.7 mW     --           188.1 mW
IR drop             2.11%        --           2.11%
=================== ============ ============ ============

Sign-off figures of g1g2-3 and g1g2-5 come from their whole sign-offs with ``--record``; hold buffers and the SLVT share from the own checks on each layout. Run g1g2-4 was not signed off whole.

Classes at the chip's ring clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each run's classes were timed on its own layout at its own period, with the same command as above (``QEP_RING_PERIOD_PS=4000``, and ``QEP_CORE_PERIOD_PS`` at the run's period). No class moved for the worse in g1g2-4, and none misses in g1g2-5, so no class needed a new fix.

======================== =========== ========= ========= =========
Class                    Endpoints   g1g2-3    g1g2-4    g1g2-5
                                     831.5 ps  831.5 ps  827.3 ps
======================== =========== ========= ========= =========
Active set to ALU        924         +26.7     +32.4     +45.8
Multiplier first cycle   384         +38.3     +42.8     +50.4
``out_tready``           260         +15.6     +35.8     +22.0
Taps to output crossbar  259         +85.2     +90.9     +85.3
Ring FIFO to shadow      876         +288.4    +331.1    +308.2
Active set to lanes      256         +64.6     +78.9     +101.1
======================== =========== ========= ========= =========

The worst path of g1g2-5 at the flow's final stage, read with ``report_checks`` in a session of the layout tool with the flow's parasitics, is the ``out_tready`` class, from the pin to ``u_obuf.out_tdata[44]``: the input buffer (``BUFx2``, 36 ps), an ``INVx4`` and the load enable's ``AO21`` in SLVT, then three levels of the repair's tree (``BUFx6f`` to 8 and 29 loads, ``BUFx3`` to 7) and the register's ``AO32``, arriving at 959.0 ps against 981.0 ps. The launch counts from the mean clock arrival, 270.2 ps late at SS, and the capture clock arrives at 219.7 ps early; the 50 ps between them is the 5% OCV on the insertion delay, as G5 found. In the ALU class the active set's launch reads 266.4 ps against a capture at 222.1 ps, 44 ps later (37 ps in g1g2-3); without the 5% derates the two insertion delays are 253.7 and 233.8 ps, 20 ps apart, the active set's clock gate and branch.

Hold cells in the ``out_tready`` tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In g1g2-3 the roots of the ``out_tready`` tree carried hold cells of about 42 ps at SS. ``make port-cone-holds`` (``scripts/port_cone_holds.tcl``, with ``BUILD`` and the periods of each run) follows the pin's fan-out through logic to the registers and lists every hold cell on the way, with the worst hold slack at FF and setup slack at SS through it (flow's parasitics, both corners)::

    g1g2-3: out_tready reaches 265 register pins through 557 cells, 16 of them hold cells
            hold8850 HB1xp67, worst hold through it +38.7 ps to u_obuf.out_tdata[68], worst setup +15.6 ps to out_tdata[65]
            hold8832, hold8877, hold8878, hold8879 (BUFx2) on the out_tdata branches, setup through them +16.8 to +24.7 ps
            11 more on the control registers (skid count and slots, credit, out_tvalid)
    g1g2-5: out_tready reaches 265 register pins through 516 cells, 3 of them hold cells
            worst hold from out_tready +11.6 ps to u_obuf.out_tvalid, worst setup +22.0 ps to u_obuf.out_tdata[44]
            hold7251 HB2xp67: hold through it +17.9 ps, setup +68.2 ps, to u_obuf.credit_beat
            hold9004 BUFx4:   hold through it +30.3 ps, setup +39.2 ps, to u_obuf.skid_count[0]
            hold9006 BUFx2:   hold through it +34.0 ps, setup +34.4 ps, to u_obuf.skid_count[0]

In g1g2-5 no hold cell sits on the tree into the 256 ``out_tdata`` registers. Their shortest path, through the input buffer, the ``AO21``, one or two of the tree's buffers and the register's ``AO32``, meets hold at FF by itself (+20.3 ps at worst, ``u_obuf.out_tdata[180]``), and the three hold cells that remain sit on single control registers, each with at least 34 ps of setup left through it. In g1g2-3 the repair had built the tree from the same pin with hold cells at its branch roots, where they served the shortest path to every register below and cost each of them about 42 ps of setup. The change came with the rebuild: synthesis and repair at the new constraints built a different tree, and no setting was changed for it. The weakness is closed in g1g2-5 by that tree, not by a rule that would keep hold cells off the roots in a later build.

Hold at FF: the flow and the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow repairs hold to a margin of 10 ps at FF against its own extraction, and g1g2-3's sign-off read +6.0 ps. ``make hold-corners`` (``scripts/hold_corners.tcl``) times the fast corner of one layout in the ways of the table below, set by ``HOLD_SESSION``, ``HOLD_SPEF`` (the flow's ``6_final.spef`` or the sign-off's ``parasitics/FF.spef``) and ``HOLD_LIBERTY`` (a list of the sign-off's copies), to separate the session from the parasitics and the libraries, and with ``HOLD_ENDPOINTS`` it reports the full path to each endpoint listed:

=================================================== ========== ==========
Fast corner of the layout, hold slack               g1g2-4     g1g2-5
=================================================== ========== ==========
flow's extraction, slow and fast in one session     +10.12 ps  +10.06 ps
flow's extraction, fast corner alone                +10.12 ps  +10.06 ps
sign-off's extraction, fast corner alone            +6.80 ps   +5.33 ps
the same with the sign-off's copies of the Liberty  +6.80 ps   --
=================================================== ========== ==========

Neither the session (one corner or two) nor the sign-off's copies of the libraries (which drop the ``when`` conditions of the clock gates' arcs) changes the worst hold; the parasitics do. The endpoints that differ are the write-data pins of the 64x64 register files, which the flow holds at exactly its margin. For g1g2-5's worst, ``u_dchan.lane_data[1][14]`` into ``u_dchan.g_pair[0].u_lanes.u_macro/wdata_in[46]``:

=========================================================== ========== ==========
Point                                                       flow       sign-off
=========================================================== ========== ==========
launch clock at the register                                132.0 ps   130.8 ps
data at the pin                                             185.5 ps   183.8 ps
wire from ``clkbuf_macro_trunk_u_dchan_north`` to the next  22.4 ps    25.0 ps
buffer, its slew                                            67.5 ps    75.9 ps
capture clock at ``wclk``                                   117.4 ps   120.4 ps
hold slack                                                  +10.06 ps  +5.33 ps
=========================================================== ========== ==========

The data arrive 1.7 ps earlier with the sign-off's parasitics, because its extraction gives the clock and data nets slightly less capacitance (the register's output net 6.5 fF against 6.7 fF). The capture clock arrives 3.0 ps later, almost all of it on one long wire of the macro clock trunk, between ``clkbuf_macro_trunk_u_dchan_north`` and ``clkbuf_macro_u_dchan_north``. In g1g2-4 the same kind of wire into the output buffer's macros, ``clknet_clkbuf_macro_trunk_u_obuf_north``, has nearly the same total resistance and capacitance in both extractions (2,772 and 2,780 Ohm, 28.3 and 28.9 fF), but the flow's extraction writes it as 60 resistor segments and the sign-off's as 15, and the coarser network puts more of the capacitance behind the resistance, so the timer's delay on the wire is 35.6 ps against 38.6 ps. Hold at FF on these pins is therefore 4 to 5 ps less at the sign-off than in the flow. The flow's margin of 10 ps leaves +5.3 ps at the sign-off on these pins. No change was made for it; a repeater halfway along each macro trunk, or a larger hold margin on the macro pins in the grade's repair, would keep more.

Running the hold diagnosis
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both targets are in ``tools/checks.mk``, and both scripts only read the layout. Give them the run's folder and periods, so that the constraints time the grade's clocks, for example::

    make port-cone-holds BUILD=build/qep_1g2 QEP_CORE_PERIOD_PS=827.3 QEP_RING_PERIOD_PS=4000
    make hold-corners BUILD=build/qep_1g2 QEP_CORE_PERIOD_PS=827.3 QEP_RING_PERIOD_PS=4000 \
        HOLD_SESSION=fast HOLD_SPEF=SIGNOFF_OUT/parasitics/FF.spef

``make port-cone-holds`` runs ``scripts/port_cone_holds.tcl`` on ``BUILD``'s ``6_final.odb`` with its ``6_final.spef``, read for both corners. It follows ``CONE_PORT`` (``out_tready``) through logic to the registers and macros it reaches, and writes its ``port cone:`` lines to ``CONE_REPORT`` (``BUILD/checks/port_cone_PORT.txt``).

``make hold-corners`` runs ``scripts/hold_corners.tcl`` with these settings:

======================= ========================================= ===================================================
Setting                 Default                                   Use
======================= ========================================= ===================================================
``HOLD_DATABASE_FINAL`` ``BUILD/6_final.odb``                     the routed layout
``HOLD_SESSION``        ``both``                                  ``both`` times the slow and fast corners in one
                                                                  session, as the flow does, and ``fast`` the fast
                                                                  corner alone, as the sign-off does
``HOLD_SPEF``           ``BUILD/6_final.spef``                    parasitics, read for every corner
``HOLD_LIBERTY``        none, the kit's FF files                  file that lists the fast corner's Liberty files,
                                                                  one a line
``HOLD_ENDPOINTS``      none                                      file of endpoint pins, one a line, whose hold slack
                                                                  and full path are reported
``HOLD_CORNERS_REPORT`` ``BUILD/checks/hold_corners_SESSION.txt`` the report, with the full paths beside it in the
                                                                  same name with ``.paths`` added
======================= ========================================= ===================================================

Own checks of g1g2-5
~~~~~~~~~~~~~~~~~~~~

``make g1g2-own-checks`` on the layout of g1g2-5 passed: the floorplan, band and layer checks, the scan shift through all 16 chains (``SCAN PASS 16 chains``), the four-state checks of the RTL and of the final netlist, the SLVT share (3.8%, 2,428 cells), the port-register clocks, the bus slack, the two-instance ring test, the hold buffer table (3,262 hold buffers and cells, 260.8 um2, of which 1,607 on the ``ring_clk`` registers, against 4,090 and 1,670 in g1g2-3), the views' bad cases and equivalence of the final netlist with the patched RTL.

Own checks of g1g2-3
--------------------

``make g1g2-own-checks`` on the layout of g1g2-3 passed: the floorplan, band and layer checks, the scan shift through all 16 chains (``SCAN PASS 16 chains``), the four-state checks of the RTL and of the final netlist, the SLVT share (3.2% of 63,946 cells), the port-register clocks, the bus slack, the two-instance ring test, the hold buffer table (4,090 hold buffers and cells, 313 um2, of which 1,670 on the ``ring_clk`` registers), the views' bad cases, and equivalence of the final netlist with the patched RTL.

What was not done
-----------------

No RTL change was needed, so the grade has no patch of its own and no multicycle path. No clock-tree change, no repeater setting and no adder setting of synthesis was made. Synthesis chose the adder structures at the grade's period with the release's script. In g1g2-3 the hold cells at the roots of the ``out_tready`` tree were not moved to its leaves.

For runs g1g2-4 and g1g2-5 nothing was changed but the periods: no flow setting, no RTL and no constraint other than the periods that the constraints take. The framing run's dependence on the ratio of the bench's two clocks was met by the choice of the core period, and the bench was left as it is. The hold difference between the flow and the sign-off on the register files' write-data pins was traced to its cause and left as it is.
