Release 1.5
===========

Run release-1.5 is ``make signoff VIEWS_RUN=release-1.5 SIGNOFF_ARGS=--release SIGNOFF_JOBS=12`` in a fresh clone of commit ``b29b157`` beside the lock, with ``build`` a link to an empty folder. The one command rebuilt release 1.0 from synthesis to GDS with its views, signed it off with the release bars and ran its own checks, built ECO 1 on the routed release 1.0 layout, signed it off and ran its own checks, built the 1.2 GHz grade, derivative B and ECO 2 on B's routed layout with their views, held the four released DEFs to the hashes of their releases, and last signed off the grade, B and ECO 2 with the release bars and ran their own checks. The sign-offs ran at ``-j 12`` instead of 8, to finish sooner. The command ran for 11,501 s (192 minutes, from ``time``); why it took longer than the first run below (6,861 s) was not looked into.

Two earlier release runs are not counted:

* A run of commit ``a69ebbd`` was stopped after B's and ECO 2's builds, because its ECO 2 DEF differed from run eco2-1 in the order of three branches' segments (``runs/eco_2.rst``).
* A first run of commit ``b29b157`` passed release 1.0, ECO 1, the grade and B with the figures below, but ECO 2's sign-off failed its faults check because the disk had filled: eight of its ten planted faults could not build their bench (``No space left on device``). A second sign-off of ECO 2 alone on that build was cut off when the machine shut down, and its build folder was lost with it, so the whole command was run again in a new clone.

Verdicts
--------

All five levels passed with the release bars and nothing open::

    SIGNOFF PASS qep: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS qep-eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS qep-1g2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS qep-b: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS qep-b-eco2: 32 passed; not applicable: antenna, levels

The four released layouts came out byte-equal to those of their releases, checked by the run against ``runs/released_layouts.md5``::

    build/qep/6_final.def: OK
    build/eco1/8_final.def: OK
    build/qep_1g2/6_final.def: OK
    build/qep_b/6_final.def: OK
    released layouts: every layout of runs/released_layouts.md5 is byte-equal to its release
    released layouts: the list with a wrong hash fails as it must

ECO 2's DEF came out with md5 ``1a19728892ebd3989282d58687222a8b``, the one that commit ``b29b157`` gives under any hash seed, with exactly the cells, nets, connections and wire segments of run eco2-1. After the run it joined the released list, and ``make check-released-layouts`` with the list of five passed on the run's build::

    build/qep_b_eco2/8_final.def: OK
    released layouts: every layout of runs/released_layouts.md5 is byte-equal to its release

The own checks passed on all five layouts, ECO 2's with every part (``eco2 own checks: every part passed``), and B's likewise. Their lines marked FAIL in the log are the checks' runs on inputs spoiled on purpose, each of which must fail and did. The command ended with::

    signoff: release 1.0 0, own checks 0; ECO 1 build 0, sign-off 0, own checks 0; released layouts 0; grade 1g2 build 0, sign-off 0, own checks 0; derivative B build 0, sign-off 0, own checks 0; ECO 2 build 0, sign-off 0, own checks 0

Figures
-------

===================== ============ ============ ============= ============ ============
Figure                release 1.0  ECO 1        1.2 GHz grade derivative B ECO 2
===================== ============ ============ ============= ============ ============
period                1.0 ns       1.0 ns       0.8273 ns     1.0 ns       1.0 ns
setup, SS             +34.9 ps     +34.4 ps     +28.0 ps      +79.2 ps     +74.0 ps
hold, FF              +8.2 ps      +7.8 ps      +5.3 ps       +9.7 ps      +9.7 ps
cell area             10,110 um2   10,190 um2   10,297 um2    10,276 um2   10,276 um2
power                 157.0 mW     156.6 mW     188.1 mW      157.0 mW     157.0 mW
IR drop               1.76%        1.76%        2.11%         1.66%        1.66%
synthesized cells     52,353       52,862       54,430        52,862       53,094
wire                  563,541 um   570,471 um   578,340 um    586,714 um   587,152 um
===================== ============ ============ ============= ============ ============

The figures of the first four equal those of release 1.4, and ECO 2's those of run eco2-1. The run also left every committed view unchanged (``git status`` in the clone was empty).

A CI run of ``.ci/run`` on a clean clone of commit ``b29b157``, with an empty home folder, passed 39 checks and failed none in 1,321 s, beside the first release run of that commit. On commit ``a69ebbd`` alone it took 673 s.

What was not run
----------------

The run did not repeat the runs of ECO 2's record one by one. ECO 2's sign-off figures before the splice fix come from run eco2-1, whose layout has the same geometry. The DRC deck of every sign-off checks a fifth of the die's windows, drawn by its seed, and whether those of ECO 2 covered every new wire was not worked out.
