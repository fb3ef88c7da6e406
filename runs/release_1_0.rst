Release 1.0
===========

Run release-1.0 is ``make signoff VIEWS_RUN=release-1.0 SIGNOFF_ARGS=--release`` in the project's folder on a clean working tree of commit ``ffca188``, followed by ``make views``. The one command rebuilt synthesis, the layout with the ECO stage, the GDS and the hand-off views, ran the whole sign-off at ``-j 8`` with the release bars, and then the project's own checks, in 58 minutes. The verdict was::

    PASS  faults       7 of 7 items passed, 268 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qep: 31 passed; not applicable: frozen, antenna, levels

Nothing was open: there is no ``signoff/pending`` and no ``tb/pending``. ``lock`` passed, ``rebuilt`` found the committed LEF abstract and the SS and FF models equal to those just built, and ``faults`` saw each of the seven planted review bugs (R1 to R3, S1 to S4) fail its bench run. ``record`` compared the run's figures with those of run signoff-4 in ``runs/signoff.csv`` and found every one within 2%. They were in fact equal, so the layout is the one of signoff-4 (run record Fourth whole sign-off):

================================ =======================
Figure                           release-1.0
================================ =======================
Setup slack, worst mode, SS      +34.9 ps
Hold slack, worst mode, FF       +8.2 ps
Cell area, utilization           10,110 um2, 55.3%
Power (workload, TT)             157.0 mW
Clock skew, port skew            34.0 ps, 9.4 ps
Static drop, VDD and VSS         1.76%, 1.70%
Router violations, DRC, LVS      0, clean, clean
Mutants                          30 of 30 and 20 of 20
Coverage                         100% of lines and branches
================================ =======================

Every own check passed: layers and bands, scan shift through the 16 chains, the four-state checks of the RTL and of the final netlist, SLVT 2.4%, port-register clocks, bus slack, the two-instance ring test, the hold buffer table (3,042), the bad cases of the views and equivalence of the final netlist (25 s). ``make views`` then checked the abstract, both models and both SDC files again, and each passed.

The integration tables, the bus plan and the latency report were generated from this run's layout and sign-off folder. After the release, the scan chain list of the clock tree stage was found to name the wrong clock for chains 5, 7 and 15. The netlist was right and the scan shift simulation passed, since it then ran both clocks all the time and could not tell a chain's clock. The next commit takes the clock from the first stitch. Its clock tree stage, rerun on its own, wrote a database byte-equal to the release one and a list with the same flops in the same order, now with chains 0 to 14 on ``core_clk`` and chain 15 on ``ring_clk``, and the scan shift simulation of the release netlist passed with that list. The scan shift simulation has since been changed to shift each clock's chains with the other clock held low, and it fails on the corrected list with the clocks of chains 5, 7 and 15 swapped, as the release's list named them (run record Own checks on the final layout).
