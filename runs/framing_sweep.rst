Framing sweep at any clock ratio
================================

The testbench's framing run times a status read and a clear of the framing error against a one-beat chunk, and it needs a beat on each side of the core edge that sets the error. Its sweep drove the beat 1 to 8 core edges after the ring edge that takes the command, once for each offset. With the bench's ring clock at 4,008 ps and the core clock near 832 ps, a ring period holds 4 or 5 core edges from one try to the next, so the eight tries could skip the offset next to that edge. The run then failed at 0.85 ns, 0.90 ns and from 831.0 to 833.0 ps, and the 1.2 GHz grade was moved to 827.3 ps, where the eight tries bracket the edge (run record Speed grade 1.2 GHz: closure by class, section At the chip's ring clock).

Commit da4625f lets the sweep go through offsets 1 to 8 again until it brackets the edge. The ring clock drifts against the core clock, so a repeated offset lands at another phase. ``+framing_tries=N`` bounds the tries in all (64 by default), and a sweep that reaches the bound first fails the run with ``framing sweep did not bracket the edge that sets the error within its bound, +framing_tries=N``. A sweep that needs more than eight tries prints one line with its count. One that brackets the edge within eight tries stops there as before and prints nothing new. Nothing else in the bench changed.

How it was run
--------------

Run framing-sweep compared the logs at 1.0 ns before (commit ee172fa) and after (commit da4625f) in the way of run bench-ring-clock. Each commit was exported with ``git archive`` to the same scratch folder, so that both sets of logs name the same paths, the ECO's patched sources were made there with ``make eco1-sources``, and the sign-off's bench check ran the twelve runs of each bench, four at a time:

.. code-block:: text

    signoff run signoff/qep.toml --only bench -j 4 --out BEFORE_OR_AFTER/qep
    signoff run signoff/qep_eco1.toml --only bench -j 4 --out BEFORE_OR_AFTER/qep-eco1

    before, ee172fa:  qep       PASS  bench  16 of 16 items passed, 57 s
                      qep-eco1  PASS  bench  16 of 16 items passed, 69 s
    after, da4625f:   qep       PASS  bench  16 of 16 items passed, 56 s
                      qep-eco1  PASS  bench  16 of 16 items passed, 75 s

``scripts/compare_bench_logs.py`` then compared the 24 pairs of logs line for line, with the plusargs of each run:

.. code-block:: text

    python3 scripts/compare_bench_logs.py --pair release-1.0 BEFORE/qep AFTER/qep \
        --pair eco-1 BEFORE/qep-eco1 AFTER/qep-eco1 \
        --shift release-1.0:qep_tb.sv:2190:26 --shift eco-1:qep_tb.sv:2707:26 \
        --rst runs/generated/framing_sweep.rst
    bench logs: PASS 24 runs the same before and after

The bench gained 26 lines from line 2190 on (line 2707 in the patched bench), so the one log line that names a source line moved from ``qep_tb.sv:2688: Verilog $finish`` to line 2714 (3268 to 3294 in the patched bench). Without the two ``--shift`` options the same comparison fails in all 24 runs on that line:

.. code-block:: text

    bench logs: FAIL eco-1: run.test=workload.log: first difference at line 48:
        '- .../build/eco1/src/tb/qep_tb.sv:3268: Verilog $finis' / '- .../build/eco1/src/tb/qep_tb.sv:3294: Verilog $finis'

Every other line of every log is the same. The framing run's log keeps its 115 lines (117 in the patched bench), with the eight beat lines from -3 to 4 core edges and the error and its clear at cycle 5718.

.. include:: generated/framing_sweep.rst

The ECO patch
-------------

The patch in ``eco/`` changes a copy of the RTL, the bench and the design file. ``scripts/eco_patch.sh PATCHED_DIR > eco/row_counts.patch``, run from the project's root, writes every difference between the sources of the checkout (``rtl/``, ``tb/`` and ``design.json``) and those in ``PATCHED_DIR``, as ``git diff`` prints it, for ``patch -p1``. ``PATCHED_DIR`` must hold the three as the ECO has them. Given anything but one folder that holds a ``design.json``, the script prints its usage and exits with 2.

The patch was written again for the changed bench in this way. The patched copy was made from the sources of commit ee172fa with the patch of that commit, the sweep change was applied to its bench and bench README, and the script was run from the changed sources:

.. code-block:: text

    git archive ee172fa rtl tb design.json | tar -x -C PATCHED
    patch -p1 -d PATCHED < OLD_PATCH
    git diff ee172fa da4625f -- tb | patch --no-backup-if-mismatch -p1 -d PATCHED
    scripts/eco_patch.sh PATCHED > eco/row_counts.patch

The design file's hunks and those of the six RTL files and of ``tb/qep_model.sv`` are byte-identical to those of the patch before. The hunks of ``tb/qep_tb.sv`` and ``tb/README.rst`` differ in their index lines and in the line numbers of their headers only, since the sweep change stands on both sides of the difference. The new patch applied to a copy of the changed sources gives the patched copy above, file for file.

Bad case
--------

``make framing-bound-bad`` runs the framing run of the release 1.0 RTL at 1.0 ns in the simulator with ``+framing_tries=1``, and it passes only when the run fails on the bound alone. One try gives one read and one clear, which cannot bracket the edge:

.. code-block:: text

    framing bound: simulating the framing run at 1 ns with +framing_tries=1
    BENCH FAIL cycle 4376: framing sweep did not bracket the edge that sets the error within its bound, +framing_tries=1
    framing bound: the run with a bound of one try fails on its bound as it must

On the sources of commit ee172fa, whose bench has no bound, the same target fails with ``framing bound: the run with a bound of one try passed``. With the sign-off's build of the grade's bench (below), ``+framing_tries=8`` at 831.5 ps gives exactly the sweep of the bench before, with the offsets -3, -1, 1, 2 and 3 and the failure at cycle 6193 of run g1g2-4, now with the bound's message:

.. code-block:: text

    BENCH FAIL cycle 6193: framing sweep did not bracket the edge that sets the error within its bound, +framing_tries=8

At 1.0 ns the same build with ``+framing_tries=1`` fails at cycle 4488 with the bound's message.

Framing run at the grade's periods
----------------------------------

``make g1g2-sources`` made the grade's patched sources in ``build/qep_1g2/src``, and ``signoff run signoff/qep_1g2.toml --only bench -j 4`` built the bench on them and ran its twelve runs at 827.3 ps (``PASS bench 16 of 16 items passed, 80 s``). The framing run was then repeated with that build, from the command line in its log's ``.cmd`` file, at each period below with ``+period_ns`` changed. The column "before" is the same on commit ee172fa, exported to a folder of its own, whose sign-off bench check also passed (16 of 16 items, 66 s).

The offsets are the "beat k core edges after the ring edge" lines of each log, those at which the read saw the error set, then a bar, then those at which it saw it clear. An asterisk marks an offset with a read but no clear. The column Bench gives the core period as the bench runs it, each half period rounded to 1 ps, and Edges meet gives the first ring edge that falls on a core edge (``scripts/bench_edges.py``), where the simulator decides the order of the two. Tries is 8 where the log has no line with a count.

========= ======= ========== ====== ======================= ===== ============================ =====
core_clk  Bench   Edges meet Before Offsets before          After Offsets after                Tries
========= ======= ========== ====== ======================= ===== ============================ =====
827.3 ps  828 ps  --         pass   -3, -2, -1, 0 | 1, 2, 3 pass  -3, -2, -1, 0 | 1, 2, 3      8
831.0 ps  832 ps  --         FAIL   -3, -1 | 1, 2*, 3       pass  -4, -3, -2, -1, 0 | 1, 2*, 3 12
831.5 ps  832 ps  --         FAIL   -3, -1 | 1, 2*, 3       pass  -4, -3, -2, -1, 0 | 1, 2*, 3 12
832.0 ps  832 ps  31.200 ns  FAIL   -3, -1 | 1, 2*, 3       pass  -4, -3, -2, -1, 0 | 1, 2*, 3 12
832.5 ps  832 ps  --         FAIL   -3, -1 | 1, 2*, 3       pass  -4, -3, -2, -1, 0 | 1, 2*, 3 12
833.0 ps  834 ps  --         FAIL   -3, -1, 0 | 2, 3, 4*    pass  -3, -2, -1, 0 | 1, 2, 3, 4*  13
850.0 ps  850 ps  231.625 ns FAIL   -4*, -2, 0 | 1*, 3      pass  -4*, -2, -1, 0 | 1, 3        14
900.0 ps  900 ps  --         FAIL   -3, -2, -1 | 1, 2, 4    pass  -3, -2, -1, 0 | 1, 2, 4      12
1000.0 ps 1000 ps --         pass   -2, -1, 0 | 1, 2, 3, 4  pass  -2, -1, 0 | 1, 2, 3, 4       8
========= ======= ========== ====== ======================= ===== ============================ =====

Every failure before was the sweep's ``framing sweep did not bracket the edge that sets the error``. At every period the reads place the edge between offsets 0 and 1, and the clear left the error set exactly where the read saw it clear. After the change the run passes at every period, with 4 to 6 tries past the first eight. From 831.0 to 832.5 ps the bench runs the same 832 ps core period and only its ring clock's start moves (1,138 to 1,141 ps), which gives the same offsets. At 832.0 and 850 ps a ring edge meets a core edge, which the grade avoids by its period. At 827.3 and 1.0 ns nothing changed. One try takes about 200 to 220 core cycles, so the default bound of 64 adds at most about 12,000 cycles to a failing run, well inside the bench's watchdog of 150 us (300 us in the patched bench).

The grade keeps ``core_clk`` at 827.3 ps and its layout of run g1g2-5, since the sweep no longer limits the period and nothing in the layout reads the bench. Its ring edges stay off its core edges there, which the sweep does not change.

What was not run
----------------

The sign-off's faults check on release 1.0 ran on commit da4625f (``signoff run signoff/qep.toml --only faults -j 4``) and passed, 7 of 7 items in 286 s, with the planted fault R3 failing the framing run at cycle 1612, before its sweep. The gate-level runs, coverage and mutants of release 1.0, ECO 1 and the grade were not run with the changed bench, nor the faults of ECO 1 and the grade. At 1.0 ns they run the same plusargs on a bench whose logs are unchanged. At 827.3 ps the framing run on the RTL stops after eight tries as before. The layouts were not built again, and ``make ci`` was not run. ``make framing-bound-bad`` is not part of ``make ci``. The periods between those of the table, in steps of 0.1 ps, were not run again.
