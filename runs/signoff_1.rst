First whole sign-off
====================

The whole sign-off ran once on the layout of commit ``e5d39e5`` (``make gds``, then ``signoff run signoff/qep.toml -j 8``), about 33 minutes after the layout was built. It is run signoff-1 in the run table. The verdict was::

    SIGNOFF FAIL qep (not signed off): 26 passed; failed: crossings, ir, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

============================ ==================================
Figure                       Value
============================ ==================================
logic_cells                  52,307
Setup slack, worst mode      +44.6 ps (func, SS)
Hold slack, worst mode       +6.6 ps (FF)
Clock skew, port skew        32.8 ps, 12.4 ps
Clock latency, slew          256 ps, 26.5 ps at typical
Utilization                  57.4%
Power (workload, TT)         157.9 mW, of which macros 129.3 mW
Static drop                  5.72% on VDD, 4.23% on VSS
Router violations            0
Mutants caught               30 of 30, and 20 of 20 in control
Coverage                     100% of lines, 100% of branches
Throughput, latency          1.0 row per cycle, 21 cycles
============================ ==================================

Three checks failed.

Crossings failed on the configuration, not the design::

    fail other/core_rst_n: ring_rst_n: matches no crossing that an earlier entry has not taken
    note: mode shift only shifts scan chains, and was not searched

The reset entry for the functional mode takes every reset crossing, and the shift mode is not searched, so the second entry for the shift mode matched nothing. It was removed.

The static drop failed at the macros in the north-east::

    fail drop/VDD: 5.7154 % (at most 3), 40 mV at u_obuf.g_bank[3].u_entries.u_macro (279.32, 99.312)
    fail drop/VSS: 4.2331 % (at most 3), 29.6 mV at u_dchan.g_pair[2].u_lanes.u_macro (179.71, 99.312)

Standard cells beside the output-buffer block read 25 mV of drop as well, so the upper grid was short, not only the macros' own connections. The north-east corner lay east of the last M9 pin (pitch 21.6 um), and every band gap held one pair of M7 straps, through which all current from M8 to M6 passes. Note also that the power check adds the specification's macro powers (1.5 mW and 2.0 mW) to the macros' Liberty power (2.8 mW and 5.5 mW) instead of taking them in its place, so the macros draw 4.3 mW and 7.5 mW in this analysis, about three times the specification's figures. The grid was strengthened to three pairs of M7 straps in each gap and M9 pins every 10.8 um (commit ``7e03226``).

Record failed because ``runs/signoff.csv`` did not exist yet. The next whole run writes it with ``--record``.
