Release 1.2
===========

Run release-1.2 is ``make signoff VIEWS_RUN=release-1.2 SIGNOFF_ARGS=--release`` in a fresh clone of commit ``7169b57``. The one command rebuilt release 1.0 from synthesis to GDS with its views, signed it off with the release bars and ran its own checks, then built ECO 1 on the routed release 1.0 layout with its views, signed it off and ran the ECO's own checks, then held both DEFs to the hashes of their releases, and last built the 1.2 GHz grade with its views, signed it off with the release bars and ran the grade's own checks. The command ran for 145 minutes, and a CI dry run of the same commit shared the machine for its first 16.

Verdicts
--------

Release 1.0 and ECO 1 passed with nothing open, as in release 1.1::

    PASS  faults       7 of 7 items passed, 206 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qep: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    ...
    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  frozen       7 of 7 items passed, 369 s
    PASS  faults       3 of 3 items passed, 293 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qep-eco1: 32 passed; not applicable: antenna, levels

The release 1.0 and ECO 1 layouts came out byte-equal to those of their releases, which the run checked against ``runs/released_layouts.md5``. ECO 1's ``rebuilt`` found its committed views equal to those just built under the name release-1.1, so building the grade's views left them as they were::

    build/qep/6_final.def: OK
    build/eco1/8_final.def: OK
    released layouts: release 1.0 and ECO 1 are byte-equal to their releases
    released layouts: the list with a wrong hash fails as it must

The grade's sign-off failed with the release bars on one run of the testbench, and on the three checks that need every run to pass. Every other check passed, the frozen table against release 1.1 among them, and its figures equal those that run g1g2-3 recorded. Its DEF is byte-equal to that of run g1g2-3, and its views to the committed ``views/1g2``::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 386 s
    PASS  slack        36 of 36 items passed, 433 s
    ERROR coverage     1 of 2 items passed, 598 s
    FAIL  bench        15 of 16 items passed, 1071 s
            fail run/test=ring_reset: BENCH FAIL cycle 8738: no reply for frame 30, after: cycle 2318: chunk 4 out, 256 beats
    ERROR mutants      0 of 1 items passed, 1720 s
    FAIL  gatesim      22 of 24 items passed, 1895 s
    PASS  faults       10 of 10 items passed, 726 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL qep-1g2 (not signed off): 28 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, levels

The four failures are the items of ``tb/pending``. The release bars take no open item, so they fail here. The testbench's ring-reset run holds ``ring_rst_n`` low for a fixed 16 ns, which spans five ``ring_clk`` edges at the grade's 3,332 ps, and no design can pass it there (run record Speed grade 1.2 GHz: closure by class). The grade is therefore not signed off.

The own checks passed on all three layouts, and the command ended with the grade's sign-off code::

    signoff: release 1.0 0, own checks 0; ECO 1 build 0, sign-off 0, own checks 0; released layouts 0; grade 1g2 build 0, sign-off 1, own checks 0

Figures
-------

==================== ============ ============ ============
Figure               release 1.0  ECO 1        1.2 GHz grade
==================== ============ ============ ============
period               1.0 ns       1.0 ns       0.8315 ns
setup, SS            +34.9 ps     +34.4 ps     +16.2 ps
hold, FF             +8.2 ps      +7.8 ps      +6.0 ps
cell area            10,110 um2   10,190 um2   10,312 um2
power                157.0 mW     156.6 mW     187.7 mW
synthesized cells    52,353       52,862       54,498
wire length          563,541 um   570,471 um   570,587 um
==================== ============ ============ ============

Each figure is this run's sign-off's. Each lies within 2% of the run that recorded it (signoff-4, eco1-4 and g1g2-3), and the grade's are the same as g1g2-3's. Figures that rest on the SRAMs' typical-only views, power among them, are estimates.
