Third whole sign-off
====================

Run signoff-3 rebuilt the layout of commit ``078a0e3`` (M5 straps every 2.7 um) in a clean clone with ``make gds THREADS=6``, checked the static drop alone first, and then ran the whole sign-off with ``-j 8 --record``, which wrote ``runs/signoff.csv``. The project's own checks ran on the same layout (run record Own checks on the final layout). The verdict was::

    SIGNOFF PASS qep: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stood outside the project's folder, with no lock folder beside it, so the lock check had nothing to compare and was not applicable. In the project's folder it passed in runs signoff-1 and signoff-2 and in CI. The run was made of the steps of ``make signoff`` (``make gds``, ``signoff run``, ``make own-checks``), not of that one command.

============================ ======================= =======================
Figure                       signoff-2               signoff-3
============================ ======================= =======================
Setup slack, worst mode      +74.2 ps                +54.5 ps
Hold slack, worst mode       +7.4 ps                 +7.2 ps
Clock skew, port skew        29.7 ps, 10.6 ps        23.4 ps, 11.6 ps
Cell area, utilization       10,808 um2, 57.5%       10,778 um2, 57.4%
Power (workload, TT)         158.2 mW                158.1 mW
Static drop, VDD             3.16%                   1.76%
Static drop, VSS             3.08%                   1.70%
Router violations            0                       0
============================ ======================= =======================

Halving the M5 pitch removed most of the drop inside the macros' connections::

    PASS  ir           2 of 2 items passed, 1771 s
    drop/VDD: 1.7584 % (at most 3), 12.3 mV at u_dchan.g_pair[2].u_lanes.u_macro (179.71, 99.312)
    drop/VSS: 1.7024 % (at most 3), 11.9 mV at u_dchan.g_pair[3].u_lanes.u_macro (196.07, 99.312)

The drop rests on the macros' typical-only power views and on 129 mW of macro power, because the power check adds the specification's 1.5 mW and 2.0 mW to each macro's Liberty power rather than taking the macro at that power. The drop is therefore an estimate, and a high one. Setup lost 20 ps against signoff-2, within the run-to-run spread of routing, and hold at the fast corner stays thin at +7.2 ps.
