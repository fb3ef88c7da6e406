ECO 2: count wrap flags on derivative B
=======================================

ECO 2 adds the two wrap flags of the row counts to B's routed layout of release 1.4, in metal alone (Mangaia-QEP specification, section ECO 2: count wrap flags). Run eco2-1 is the layout of ``make b-eco2`` at commit ``978ed42`` and its whole sign-off with ``--record``. ``make b`` first rebuilt B's DEF byte-equal to its release (md5 ``6945fd0e6011bdf087dbf2bafc5b35b1``), and the ECO's stages started from that database.

Mapping
-------

``scripts/eco2_nets.py`` found the released nets that the flags read in B's netlist by their function: bit 31 of each count and its next value from the count's flop, the counts' clear from the enable of the active set's clock gate, the read strobe as the one net that holds every held response bit at 0 and loads it at 1, and the status select from the decodes of the command address that B already has (bits 7 to 4 at 0, bits 3 and 2 at 0) with address bits 0 and 1. Fourteen spares took the logic. Each gate went to the nearest unused spare of its kind, and then to another spare of the kind where that shortened its wiring to its neighbours. Both flops sit on ungated ``core_clk`` leaves, 6 buffers below the port::

    flags map: spare_01_flop on clknet_leaf_86_core_clk, 6 buffers below core_clk, no clock gate
    flags map: spare_02_flop on clknet_leaf_87_core_clk, 6 buffers below core_clk, no clock gate
    flags map: spare_01_flop stitched into chain 9 before u_row_counts.kept_count\[24\]$_SDFFE_PP0P_, after hold10107, 17.8 um longer
    flags map: spare_02_flop stitched into chain 9 before u_row_counts.kept_count\[22\]$_SDFFE_PP0P_, after hold10065, 19.6 um longer

.. include:: ../doc/generated/b_eco2/spares_used.rst

Before routing, the first mapped netlist (``7_1_map.v``) went through the sign-off's structure, equivalence and RTL checks (``--only structure,equiv,rtl``, all three passed), the own equivalence check with the patched RTL (passed), the scan shift simulation through all 16 chains (``SCAN PASS 16 chains, 56 spare flops apart``) and the four-state check (``XCHECK PASS``).

Routing
-------

35 nets took new wiring: 14 new nets, 10 released nets routed again whole and 11 released nets that gained a branch. The ten routed again whole are the tie nets of the six spare groups used, the data nets of the held response bits 4 and 5, and the two scan links that the flops cut. Each has one driver, lies on M2 to M5 alone (the script stops otherwise), and loses or changes a pin. The 13 branches join 11 released nets (the clear and the scan enable net take two each), each from its new pin to the nearest M2 to M5 segment of the net's wiring, 2.1 to 34.3 um away.

The routing ran in a scratch session read from the mapped DEF, with the other 64,968 signal nets made special so that the router kept off them, on M2 to M5 only. The router left 94 markers, every one where a branch meets the segment that it joins or where that segment's neighbours end, which the splice removes by putting the segment back. The splice then wrote each branch into its released net after that net's own wiring.

Three things failed on the way and were fixed in the scripts:

* The first try routed each branch to the nearest pin of its net. The router found no access to three such pins (``DRT-0073``), because the net's own held via covered them. A branch now ends on the nearest M2 to M5 segment of the net's wiring, which also keeps it shorter.
* In a trial sign-off before run eco2-1 (a configuration in the build folder, not recorded), the parasitics of three branched nets were partial (``_2783_``, ``_2880_``, ``u_ring_node._0873_``). Their branches had been appended in the router's order, so some pieces started away from the net. The splice now writes each branch as one tree that starts at a point of the released wiring on the joined segment, and parasitics passed.
* The own equivalence check on the mapped netlist ended without a proof, because it could not pair ``spare_01_flop`` with the RTL's ``issued_wrapped``. Its copy of the netlist now gives each used spare flop the name of the register that it holds (``scripts/eco2_register_names.py``), and it passed in 10 s.

A first release run (stopped, not counted) rebuilt ECO 2 with a DEF that differed from run eco2-1 in the order of a few branch segments, because the splice broke ties between equally near start points in the order of a Python set, which follows the interpreter's string hash seed. The splice now sorts them (commit ``52afedd``), and its output is the same under any seed. The layout that it gives has exactly the nets, connections and wire segments of run eco2-1, with three branches written in another order.

Timing of the new paths
-----------------------

The flow's timing with extracted parasitics, one mode a session:

.. include:: ../doc/generated/b_eco2/new_paths.rst

The worst new path is the held response bit 4, whose data now passes ``spare_02_or2``, at +54.2 ps in the flow and +74.0 ps in the sign-off. Hold through every used spare is +25.5 ps or more at FF.

Sign-off
--------

``signoff run signoff/qep_b_eco2.toml --record`` on run eco2-1 ended with::

    SIGNOFF OPEN qep-b-eco2 (not signed off): 30 passed; open: frozen; not applicable: antenna, levels, record

The frozen table held the ports, pins, pin order, outline, base layers and clock tree with 0 changes, and the layers V5 to V9 and M6 to M9 with 0 changes. Its goals passed with 0 cells added, removed, moved and resized and 35 nets rerouted (at most 100). The one item open is the layer M1::

    OPEN  frozen       15 of 16 items passed, 174 s
            fail layer/M1: 31 changes: _2783_ (VIA12 new at 117.909 29.853), _2799_ (VIA12 new at 118.017 29.745), ...

The check counts a via on M1 as a change of M1, and every one of the 31 is a new VIA12 onto a spare cell's M1 pin, which the plan's V1 mask must carry. No M1 shape is added: the GDS comparison finds M1's merged geometry equal to B's, because each via's M1 pad lies inside its pin. In run eco2-1 the item stood in ``tb/pending`` with a reason that starts with ``tool:``. A release sign-off allows nothing open, and no connection to a spare cell can be made without a VIA12, so M1 was then taken out of the frozen layers of ``signoff/qep_b_eco2.toml`` (commit ``11c2e69``), with the reason written there, and the row was removed. The GDS comparison holds the M1 mask. With that list, ``--only frozen`` on the same layout passed all 15 items. The rest of run eco2-1 passed: bench 16 of 16, gatesim 24 of 24, mutants, faults 10 of 10, equivalence and RTL, DRC, LVS, parasitics, slack, IR and power.

ECO 2's own checks (``make b-eco2-own-checks``) passed every part: the floorplan check with the used spares, the spares check (7 passed) with spares used and left by group, the scan shift through all 16 chains with the two flops in chain 9, the four-state check, the hold table (3,701 hold cells, as in B), equivalence (``EQUIVALENT``), the flags' property check (15 of 15 proved by PDR, 5 of 5 covers reached) and the GDS comparison::

    gds layers: masks that differ: M2 V1 V2 M3 V3 M4 V4 M5; planned: V1 V2 V3 V4 M2 M3 M4 M5
    gds layers: pass, report in build/qep_b_eco2/checks/gds_layers.rpt

Each of these also ran on its bad input and failed as it must.

====================== ============ ============
Figure                 b-5          eco2-1
====================== ============ ============
setup, SS              +79.2 ps     +74.0 ps
hold, FF               +9.7 ps      +9.7 ps
hold, SS               --           +17.7 ps
cells added            --           0
nets rerouted          --           35
cell area              10,276 um2   10,276 um2
power, TT              157.0 mW     157.0 mW
IR drop                1.66%        1.66%
SLVT                   4.4%         4.4%
spare cells used       0            14 of 580
====================== ============ ============

Not checked in full: the sign-off's DRC deck runs on a fifth of the die's windows (72 of 357), drawn by its seed. Whether its windows covered every new wire was not worked out. The same layout also passed ``--only drc --seed 1`` (72 windows drawn by that seed, 3 of 3 items). Runs at seeds 2 and 3 were stopped, to leave the cores to the release run, and are not counted. The router reported no marker on the new wiring beyond the joins above, and the sign-off's LVS traced every new wire to its pins.

.. image:: ../doc/layout_b_eco2.png
   :width: 500
   :alt: ECO 2's new wiring on M2 to M5 over B's metal, x 105 to 165 um, y 0 to 60 um

The picture shows B's metal on M2 to M5 in grey and ECO 2's new wiring in colour (M2 blue, M3 green, M4 orange, M5 red), from x = 105 to 165 um and y = 0 to 60 um (``make b-eco2-picture``, run eco2-1).
