Own checks on the final layout
==============================

``make own-checks THREADS=4`` ran on the layout of run signoff-3 (commit ``078a0e3``), beside the whole sign-off. Every check passed. Each of them also failed on its bad input in CI (``make ci``, 14 passed and 0 failed on commit ``a46be58``).

=============================== ===========================================================================
Check                           Result
=============================== ===========================================================================
Layers and M7 bands             no signal above M7, 18 bands of 83 tracks free of wires, vias and pins
Scan shift                      16 chains of 892 or 893 flops (core_clk) and 329 (ring_clk); each pattern came out after exactly its chain's length, inverted on odd lengths; 8 s
Four-state reset check          no control output unknown after both resets, through 768 beats, 3 chunk ends and 7 ring frames
Vt share                        RVT 90.4%, LVT 6.8%, SLVT 2.9% of 69,636 cells
Port-register clocks            core_clk registers at 251 to 274 ps (slow), port registers within -6.3 to +8.2 ps of the mean; ring_clk at 98 ps
Two chained instances           4 steps passed
Equivalence of the final netlist passed
=============================== ===========================================================================

The bus slacks of this layout, at the slow corner with extracted parasitics, were within 20 ps of those of route-3 that the bus plan gives. The tightest hops were the tap bus (+119.8 ps), the stage-to-stage bus (+156.4 ps) and ``out_tready`` to the output registers (+97.9 ps).

The scan shift simulation runs without cell delays, so it shows connectivity, length and polarity, not shift timing, which the sign-off times in the shift mode. The four-state check covers the RTL with one traffic pattern and one power-up reset.
