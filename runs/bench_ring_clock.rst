Testbench ring clock: logs at 1.0 ns before and after
=====================================================

Commit 73ed3f1 gives the testbench's ``ring_clk`` a period of its own, 4.008 ns at every core period (the Mangaia-QEP specification's 4.0 ns, run 0.2% slow), where it was 4.008 times ``+period_ns``. ``+ring_period_ns`` may give another period. Nothing else in the bench changed: the clocks block reads the ring period from its default or the plusarg instead of computing it, which adds three lines. The ECO patch was regenerated with ``scripts/eco_patch.sh`` so that it applies to the changed bench.

What did not move
-----------------

- The patch's design hunk and RTL hunks are byte-identical to those of the patch before (the patch differs in the index lines and hunk offsets of ``tb/qep_tb.sv`` and ``tb/README.rst`` only), and the patched RTL of both runs below has the same 20 files byte for byte.
- The patched bench differs from that of release 1.1 only in the ring clock's lines: lines 374 to 377 there became lines 374 to 380.
- At ``+period_ns=1`` the ring period is 4.008 ns both ways, so every run of the release 1.0 bench and of the ECO's patched bench must give the same log.

How it was run
--------------

Run bench-ring-clock: each commit was exported with ``git archive`` to the same folder, the ECO's patched sources were made there with ``make eco1-sources``, and the sign-off's bench check ran each bench's twelve runs, as the sign-off builds and runs them, at ``+period_ns=1``:

.. code-block:: text

    signoff run signoff/qep.toml --only bench -j 7 --out BEFORE_OR_AFTER
    signoff run signoff/qep_eco1.toml --only bench -j 7 --out BEFORE_OR_AFTER

    before, 5ee71e6:  qep       PASS  bench  16 of 16 items passed, 96 s
                      qep-eco1  PASS  bench  16 of 16 items passed, 119 s
    after, 73ed3f1:   qep       PASS  bench  16 of 16 items passed, 95 s
                      qep-eco1  PASS  bench  16 of 16 items passed, 117 s

``scripts/compare_bench_logs.py`` then compared the 24 pairs of logs line for line and the plusargs of each run's command line. It reads the simulator's closing figures of wall time, speed, CPU time and memory as varying, and nothing else:

.. code-block:: text

    python3 scripts/compare_bench_logs.py --pair release-1.0 BEFORE/qep AFTER/qep \
        --pair eco-1 BEFORE/qep-eco1 AFTER/qep-eco1 \
        --shift release-1.0:qep_tb.sv:358:3 --shift eco-1:qep_tb.sv:378:3 \
        --rst runs/generated/bench_ring_clock.rst
    bench logs: PASS 24 runs the same before and after

The ``--shift`` options say that the bench gained three lines above line 358 (release 1.0) and line 378 (patched bench), so that the one line of each log that names a source line, ``qep_tb.sv:2685: Verilog $finish`` before and ``qep_tb.sv:2688`` after (3265 and 3268 in the patched bench), is read at the moved line. Without them the same comparison fails on that line in all 24 runs, which is also the check's bad case:

.. code-block:: text

    bench logs: FAIL eco-1: run.test=workload.log: first difference at line 48:
        '- .../build/eco1/src/tb/qep_tb.sv:3265: Verilog $finish' / '- .../build/eco1/src/tb/qep_tb.sv:3268: Verilog $finish'

Every other line of every log is the same, including the bench's verdict, its chunk, beat and reply counts, the latency lines and the ``SIGNOFF clock ring_clk 4.008000`` line with its edge count.

.. include:: generated/bench_ring_clock.rst

What was not run
----------------

The gate-level runs, coverage and mutants of release 1.0 and ECO 1 were not run before and after this change; they run the same bench with the same plusargs, and the release run signs both off again. Release 1.0 and ECO 1 layouts do not read the bench; the release run checks that they stay byte-equal to their releases.
