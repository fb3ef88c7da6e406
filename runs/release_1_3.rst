Release 1.3
===========

Run release-1.3 is ``make signoff VIEWS_RUN=release-1.3 SIGNOFF_ARGS=--release`` in a fresh clone of commit ``6adc682``. The one command rebuilt release 1.0 from synthesis to GDS with its views, signed it off with the release bars and ran its own checks, built ECO 1 on the routed release 1.0 layout with its views, signed it off and ran the ECO's own checks, built the 1.2 GHz grade with its views, held all three DEFs to the hashes of their releases, and last signed off the grade with the release bars and ran the grade's own checks. The command ran for 4,534 s (76 minutes). An earlier start of the same command on commit ``d0debdd`` was stopped with the machine before the grade's sign-off, and its log was lost; it is not counted here.

Verdicts
--------

Release 1.0 and ECO 1 passed with nothing open, as in release 1.2::

    PASS  bench        16 of 16 items passed, 165 s
    PASS  gatesim      24 of 24 items passed, 911 s
    PASS  mutants      2 of 2 items passed, 1063 s
    PASS  faults       7 of 7 items passed, 121 s
    SIGNOFF PASS qep: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    ...
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 255 s
    PASS  bench        16 of 16 items passed, 378 s
    PASS  gatesim      24 of 24 items passed, 968 s
    PASS  mutants      2 of 2 items passed, 1101 s
    PASS  faults       3 of 3 items passed, 188 s
    SIGNOFF PASS qep-eco1: 32 passed; not applicable: antenna, levels

All three layouts came out byte-equal to those of their releases, the grade's to that of run g1g2-5, which the run checked against ``runs/released_layouts.md5``::

    build/qep/6_final.def: OK
    build/eco1/8_final.def: OK
    build/qep_1g2/6_final.def: OK
    released layouts: release 1.0, ECO 1 and the 1.2 GHz grade are byte-equal to their releases
    released layouts: the list with a wrong hash fails as it must

The grade passed with the release bars, the testbench's ring-reset run among its bench runs, and the frozen table against release 1.1::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  coverage     3 of 3 items passed, 217 s
    PASS  frozen       4 of 4 items passed, 234 s
    PASS  slack        36 of 36 items passed, 308 s
    PASS  bench        16 of 16 items passed, 503 s
    PASS  gatesim      24 of 24 items passed, 970 s
    PASS  mutants      2 of 2 items passed, 1074 s
    PASS  faults       10 of 10 items passed, 369 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qep-1g2: 32 passed; not applicable: antenna, levels

The own checks passed on all three layouts. Their lines marked FAIL in the log are the checks' runs on inputs spoiled on purpose (an abstract with a band closed and one with a pin off its edge, a fast model whose clock-to-output arcs count a port driver, and functional constraints of an older netlist that source a helper file), each of which must fail and did. The command ended with::

    signoff: release 1.0 0, own checks 0; ECO 1 build 0, sign-off 0, own checks 0; released layouts 0; grade 1g2 build 0, sign-off 0, own checks 0

Figures
-------

==================== ============ ============ ============
Figure               release 1.0  ECO 1        1.2 GHz grade
==================== ============ ============ ============
period               1.0 ns       1.0 ns       0.8273 ns
setup, SS            +34.9 ps     +34.4 ps     +28.0 ps
hold, FF             +8.2 ps      +7.8 ps      +5.3 ps
cell area            10,110 um2   10,190 um2   10,297 um2
power                157.0 mW     156.6 mW     188.1 mW
synthesized cells    52,353       52,862       54,430
wire length          563,541 um   570,471 um   578,340 um
==================== ============ ============ ============

Each figure is this run's sign-off's. Release 1.0 and ECO 1 equal those of release 1.2, and the grade's equal those of run g1g2-5. Figures that rest on the SRAMs' typical-only views, power among them, are estimates.
