Release 1.1
===========

Run release-1.1 is ``make signoff VIEWS_RUN=release-1.1 SIGNOFF_ARGS=--release`` in a fresh clone of commit ``f8a9bbd`` beside the lock. The one command rebuilt release 1.0 from synthesis to GDS with the timing ECO stage in both modes and its views, ran release 1.0's whole sign-off at ``-j 8`` with the release bars and its own checks, then built ECO 1 on the routed release 1.0 layout with the ECO's views, ran the ECO's whole sign-off with the release bars and the ECO's own checks. The command ran for 99 minutes, and a CI dry run shared the machine for its first 13. The verdicts were::

    PASS  faults       7 of 7 items passed, 231 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qep: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    ...
    PASS  frozen       7 of 7 items passed, 453 s
    PASS  faults       3 of 3 items passed, 380 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qep-eco1: 32 passed; not applicable: antenna, levels

The command itself ended with exit code 2, because the ECO's own checks stopped before their last step. The equivalence check calls make with the build folder set to the ECO's, where the block's stage rules named the same stamp files as the ECO's stages (``build/eco1/stamps``). Make joined their prerequisites and began to build the whole flow in ``build/eco1``, which stopped in the clock tree stage, so equivalence did not run. Nothing that the sign-offs had judged was touched: the ECO's DEF kept its SHA-256. Commit ``03229fd`` gives the ECO's stamps a folder of their own. In the same clone, after a fast-forward to that commit, ``make eco1-own-checks`` ran every ECO own check again on the same layout, rebuilt nothing, and passed. The whole command was then repeated on commit ``03229fd`` in a fresh clone beside the lock (run release-1.1-b), and it ended with exit code 0::

    SIGNOFF PASS qep: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS qep-eco1: 32 passed; not applicable: antenna, levels
    signoff: release 1.0 0, own checks 0; ECO 1 build 0, sign-off 0, own checks 0

Both of its DEFs are byte-equal to those of run release-1.1, and every figure of both sign-offs is the same, so the tables below hold for both runs.

Nothing was open in either: there is no ``signoff/pending`` and no ``tb/pending``. ``lock`` passed in both. In the ECO's sign-off ``rebuilt`` found the committed LEF abstract and the SS and FF models equal to those just built from the ECO layout, ``faults`` saw each of the planted findings E1, E2 and E4 fail its bench run, and ``record`` found every figure within 2% of run eco1-4. The release 1.0 sign-off's ``record`` found its figures within 2% of run signoff-4, and its DEF came out byte-equal to that of release-1.0, so the shift pass of the timing ECO stage changed nothing there. Its log::

    eco: shift mode on build/qep/5_2_eco.odb
    eco: before, setup 176.0/570.0 ps, hold 25.7/10.1 ps (slow/fast), 0 slew, 0 capacitance, 0 fanout
    eco: nothing to repair

Frozen table and change
-----------------------

The ECO's ``frozen`` check compared the ECO layout with the release 1.0 layout of the same run::

    PASS  frozen       7 of 7 items passed, 453 s
            note: clock_tree: frozen.except allows 97 changes
    figures: cells_added=566 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=956

Ports, pins, pin order, outline and the placement of every released cell were unchanged, and the clock tree changed only by the 97 new flops, which the table lists under ``except``. The goals held: 566 cells added against at most 680, 956 nets rerouted against at most 2,400, and no released cell resized or moved.

The ECO's own report (``build/eco1/8_final_changes.rpt``)::

    cells added: 566
    released cells resized: 0, moved: 0, removed: 0
    released fillers put back: 446406, taken out under new cells: 2845
    nets routed in the insertion: 586
    7_2_route: repair: 48 cells added, 100 new cells resized, 24 new cells moved; 342 nets routed again
    7_3_func: changes: 7 cells added, 0 removed, 0 resized, 0 moved
    7_4_shift: changes: 0 cells added, 0 removed, 0 resized, 0 moved

================================ ================= =================
Figure                           release 1.0       release 1.1 (ECO)
================================ ================= =================
Setup slack, worst mode, SS      +34.9 ps          +34.4 ps
Hold slack, worst mode, FF       +8.2 ps           +7.8 ps
Cell area, utilization           10,110 um2, 55.3% 10,190 um2, 55.6%
Placed cells, fill aside         61,180            61,746
Registers                        13,717            13,814
Power (workload, TT)             157.0 mW          156.6 mW
Clock skew, port skew            34.0 ps, 9.4 ps   34.1 ps, 9.2 ps
Static drop                      1.76%             1.76%
Wire length                      563,541 um        570,471 um
Router violations, DRC, LVS      0, clean, clean   0, clean, clean
Synthesized cells (sign-off)     52,353            52,862
================================ ================= =================

Own checks
----------

On release 1.0 every own check passed: layers and bands, scan shift through the 16 chains with each clock alone, the four-state checks of the RTL and of the final netlist, SLVT 2.4%, port-register clocks, bus slack, the two-instance ring test, the hold buffer table (3,042), the bad cases of the views and equivalence of the final netlist. On the ECO layout, in the call after the fix, every own check passed: the floorplan check with its utilization, outline, macros, pins, keep-outs, bands, layers and scan targets, the scan shift through the 16 chains with the ECO's chain list (the 97 new flops in chain 5, now 990 flops), the four-state check of the ECO netlist, and its equivalence with the patched RTL.

The hold buffer table of the ECO layout, made with ``make hold-buffers`` on the ECO database of run eco1-4, which is byte-equal, gives 3,064 hold buffers (252 um2), 22 more than release 1.0, and its SLVT share is 2.8% (``make check-vt``).

The latency report (``runs/latency.rst``) and the integration and bus plan tables (``doc/generated``) were generated from this run's ECO layout and sign-off folder.

What went unchecked
-------------------

* The frozen table holds the places of the released cells, not their wires. The 956 rerouted nets include released nets that a new cell joins, 16 clock leaves among them.
* Counts of 2^18 and more are not simulated, and a count read in mid-traffic is judged against the range of its execution window (the patched copy's ``tb/README.rst``).
* The SRAMs have typical-only views, so the timing at their pins, the power and the IR drop are estimates.
* The views' own checks ran on the ECO's views in ``make eco1-views``. The views' bad cases ran on release 1.0's views, among release 1.0's own checks.
