Clock plan
==========

Mangaia-QEP has two clocks. ``core_clk`` (1.0 GHz) clocks the datapath, the configuration registers, the FIFO's read side and all 24 SRAM macros. ``ring_clk`` (250 MHz, asynchronous to ``core_clk``) clocks only the ring node's frame registers, the FIFO's write side and the ring side of the response path. Each clock gets a buffer tree of its own in the clock tree step (``make cts``, script ``flow/cts.tcl``), which writes ``build/qep/4_cts.odb``.

Tree structure
--------------

``core_clk`` enters on M5 at the middle of the south edge. The tree is built from LVT buffers only (``BUFx24`` at the root, ``BUFx4`` to ``BUFx12f`` below it) and has no inverters, so that every register sees the rising edge through the same kind of cell. During the tree step the clock wires are estimated on M5, whose resistance is about a third of the platform's default clock estimate, and clock nets are routed on M4 to M7. The upper levels of the tree get the tree builder's non-default rule (double spacing).

The sinks are about 13,400 registers and 97 clock gates (``ICGx1``, instantiated by the RTL and kept as written). The tree builder balances the branches behind each clock gate against the free branches. A clock gate itself is clocked earlier than the registers behind it, by about the delay of its own branch, and its enable check is timed against that early edge. This is the usual gating check and is not counted as skew between registers.

Targets
-------

=============================================== ================================================
Quantity                                        Target
=============================================== ================================================
``core_clk`` insertion delay, slow corner       about 300 ps
``core_clk`` skew between registers             40 ps, the tree builder's ``-max_skew``
Registers on port paths                         within 30 ps of the mean register latency
Clock pin slew                                  70 ps at the slow corner, for 60 ps at typical
Macro clock pins                                at least 40 ps ahead of the register mean, slow corner
=============================================== ================================================

The port budgets of the constraints count from the mean register latency (the sign-off procedure ``at_mean_arrival``), so a register on a port path that is clocked away from the mean moves its port's budget by the same amount. Once the tree is built, the flow sets ``clock_tree_built`` and reads the constraints again, so that each budget refers to the register nearest the mean before setup and hold are repaired.

Macro clocks
------------

The macros' input hold is 50 ps at every corner, from a typical view only. The macro clock pins are scheduled early against the registers that drive their inputs, so that this hold is met without buffers in front of some 1,300 macro inputs. They get a small tree of their own:

1. The 32 macro clock pins are taken off ``core_clk`` before the tree is built, so the register tree is balanced over the registers and clock gates alone.
2. Each macro gets a ``BUFx6f`` beside its clock pins. The two clock pins of a 64x64 macro share one.
3. The macros form four groups (column buffer north and south, delay channels, output buffer). Each group has a ``BUFx12f`` at its centre, driven by a trunk buffer of its own beside the clock pin.
4. Each trunk is then delayed by ``BUFx4`` cells, one at a time, while every macro of its group stays at least 40 ps ahead of the register mean at the slow corner.

The macros are kept off the register tree because one macro clock pin (25 fF) loads a net as much as about fifty register clock pins. Hanging them on tree nets moved the registers below those nets by up to 80 ps, and the skew between registers grew from 27 ps to over 80 ps.

The early clock costs the same 40 to 60 ps on paths into the macros (address, write data and enables), which start at registers placed beside them. It gains that much on paths out of the macros, which start from the macros' clock-to-output delay of about 240 ps after derating. Hold on paths out of the macros is no concern, because that delay is far above any register's hold.

Note that the lead shrinks with the tree's delay at the fast corner, where hold is checked (17 to 32 ps). With the macros left on the register tree instead, within 5 ps of the mean, hold repair placed buffers in front of 5 macro inputs, not 1,300, because the paths into the macros already carry their drive buffers. The early schedule therefore decides little for hold in this layout, and it is kept because it costs 37 clock buffers and no hold buffers, and leaves margin for the macros' typical-only hold figure.

Ring clock
----------

``ring_clk`` enters on the south edge near the ring pins and drives about 330 registers through a two-level tree of about 84 ps. Its latency does not matter for the crossings to ``core_clk``, because those are bounded with ``set_max_delay -ignore_clock_latency`` and have no hold check. Its uncertainty of 120 ps applies to hold as well, so every path inside the ring domain needs about 120 ps of minimum delay. The hold repair adds this as chains of buffers in front of the ring registers' data and scan inputs, about 3,800 buffers in all.

Results
-------

The figures below come from the clock tree step, on placement parasitics. Each run writes them to ``build/qep/4_cts_clock.txt``, and the step's log lists the lead of every macro clock pin. Paths that touch the macros rest on their typical-only views, so those figures are estimates.

=============================================== ====================== ======================
Quantity                                        Slow (SS)              Fast (FF)
=============================================== ====================== ======================
``core_clk`` insertion delay at registers       240 to 261 ps          135 to 158 ps
Mean register latency                           249 ps                 145 ps
Registers on port paths, from the mean          within 9 ps            within 13 ps
Macro clock pins ahead of the mean              35 to 60 ps            11 to 37 ps
=============================================== ====================== ======================

The two trees have 751 clock buffers, 13 of them on ``ring_clk``, besides the macro tree. The figures above are those of the clock tree stage of commit ``e23ed45`` (run G of the run record Hold buffers by cause).

The scan chains are ordered again once the tree is built, so that a flop's scan input is driven by a neighbour on the same leaf net, and only the 971 hops between leaves see skew. Hold repair may use the kit's hold cells, and it pads only the ends that miss its margin: 5 ps after the tree on placement parasitics, 10 ps at global route, and 10 ps again in the ECO stage on the extracted routes. About 3,000 hold cells and buffers remain, some 1,750 of them on the ``ring_clk`` registers, whose 120 ps hold uncertainty needs about 90 ps of delay on every path between them.

On the routed layout with extracted parasitics, the sign-off clocks check reads 33 ps of skew between registers on ``core_clk``, 12 ps at most between a register on a port path and the mean, and 27 ps of clock pin slew at the typical corner.
