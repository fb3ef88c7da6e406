Clock tree and routing
======================

Three layouts were taken from placement through the clock tree, global and detailed routing to a final database, and judged by the sign-off command's layout and timing checks (``--only slack,electrical,clocks,placement,routing``). Each ran from a copy of the repository with the flow of commit ``a61e303`` at the stage named below, with 8 threads.

============ ========================================================= ======== ======== ====== ========= ========= ========== =============
Run          Change                                                    Setup SS Hold FF  Skew   Port skew Overflow  DRC        Cell area
============ ========================================================= ======== ======== ====== ========= ========= ========== =============
route-1      macro clock pins hung on register tree nets               +34.3 ps +5.8 ps  58 ps  33 ps     0         0          10,838 um2
route-2      macros on a tree of their own, reset pins buffered        +45.4 ps +3.4 ps  33 ps  12.5 ps   0         0          10,670 um2
route-3      clean rebuild, 10 ps hold margin at global route          +44.6 ps +6.6 ps  33 ps  12.4 ps   0         0          10,759 um2
============ ========================================================= ======== ======== ====== ========= ========= ========== =============

Route-1 failed the electrical check on the reset pins, and its skew came from the macros: one macro clock pin loads a tree net like about fifty register clock pins, and the registers below those nets arrived up to 80 ps late. The report said::

    FAIL  electrical   12 of 13 items passed, 427 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: core_rst_n, ring_rst_n

Route-2 gave the 32 macro clock pins a tree of their own, clocked 40 to 62 ps ahead of the register mean at the slow corner, and put port buffers on both reset pins, whose loads are instantiated cells that the port buffering skipped. Route-3 repeated it from a clean build with a larger hold margin during routing and passed all five checks::

    PASS  placement    4 of 4 items passed, 71 s
    PASS  electrical   13 of 13 items passed, 363 s
    PASS  slack        36 of 36 items passed, 366 s
    PASS  routing      6 of 6 items passed, 743 s
    PASS  clocks       16 of 16 items passed, 1053 s

Global routing had no overflow (25% of the resources used, the fullest tile at 107%), and detailed routing ended with no violation. The M7 bands hold no wire, via or pin. Utilization after routing is 57.1%, up from 52.0% at the floorplan, mostly from about 11,100 hold buffers: about 3,800 in the ring domain, whose 120 ps hold uncertainty every path must cover, and about 3,900 on scan inputs between neighbours on different clock leaves.

Open after these runs: hold at the fast corner is only +6.6 ps, the scan chains are not reordered by clock leaf, and routing uses M2 to M7 for signals with M1 for pin access alone. The function, logic, power, IR, DRC and LVS checks were not run on these layouts.
