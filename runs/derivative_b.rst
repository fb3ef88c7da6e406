Derivative B: floorplan, spares and closure
===========================================

Derivative B lays out the function of release 1.1 afresh at 1.0 GHz in an outline of 200.448 um by 160.38 um, with spare cells (Mangaia-QEP specification, section Derivative B). Runs b-1 to b-5 took it from the first floorplan to a layout that the sign-off passes. Each was made with ``make b`` (or ``make b-gpl`` for b-1) in ``build/qep_b`` at 8 threads, from the commit in the table. Run b-5 is the layout of B.

======= ========== ================================================================== ==================================================
Run     Commit     Change                                                             Result
======= ========== ================================================================== ==================================================
b-1     523571d    first floorplan, 60 spare groups after global placement            global placement +38.1 ps; logic checks pass
b-2     523571d    the same, on to detailed routing                                   17 spacing violations at the east pins
b-3     d9cb2f1    M5 straps centred, macro hold margin 8 ps                          flow +79.9 ps, sign-off hold +8.0 ps; spares spread fails
b-4     51a5634    spare groups slide along their rows                                SIGNOFF PASS, but hold +5.5 ps at FF
b-5     286ac90    margin on every macro clock pin, routed hold margin 12 ps          SIGNOFF PASS, setup +79.2 ps, hold +9.7 ps
======= ========== ================================================================== ==================================================

The first arrangement
---------------------

The macros stand along the north edge, with the column buffer from x = 8.0 to 102.9 um (its south set against the south edge), the delay channels from 104.2 to 151.7 um and the output buffer from 153.0 to 200.4 um. The south pins lie east of the column buffer's south set. At global placement of run b-1 every long bus kept over 150 ps of setup slack with ideal clocks, the worst path of the design was +38.1 ps, and the placer's overflow ended at 9.6%. Global routing of every run that reached it had no overflow. The picture of global placement showed the grid filling the band and the east, and the channels between the macros lightly filled. The arrangement was therefore kept, and no second one was tried.

The tap bus, which can take no station, spans 159 um from ``u_dchan.tap_data[0][58]`` to an operand of stage 2 in run b-5, against 143 um in release 1.0, and keeps +152.3 ps at the slow corner (Bus plan, derivative B). The review's estimate was about 205 um (Mangaia-QEP design review, row B5).

The first layout with spares
----------------------------

Run b-1 put 60 groups on a 17.25 um grid after global placement. Before the flow went on, that netlist went through the sign-off's logic checks, the equivalence check with the RTL and the scan shift simulation:

.. code-block:: text

    signoff run SCRATCH.toml --only structure,equiv,rtl -j 4    (files.def = build/qep_b/3_1_gpl.def)
    PASS  structure    6 of 6 items passed, 21 s
    PASS  equiv        6 of 6 items passed, 40 s
    PASS  rtl          7 of 7 items passed, 275 s
          note: not a full proof: 414 of 43576 compare points rest on 20000 random cycles
    make b-equivalence-gpl       equivalence: passed in 10 s
    make scan-sim ...            SCAN PASS 16 chains

No ``[[allow]]`` entry was needed for the tied gates or the spare flops. The scratch configuration named the synthesized netlist and the placed DEF only, and is not part of the project.

Closure by cause
----------------

East pins against the M5 straps (b-2)
    Detailed routing stopped with 17 violations, all between ``out_tdata`` pins and ``VDD`` at x = 200.31 to 200.37 um, on M4 and M6. The M5 straps start at 0.3 um and repeat every 2.7 um, which puts a pair 0.04 um from B's east edge, and their via stacks met the pins. B centres the straps on its width (offset 1.518 um), which leaves more than a micron at each edge. Runs b-3 to b-5 routed with no violation.

Hold at the macros' data pins (b-3 to b-5)
    The flow repairs hold to its margin against its own extraction, and the sign-off's extraction gives the long macro clock trunks more delay. ``make hold-corners`` timed B's fast corner alone, once with the flow's parasitics and once with the sign-off's, and listed every macro data pin that has a hold path (1,288 pins in b-5). The settings were ``HOLD_SESSION=fast``, ``HOLD_SPEF`` set to ``build/qep_b/6_final.spef`` or to the sign-off's ``parasitics/FF.spef``, and ``HOLD_ENDPOINTS`` set to a list of the pins. On B's trunks the sign-off reads up to 6.8 ps less than the flow, against 4 to 5 ps in the 1.2 GHz grade.

    Run b-3 added 8 ps to the hold uncertainty of the macro clock pins in the repair stages. It took the pins from the timer's register clock pins, which name one clock pin a register file, the read clock. The write data of the output buffer kept the flow's plain margin, and the sign-off of run b-4 read +5.5 ps there (``u_obuf.station_data[162]`` to ``u_obuf.g_bank[2].u_entries.u_macro``). Run b-5 takes every clock pin of every macro, 32 in all.

    ====================================== ============== ============== ==============
    Fast corner, worst hold slack (ps)     flow, b-5      sign-off, b-5  difference
    ====================================== ============== ============== ==============
    column buffer, ``addr_in``             +20.74         +16.69         up to 6.22
    column buffer, ``wd_in``               +28.09         +25.46         up to 6.83
    delay channels, ``wdata_in``           +20.83         +16.61         up to 5.32
    output buffer, ``wdata_in``            +20.29         +15.34         up to 6.22
    ====================================== ============== ============== ==============

Hold between registers (b-3)
    With the macros covered, the sign-off of run b-3 read +8.0 ps at FF on the row carry (``u_rcarry.g_stage[9].data[157]`` to ``g_stage[10]``), 2.1 ps under the flow's +10.1 ps. That met the target with nothing to spare, so B repairs routed hold to 12 ps (``QEP_HOLD_MARGIN``). Run b-5 has 3,701 hold cells and reads +12.0 ps in the flow and +9.7 ps at the sign-off.

Active set clock (b-3 to b-5)
    ``make active-set-skew`` times every path from the active configuration registers, with a layout's database and parasitics (``SKEW_DATABASE``, ``SKEW_SPEF``), and gives the late clock arrival at launch less that at capture, at the slow corner. B's gate is placed by the placer and its branch is built by the tree builder as in the releases. The skew of release 1.0 and of B is spread by the tree as a whole (its registers arrive over 25 ps), not by the gate's branch.

    ================================================ =============== =============== ===============
    Paths from the active set, slow corner           release 1.0     b-3             b-5
    ================================================ =============== =============== ===============
    launch less capture, range (ps)                  -23.4 to +16.7  -12.3 to +23.0  -15.3 to +9.9
    mean (ps)                                        -1.3            +1.3            -3.6
    paths within 10 ps                               83.9%           88.6%           87.2%
    the 20 paths of least setup slack (ps)           -12.5 to +6.6   -8.5 to +7.5    -14.0 to +2.0
    ================================================ =============== =============== ===============

    In run b-5 no active register is clocked more than 9.9 ps after a register it drives, and the mean is 3.6 ps early. 489 paths (12.8%) launch 10 to 15.3 ps early, which costs hold margin and no setup. The worst setup paths from the active set keep +83.5 ps at the sign-off.

Spares spread (b-3)
    B's spares check failed on run b-3: the input channel beside both column-buffer sets (x = 0 to 5 um) lay up to 63.3 um from a group, because the grid's points there fell on the macros. A blocked group now slides along its row to the nearest clear place within half a pitch that is a pitch from every other group, and the check follows the same rule. Runs b-4 and b-5 have 58 groups on a 19.0 um grid, and every point of the logic area lies within 21.1 um of one.

Sign-off of run b-5
-------------------

``signoff run signoff/qep_b.toml -j 8 --record`` on the layout of run b-5 (DEF md5 ``6945fd0e6011bdf087dbf2bafc5b35b1``):

.. code-block:: text

    PASS  frozen       2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       10 of 10 items passed
    figures: ... cell_area_um2=10276 wire_length_um=5.8671e+05 power_mw=157.03 period_ns=1
             setup_slack_ns=0.079162 hold_slack_ns=0.009692 ...
    SIGNOFF PASS qep-b: 31 passed; not applicable: antenna, levels, record

The worst setup path runs from ``u_grid.stage[1].slot[0].mul.u_cell.operand_b[27]`` to a partial product of the same multiplier, +79.2 ps. IR drop is 1.66% (11.6 mV), SLVT 4.4% of cells, and the latency 21 cycles in all 2,149 measured chunks (Read-to-buffer latency, derivative B). ``make b-own-checks`` passed every part on the same layout: the floorplan at B's outline (52.29% at the floorplan, 52.52% with the spares), the spares (58 groups, 580 gates and flops, 1.10% of the 52,841 synthesized logic cells), scan shift of 16 chains with 58 spare flops apart, four-state checks, port clocks, bus slack, the ring test on the RTL and on two chained final netlists, the hold cell table, the views' bad cases and equivalence with the RTL.

=============================== ============ ============ ============ ============
Figure                          b-3          b-4          b-5          target
=============================== ============ ============ ============ ============
setup at SS (ps, sign-off)      +88.9        +45.9        +79.2        0 or more
hold at FF (ps, sign-off)       +8.0         +5.5         +9.7         +8 or more
hold cells                      3,004        --           3,701
spare groups                    60           58           58           about 1%
power (mW)                      --           157.0        157.0
=============================== ============ ============ ============ ============

The figures of run b-3 come from the sign-off's ``slack``, ``electrical`` and ``clocks`` checks alone. Its whole sign-off was stopped, because the layout of run b-4 was built in the same folder while it ran, and it is not counted.

What was not run
----------------

The layouts of b-2 to b-4 were not put through the sign-off's logic checks one by one; the spares' logic did not change after b-1, and the sign-off of b-5 ran them on the final layout. ``make hold-corners`` reports only pins that have a hold path, so the tied mask and read-enable pins of the macros are not in its table. The spares check takes the grid pitch from ``SPARES_PITCH`` in the Makefile, which must follow the pitch that the flow prints. The equivalence check drops the spare cells with the rest of the logic that reaches no output.
