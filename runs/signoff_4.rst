Fourth whole sign-off
=====================

Run signoff-4 is one ``make signoff VIEWS_RUN=signoff-4 SIGNOFF_ARGS=--record`` on a clean clone of commit ``e5b4b0f``, beside the lock folder, so that the lock was compared. The one command rebuilt synthesis, the layout with the ECO stage, the GDS and the hand-off views, ran the whole sign-off at ``-j 8`` and then the project's own checks, in 58 minutes. The layout was the one of run hold-G of the run record Hold buffers by cause, rebuilt to the same figures. The verdict was::

    SIGNOFF PASS qep: 29 passed; not applicable: frozen, antenna, levels, faults, record

``lock`` passed, the outline goal read 32,149 um2 (32,140 to 32,160), and ``rebuilt`` found the committed LEF abstract and timing models equal to those just built. ``record`` wrote the figures to ``runs/signoff.csv`` and compared nothing, as ``--record`` does. Every own check passed (run record Own checks on the final layout).

================================ ======================= =======================
Figure                           signoff-3               signoff-4
================================ ======================= =======================
Setup slack, worst mode, SS      +54.5 ps                +34.9 ps
Hold slack, worst mode, FF       +7.2 ps                 +8.2 ps
Hold buffers and cells           11,820 (946 um2)        3,042 (251 um2)
Cell area, utilization           10,778 um2, 57.4%       10,110 um2, 55.3%
Power (workload, TT)             158.1 mW                157.0 mW
Clock skew, port skew            23.4 ps, 11.6 ps        34.0 ps, 9.4 ps
Static drop, VDD and VSS         1.76%, 1.70%            1.76%, 1.70%
Wire length                      539,382 um              563,541 um
Router violations, DRC, LVS      0, clean, clean         0, clean, clean
================================ ======================= =======================

The ECO stage found hold at the fast corner at +0.2 ps on the extracted routes against its 10 ps margin. It added 64 hold cells, resized 2 cells, moved 8 and routed 157 nets again with no violation, after which the flow read +10.1 ps. The sign-off reads +8.2 ps, on a path into a delay-channel macro (``u_dchan.lane_data[5][11]`` to ``wdata_in[43]``), whose hold figure comes from the typical-only view. The worst setup path runs from the active configuration (``u_cfg.active_cfg[2133]``) into a stage 4 ALU operand register, launched about 35 ps after its capture clock::

    setup/func/SS : 0.034909 ns (at least 0), u_cfg.active_cfg[2133]$_DFF_P_/QN to u_grid.stage[4].slot[1].alu.u_cell.first[23]$_DFF_P_/D
    hold/func/FF : 0.00817 ns (at least 0), u_dchan.lane_data[5][11]$_DFF_P_/QN to u_dchan.g_pair[2].u_lanes.u_macro/wdata_in[43]

Setup lost 20 ps against signoff-3 and skew rose by 11 ps, while hold cells fell by three quarters. The drop is unchanged, because the grid and the macro power are. The drop and the power rest on the macros' typical-only views and on 129 mW of macro power, so they are estimates.
