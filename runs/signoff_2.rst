Second whole sign-off
=====================

Run signoff-2 rebuilt the layout of commit ``7e03226`` (three pairs of M7 straps in each band gap, M9 pins every 10.8 um, and no crossing entry for the shift mode) and ran the whole sign-off with ``--record``, which wrote ``runs/signoff.csv``. The verdict was::

    SIGNOFF FAIL qep (not signed off): 27 passed; failed: ir;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

============================ ======================= =======================
Figure                       signoff-1               signoff-2
============================ ======================= =======================
Setup slack, worst mode      +44.6 ps                +74.2 ps
Hold slack, worst mode       +6.6 ps                 +7.4 ps
Clock skew, port skew        32.8 ps, 12.4 ps        29.7 ps, 10.6 ps
Cell area, utilization       10,759 um2, 57.4%       10,808 um2, 57.5%
Power (workload, TT)         157.9 mW                158.2 mW
Static drop, VDD             5.72%                   3.16%
Static drop, VSS             4.23%                   3.08%
Crossings                    failed (configuration)  passed
============================ ======================= =======================

The stronger upper grid took the drop from 5.7% to 3.2%, which still misses 3%::

    fail drop/VDD: 3.1611 % (at most 3), 22.1 mV at u_dchan.g_pair[2].u_lanes.u_macro (179.71, 99.312)
    fail drop/VSS: 3.0801 % (at most 3), 21.6 mV at u_dchan.g_pair[2].u_lanes.u_macro (179.71, 99.312)

The standard cells beside that delay-channel macro read 10 mV of drop and the macro 22 mV, so about 12 mV now lies inside the macro's own connection: its M4 pins reach the grid through one or two M5 straps (pitch 5.4 um) and a few single V5 cuts to M6, at 11.8 ohm a cut. The macro draws 7.5 mW in this analysis (5.5 mW from its Liberty view plus the specification's 2.0 mW, which the power check adds rather than substitutes), against the specification's 2.0 mW. The next attempt halves the M5 pitch to 2.7 um.

Every other check passed in both modes at the slow, typical and fast corners, including gate-level simulation of all bench runs on the synthesized and final netlists, equivalence, DRC and LVS. Paths through the SRAMs rest on their typical-only views, so those slacks are estimates.
