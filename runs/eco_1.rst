ECO 1: row counts
=================

ECO 1 adds the two row counts of release 1.1 to the routed layout of release 1.0 (``eco/README.rst``). These runs brought the ECO from its first layout to a sign-off with nothing failing but the parts that the release 1.0 bench could not judge. Runs eco1-1 to eco1-3 started from the release-1.0 layout itself. Run eco1-4 rebuilt release 1.0 first, whose DEF came out byte-equal to that of release-1.0, and its ECO layout is byte-equal to that of eco1-3.

Goals
-----

The ECO's goals were written into its configuration from the plan's estimate before its first sign-off run, and were not changed after it. The plan expects about 100 flops and a few hundred gates, about 1% of the block. One percent of the 67,637 placed cells of release 1.0 gives 680 cells added. Each new cell brings three to four nets, so 2,400 nets rerouted is the bound. Released cells keep their masters and places, so none may be resized or moved.

Runs
----

Run eco1-1 was the first whole sign-off of the ECO, made in a scratch clone with the ECO's scripts of commit ``dd26f17`` and the patch's RTL with the release 1.0 bench. Equivalence with the patched RTL, the frozen table (560 cells added, 983 nets rerouted, nothing resized, moved or removed), DRC, LVS and routing passed, and setup came out at +34.5 ps. It failed in two ways:

* The parasitics of 233 nets did not reach the timer, and power and IR could not run (``net u_row_counts.issued_count\[0\]$_SDFFE_PP0P_ not found``). The ECO had named its new cells with bare brackets, while every released name keeps the escape of its netlist before a bracket. Hold then read -5.6 ps on a new scan hop. The ECO now writes its names like the released ones (commit ``1e23c96``). With that alone, run eco1-2 (``--only parasitics,electrical,slack``) annotated every net and passed slack at +34.5 ps and +8.0 ps.
* The release 1.0 bench reads 0x04 to 0x07 in its ``ring`` run and expects 0, which release 1.1 changes. The patch's bench replaces that expectation.

Run eco1-2 then showed 28 scan enable pins at 564 ps of slew against the 320 ps limit. Most new flops had taken the scan enable net of one released flop, and the flow's repair never saw that slew, because both modes hold ``scan_en`` constant. The ECO now puts four new flops at most on one scan enable net and repairs slew once with ``scan_en`` free (commit ``45505b3``). Run eco1-3 passed electrical, parasitics and slack.

Run eco1-4 was the ECO's whole sign-off with ``--record``, in a clone of commit ``45505b3`` beside the lock. It passed 25 checks, the lock among them, and wrote the ECO's 16 figures to ``runs/signoff.csv``. Its failures were the release 1.0 bench's ``ring`` run (bench, coverage, mutants, gatesim) and ``rebuilt``, whose committed views were still those of release 1.0. The patch's bench was then added, and its bench, gate-level and faults checks passed on the same layout (bench 16 of 16, gatesim 24 of 24, faults 3 of 3).

====================== ============ ============ ============
Figure                 release-1.0  eco1-1       eco1-4
====================== ============ ============ ============
setup, SS              +34.9 ps     +34.5 ps     +34.4 ps
hold, FF               +8.2 ps      -5.6 ps      +7.8 ps
cells added            --           560          566
nets rerouted          --           983          956
cell area              10,110 um2   10,189 um2   10,190 um2
utilization            55.3%        55.6%        55.6%
power                  157.0 mW     --           157.2 mW
IR drop                1.76%        --           1.76%
wire length            563,541 um   570,290 um   570,471 um
====================== ============ ============ ============

The ECO's own report (``build/eco1/8_final_changes.rpt``) of eco1-4::

    cells added: 566
    released cells resized: 0, moved: 0, removed: 0
    released fillers put back: 446406, taken out under new cells: 2845
    nets routed in the insertion: 586
    7_2_route: repair: 48 cells added, 100 new cells resized, 24 new cells moved; 342 nets routed again
    7_3_func: changes: 7 cells added, 0 removed, 0 resized, 0 moved
    7_4_shift: changes: 0 cells added, 0 removed, 0 resized, 0 moved

Of the 566 cells, 506 are the new logic as synthesized alone, 5 are inverters beside released flops and address nets whose true value does not exist in the released netlist, 48 are repair buffers of the routing stage and 7 hold buffers of the timing ECO.

What went unchecked
-------------------

* The goals bound the change's size, and the frozen table checks the places of released cells, not their wires. Released nets that a new cell joins are routed again (956 nets in all), the 16 clock leaves that took new flops among them.
* The flow times the new logic on global routes first, and repair at that point works only on the new logic and the nets that it touches. The repair stages added 55 cells.
