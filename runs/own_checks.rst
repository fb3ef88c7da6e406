Own checks on the final layout
==============================

``make own-checks`` ran as the last step of ``make signoff`` in run signoff-4 (commit ``e5b4b0f``), on the layout that the sign-off had just passed. Every check passed.

=================================== ===========================================================================
Check                               Result
=================================== ===========================================================================
Layers and M7 bands                 no signal above M7, 18 bands of 83 tracks free of wires, vias and pins
Scan shift                          16 chains of 892 or 893 flops (core_clk) and 329 (ring_clk), in the order of the clock tree stage; each pattern came out after exactly its chain's length, inverted on odd lengths; 13 s
Four-state reset check, RTL         no control output or clock gate enable unknown after both resets, through 768 beats, 3 chunk ends and 7 ring frames
Four-state check, final netlist     the same, 97 clock gates and 135,315 enable samples; 32 s
Vt share                            RVT 90.1%, LVT 7.5%, SLVT 2.4% of 61,180 cells
Port-register clocks                core_clk registers at 234 to 269 ps (slow), port registers within -10.3 to +8.0 ps of the mean; ring_clk at 73 to 78 ps
Bus slack                           tightest hops: ``out_tready`` to the output registers +104.7 ps, tap bus +108.4 ps, stage to stage +141.2 ps
Two chained instances               4 steps passed
Hold buffers by cause               3,042 in the final database (run record Hold buffers by cause)
Views' bad cases                    a closed M7 band, a pin off its edge, a counted port driver and stale constraints each failed
Equivalence of the final netlist    passed in 27 s
=================================== ===========================================================================

The bus slacks are at the slow corner with extracted parasitics, and the bus plan gives them in full.

The scan shift simulation runs without cell delays, so it shows connectivity, length and polarity, not shift timing, which the sign-off times in the shift mode. The four-state check covers the RTL with one traffic pattern and one power-up reset.

Scan shift by clock
-------------------

The scan shift run in the table above pulsed both clocks all the time, so a chain listed on the wrong clock still shifted and passed. That is how the chain list of release 1.0, which named the wrong clock for chains 5, 7 and 15, passed the check. The bench now shifts the chains in two phases. First only ``core_clk`` pulses and ``ring_clk`` is held low, then the other way round, with 957 shifts at 100 MHz in each phase. In a phase, every chain listed on the pulsing clock must give back its pattern after exactly its length, inverted on odd lengths, and the output of every other chain must not change. A chain whose output stands still under its listed clock fails with a message that names the chain and that clock.

``make scan-sim-clock-bad`` makes a copy of the chain list in which chains 5, 7 and 15 name the other clock, which is what the release 1.0 list named, and runs the bench with it. It passes only when the bench fails on exactly those three chains, each as not shifting under its listed clock.

The runs below were made with 4 threads on the netlists of run release-1.0. The final netlist took the chain list of the clock tree stage rerun after the release, and the placed netlist the list of global placement. The times include writing the cell models.

=================================================== ================================================================ ==========
Run                                                 Result                                                           Time
=================================================== ================================================================ ==========
``make scan-sim``, final netlist                    ``SCAN PASS 16 chains``, 15 in the ``core_clk`` phase, 1 in the  8 s
                                                    ``ring_clk`` phase
``make scan-sim``, placed netlist                   ``SCAN PASS 16 chains``                                          5 s
``make scan-sim-bad``, final and placed netlist     chain 7, with a flop skipped, gives its pattern after 892        6 s
                                                    shifts, ``SCAN FAIL 1 of 16 chains``
``make scan-sim-clock-bad``, final and placed       chains 5, 7 and 15 fail, ``SCAN FAIL 3 of 16 chains``            6 s, 5 s
netlist
=================================================== ================================================================ ==========

On the final netlist the bad clock case reports, among others::

    scan shift: FAIL chain  5 is listed on ring_clk, and its output moves while only core_clk runs
    scan shift: FAIL chain 15 is listed on core_clk, and its flops do not shift while only core_clk runs
    scan shift: FAIL chain  5 is listed on ring_clk, and its flops do not shift while only ring_clk runs

With the earlier bench, which pulsed both clocks together, the same swapped list gave ``SCAN PASS 16 chains``, so ``make scan-sim-clock-bad`` failed.

Four-state check of the final netlist
-------------------------------------

``make xcheck-gates`` runs the bench of the four-state reset check on the routed netlist, with the kit's cell models and without specify paths, so the cells have no delays. It watches what the RTL run watches (``in_tready``, ``out_tvalid``, ``out_tlast``, ``out_tuser``, ``ring_out_valid`` and the hop count and opcode in bits 31:24 of ``ring_out_data``) and both enable pins (ENA and SE) of every clock gate. A clock gate is sampled at each falling edge of its clock, when its latch opens, from the third rising edge after both resets are pulled low. The bench counts the clock gates it watches and stops unless that count equals the number of clock gates in the netlist.

It ran on the final netlist of run signoff-4 with 4 threads and passed in 32 s. All 97 clock gates were watched, with 135,315 enable samples, and 768 beats, 3 chunk ends and 7 ring frames came out. No watched signal was unknown after the resets. The RTL run watches the same 97 clock gates and ring bits, and passed as well. It was first run on the final netlist of run signoff-3, where it also passed.

The only unknowns that the netlist shows and the RTL does not are on ``scan_out``. In the RTL ``scan_out`` is tied to 0, because the chains are stitched after synthesis. In the netlist each bit comes from the last flop of its chain, and most chains end in a register without a reset, which stays unknown until traffic loads it. ``scan_out`` carries nothing in functional mode, so the netlist run reports it and does not judge it. The table gives the run on the netlist of run signoff-3. On that of signoff-4, whose chains were ordered again by clock leaf, ``scan_out[0]`` was unknown until 4 ns, bits 2 and 6 to 14 until 312 to 337 ns, and bits 1, 3, 4, 5 and 15 never.

====================================== ============== ===================================================================
Bits                                   Unknown until  Last register of the chain
====================================== ============== ===================================================================
``scan_out[0]``, ``scan_out[1]``       4 ns           column-buffer SRAM address (``u_cbuf.memory_address``), loaded one edge after the reset reaches it
``scan_out[4]``                        36 ns          held read answer (``u_ring_node.response_held_data``), loaded by the first read
``scan_out[2]``, ``[5]`` to ``[12]``   315 to 320 ns  grid and row-carry data (``u_grid``, ``u_rcarry``), loaded by the first chunk's rows
``scan_out[13]``, ``scan_out[14]``     389, 331 ns    output-buffer entry flag and ``out_tdata[2]`` (``u_obuf``), loaded by the first beats
====================================== ============== ===================================================================

``make xcheck-gates-bad`` runs the same check on two copies of the netlist, each with one reset input tied to its inactive level, and passes only when both fail with the expected message. It passed in 19 to 22 s.

================================================== ==========================================================================================================
Fault in the copy                                  Result
================================================== ==========================================================================================================
reset input of the D-pin gate of ``out_tvalid``    ``FAIL at 4.0 ns: out_tvalid is unknown``
reset input of the active-set clock gate's enable  ``FAIL at 4.0 ns: enable of clock gate xprop_tb.dut.u_cfg.u_active_gate.u_icg is unknown (ENA x, SE 0)``
================================================== ==========================================================================================================

The second fault leaves the enable as ``copy`` alone, where the design has ``copy || reset``, and also takes the reset from the apply-pending bit, which shares that gate.

The netlist run has no cell delays, so it cannot show a glitch on an enable or an unknown that comes from timing. Like the RTL run, it covers one traffic pattern and one power-up reset, and it does not watch ``out_tdata`` or bits 23:0 of ``ring_out_data``.
