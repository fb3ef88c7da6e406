Hold buffers by cause
=====================

The layout of run signoff-3 carried 11,820 hold buffers (946 um2), a fifth of its cells. ``make hold-buffers`` (``scripts/hold_buffers.tcl``) follows each buffer that the repair named ``hold<N>`` through the hold buffers after it to the pins that it protects, and sorts it by those pins. A buffer whose pins fall into more than one class is counted once, as shared. On the signoff-3 database (commit ``078a0e3``) the table read::

    class                                         buffers   area um2  endpoints
    scan inputs of core_clk flops                    3989      303.6       3679
    ring_clk registers                               3555      300.0        536
    functional inputs of u_rcarry                    1416      104.2       1371
    functional inputs of u_cbuf                       947       82.2        259
    shared by several classes                         946       79.6       1042
    macro inputs of u_dchan                           226       17.5        113
    logic in top                                      225       19.3         80
    ...
    total                                           11820      946.4

The flow of commit ``a0505b4`` at eight threads gave the same table. Of its 11,820 buffers, 8,828 came from the repair after the clock tree (2,318 ends missed the 5 ps margin there) and 2,880 from the repair at global route (1,582 ends missed 10 ps).

Causes
------

Worst hold paths of each class were read at the fast corner on the signoff-3 database with its extracted parasitics.

*Scan inputs.* The chains were stitched by location after global placement, before the tree existed, so neighbours sat on different leaves. A flop's clock-to-QN at FF is about 37 ps against 7 ps of hold time and 8 ps of uncertainty, so a hop tolerates about 20 ps of skew, and the tree's leaves differ by up to 40 ps.

*ring_clk.* The specification's hold uncertainty of 120 ps on ``ring_clk`` needs about 90 ps of delay on every register-to-register path of the ring node. The repair built it from up to nine BUFx2 cells in series (for example ``u_ring_node.latest_address[2]`` to ``[7]``, 9 buffers, +19.7 ps left).

*Row carry.* Each carry stage sits behind a clock gate of its own, so adjacent stages never share a leaf. At placement the skew between a bit and the same bit of the next stage stayed within 10 ps for all 3,840 pairs, inside the 20 ps that a hop tolerates, yet 1,371 of them got a buffer. By default the repair also keeps slack in hand at ends that meet the margin narrowly, and most of these ends were of that kind. The carry also gathered at x 188 to 264 um, next to the output crossbar, so the row bus ran up to 176 um from its station.

*Column buffer inputs.* The stream input registers hold an input delay of 0 at the mean clock arrival, while the registers themselves are clocked up to 30 ps later at FF. These 259 ends are port budgets, fixed by the specification, and stay.

Changes, judged at global route
-------------------------------

Each run rebuilt the layout at eight threads from the change before it. Setup is the worst slack at the slow corner and the row bus figures are the x spans of the 256 nets from the station through their buffers.

=========== ====================================================== ======= ===== ===== ===== ===== ======== ===================
Run         Change                                                 Buffers Scan  Ring  Carry Rest  Setup    Row bus span (um)
=========== ====================================================== ======= ===== ===== ===== ===== ======== ===================
hold-before flow of ``a0505b4``                                    11,820  3,989 3,555 1,416 2,860 +39.9 ps median 134, max 176
hold-B      chains ordered by clock leaf after the tree; HB cells  5,917   607   1,522 1,884 1,904 +23.5 ps median 133, max 175
hold-C      B, carry in 16 full-height regions kept to the end     7,122   443   1,136 3,098 2,445 +58.0 ps median 76, max 106
hold-D      B, carry in 16 short regions, removed after placement  4,959   388   1,564 1,215 1,792 +30.4 ps median 89, max 135
hold-E      D without the HB cells                                 7,464   349   3,296 1,080 2,739 +28.3 ps --
hold-F      D, repair pads only the ends that miss the margin      2,876   189   1,735 310   642   +16.2 ps --
hold-G      F, setup repair aims at 20 ps after the tree and at GR 2,978   203   1,735 407   633   +24.4 ps --
=========== ====================================================== ======= ===== ===== ===== ===== ======== ===================

*Chains by clock leaf* (``flow/scan_restitch.tcl``, run after the tree is built and before any repair). Each chain keeps its flops, ports, domain and length. Its flops are grouped by the net on their clock pin, the groups follow a U from the south edge by their centres, and each group is walked by nearest neighbour. The 16 chains covered 987 leaves with 971 hops between leaves in run hold-B and 827 leaves with 811 hops in run signoff-4, against some 13,700 hops in all. Scan hold buffers fell from 3,989 to 349 without hold cells (run E). The scan shift simulation and the equivalence check passed on the final netlist of run signoff-4 (run record Own checks on the final layout).

*Hold cells.* ``repair_hold`` frees HB1xp67 to HB4xp67 (RVT) for hold repair alone and bars them again after it. With them the ring_clk class fell from 3,296 to 1,564 buffers and its area from 281 to 131 um2 (E against D). The 120 ps stays. The hold cells are small, but the design routed with no violation and DRC and LVS stayed clean in run signoff-4 (run record Fourth whole sign-off), so they are kept.

*Row carry across the grid.* Global placement puts stage k of the carry into a slice 6.88 um wide at x = 115 + 6.88 k um, as tall as the stage needs at the placement density (22.7 um) and centred on the core. The placer keeps every other cell out of a region, so with full-height regions kept to the end (run C) the tree could not reach the grid, registers spread from 269 to 353 ps, and carry hold buffers rose to 3,098. The short regions are removed right after global placement (run D): the tree stayed at 240 to 261 ps, the row bus's median span fell from 134 to 89 um, and setup at global route rose by 7 ps against run B. Kept.

*Padding only the ends that miss.* With the layout tool's option set in ``tools/layout_hooks.tcl``, hold repair leaves ends that already meet the margin alone. The row carry class fell from 1,215 to 310, the rest from 1,792 to 642, and all hold buffers to 2,876 (241 um2). Kept. Setup at global route fell from +30.4 to +16.2 ps in that run, where the worst paths were the same paths from ``u_cfg.active_cfg`` into the grid with 36 ps of clock skew in both runs. Run G therefore has setup repair aim at 20 ps rather than 10 and 5 ps, which gave +24.4 ps at global route and +25.8 ps after routing in the flow's own report.

The tree's ``-useful_skew 30`` was tried on run G and changed nothing in the tree or the slack, so it is not used.

Result on the routed layout
---------------------------

Run signoff-4 rebuilt the layout of run hold-G with the ECO stage and signed it off. ``make hold-buffers`` on its final database, against that of signoff-3:

=============================== ============ ============
Class                           signoff-3    signoff-4
=============================== ============ ============
scan inputs of core_clk flops   3,989        216
ring_clk registers              3,555        1,749
row carry inputs                1,416        415
column buffer inputs            947          387
shared by several classes       946          33
other functional and macro pins 967          242
total buffers (area)            11,820 (946) 3,042 (251)
=============================== ============ ============

The 3,042 include the 64 hold cells of the ECO stage. The sign-off's figures for the same two layouts:

=============================== ============ ============
Figure                          signoff-3    signoff-4
=============================== ============ ============
Cell area                       10,778 um2   10,110 um2
Routed utilization              57.4%        55.3%
Workload power (TT)             158.1 mW     157.0 mW
Hold slack at FF                +7.2 ps      +8.2 ps
Setup slack at SS               +54.5 ps     +34.9 ps
=============================== ============ ============

Setup is 20 ps lower. In every run since hold-B the worst setup paths were those from the active configuration into the grid, launched 30 to 36 ps after their capture clock, and the drop appeared with the first change (hold-B, -16 ps at global route) rather than with a later one. The repair that aims at 20 ps won back 8 ps at global route.

What was not fixed
------------------

The column-buffer input class (387 buffers in run G) comes from port budgets and stays. The ring_clk class keeps about 1,700 hold cells, because the 120 ps uncertainty stays. The worst setup paths start at the active configuration registers, which sit behind a clock gate late in the tree; no change to the tree was found that moves them.
