Ring node: answer a ring edge behind the read pointer
=====================================================

The testbench notes listed the mutant ``outstanding_next`` seen as 0 for one outstanding read, a survivor of the draw with seed 5, among those that change nothing a legal input can show. The reason given was that a read's FIFO entry and its answer reach the ring side at the same edge, so the FIFO is never empty with exactly one read outstanding. That holds only in simulation without delays.

The configuration unit pops a read and flips the response toggle at one ``core_clk`` edge. The Gray read pointer reaches the ring side through the FIFO's synchronizer and the toggle through the ring node's own. Each crossing is bounded to one core period, but not against the other, and either first stage can resolve a ring edge late. When the pointer is seen a ring edge before the toggle, the ring side sees the FIFO empty while one read is outstanding, and only the term ``outstanding_next != 0`` keeps ``unconfirmed`` at 1. A core reset that reaches the ring side in that cycle clears the reply state. With the term the refused flag is set, and without it the answer is lost and the next reply shows nothing. The mutant is therefore a real fault that no bench run reaches. The testbench notes now say so, and the ring node test below catches it.

Test
----

``tests/ring_node_tb.sv`` (``make ring-node``) drives one block at 1 ns and 4 ns, with the ring clock offset by 0.37 ns. Each trial sends a status read and pulls ``core_rst_n`` low for 16 ns, from 0 to 40 ns in steps of 1 ns after the falling ring edge that drives the read, and once 200 ns after it. A second status read afterwards must carry the refused flag when the answer had not been taken at the ring side before the core reset reached it, and must not carry it when the answer was taken more than four ring cycles before. The first read's own reply must show that it was accepted. The trials run twice, first with both synchronizers as designed, then with the answer's toggle passed through one more flop, as when its first stage resolves a ring edge late. The test counts the trials in which only the outstanding read marked the answer and fails if the late part has none.

``make ring-node-bad`` runs the test on two copies of the node. In one (``tests/cases/ring_node_mark_without_outstanding.sed``) the term is removed from ``unconfirmed``, and the test must fail on such a trial with the toggle late and pass every trial in step. In the other (``tests/cases/ring_node_flag_every_reset.sed``) every core reset sets the flag, and the test must fail on a reset long after the answer.

Runs
----

Both targets ran on commit ``a7bcaa4`` with the release 1.0 RTL, each in about 1 s.

================================================ ================================================================================
Run                                              Result
================================================ ================================================================================
``make ring-node``                               passed; in step 42 trials, 11 that need the flag, none with only the
                                                 outstanding read marking it; toggle late 42 trials, 15 that need the flag, 4
                                                 with only the outstanding read marking it
``make ring-node-bad``, term removed             failed on exactly those 4 trials, resets 11 to 14 ns after the read, with the
                                                 toggle late; passed every trial in step
``make ring-node-bad``, flag at every reset      failed on 26 trials, resets 27 to 40 ns and 200 ns in step and 31 to 40 ns and
                                                 200 ns with the toggle late
================================================ ================================================================================

The removed term fails as follows::

    FAIL toggle late, reset 11.0 ns after the read: answer not taken when the reset arrived (ring cycle 5,
        answer 5, only the outstanding read marked it), but no refused flag

A copy in which only bit 0 of ``outstanding_next`` is taken as 0 in the mark, which is how a single outstanding read is seen as none, was also run by hand and failed the same four trials. ``make ring-node`` also passed on the patched sources of ECO 1.

What is not checked
-------------------

The test runs on the RTL at one phase between the clocks, with the toggle late and never the read pointer late, and not on a netlist. The sign-off's mutant check draws on the testbench alone, so it still counts this mutant as a survivor.
