Release 1.4
===========

Run release-1.4 is ``make signoff VIEWS_RUN=release-1.4 SIGNOFF_ARGS=--release`` in a fresh clone of commit ``29b2642``. The one command rebuilt release 1.0 from synthesis to GDS with its views, signed it off with the release bars and ran its own checks, built ECO 1 on the routed release 1.0 layout with its views, signed it off and ran the ECO's own checks, built the 1.2 GHz grade and derivative B with their views, held the three released DEFs to the hashes of their releases, and last signed off the grade and B with the release bars and ran their own checks. The command ran for 6,260 s (104 minutes).

Verdicts
--------

Every level passed with the release bars and nothing open::

    SIGNOFF PASS qep: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS qep-eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS qep-1g2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS qep-b: 32 passed; not applicable: antenna, levels

The three released layouts came out byte-equal to those of their releases, checked by the run against ``runs/released_layouts.md5``::

    build/qep/6_final.def: OK
    build/eco1/8_final.def: OK
    build/qep_1g2/6_final.def: OK
    released layouts: release 1.0, ECO 1 and the 1.2 GHz grade are byte-equal to their releases
    released layouts: the list with a wrong hash fails as it must

B's sign-off held its ports and pin order to the release 1.1 layout, rebuilt its committed views equal, and stayed within its recorded figures of run b-5::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  frozen       2 of 2 items passed, 265 s
    PASS  bench        16 of 16 items passed, 273 s
    PASS  slack        36 of 36 items passed, 349 s
    PASS  gatesim      24 of 24 items passed, 995 s
    PASS  mutants      2 of 2 items passed, 1158 s
    PASS  faults       10 of 10 items passed, 343 s
    PASS  record       18 of 18 items passed, 0 s

B's DEF came out byte-equal to that of run b-5 (md5 ``6945fd0e6011bdf087dbf2bafc5b35b1``), and after the run it joined the released list. The own checks passed on all four layouts, B's with every part (``b own checks: every part passed``). Their lines marked FAIL in the log are the checks' runs on inputs spoiled on purpose, each of which must fail and did. The command ended with::

    signoff: release 1.0 0, own checks 0; ECO 1 build 0, sign-off 0, own checks 0; released layouts 0; grade 1g2 build 0, sign-off 0, own checks 0; derivative B build 0, sign-off 0, own checks 0

Figures
-------

==================== ============ ============ ============= ============
Figure               release 1.0  ECO 1        1.2 GHz grade derivative B
==================== ============ ============ ============= ============
period               1.0 ns       1.0 ns       0.8273 ns     1.0 ns
setup, SS            +34.9 ps     +34.4 ps     +28.0 ps      +79.2 ps
hold, FF             +8.2 ps      +7.8 ps      +5.3 ps       +9.7 ps
cell area            10,110 um2   10,190 um2   10,297 um2    10,276 um2
power                157.0 mW     156.6 mW     188.1 mW      157.0 mW
IR drop              1.76%        1.76%        2.11%         1.66%
synthesized cells    52,353       52,862       54,430        52,862
wire                 563,541 um   570,471 um   578,340 um    586,714 um
==================== ============ ============ ============= ============

A CI run of ``.ci/run`` on a clean clone of the same commit, with an empty home folder, passed 34 checks and failed none in 709 s.

What was not run
----------------

The run did not repeat runs b-1 to b-5 one by one. The measurements of the macro trunks' hold and of the active set's skew in the run record Derivative B come from run b-5's layout, which this run rebuilt byte for byte, and were not made again on the release's copy.
