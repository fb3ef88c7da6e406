Speed grade 1.2 GHz: closure by class
=====================================

The 1.2 GHz grade lays out the function of release 1.1 afresh for a ``core_clk`` period of 831.5 ps (Mangaia-QEP specification, section Speed grade 1.2 GHz). These runs took it from the release flow at the new period to a routed layout that meets the grade's timing at the sign-off. Each was made with ``make g1g2`` in ``build/qep_1g2``, 8 threads, from the commit given in ``runs/runs.rst``.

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

Own checks
----------

``make g1g2-own-checks`` on the layout of g1g2-3 passed: the floorplan, band and layer checks, the scan shift through all 16 chains (``SCAN PASS 16 chains``), the four-state checks of the RTL and of the final netlist, the SLVT share (3.2% of 63,946 cells), the port-register clocks, the bus slack, the two-instance ring test, the hold buffer table (4,090 hold buffers and cells, 313 um2, of which 1,670 on the ``ring_clk`` registers), the views' bad cases, and equivalence of the final netlist with the patched RTL.

What was not done
-----------------

No RTL change was needed, so the grade has no patch of its own and no multicycle path. No clock-tree change, no repeater setting and no adder setting of synthesis was made. Synthesis chose the adder structures at the grade's period with the release's script. The hold cells at the roots of the ``out_tready`` tree were not moved to its leaves.
