First placement at five cells a stage
=====================================

The first whole-block placement ran from a clean clone of commit ``d363adc`` with ``make place picture equivalence THREADS=8``. It used the scan netlist, the functional constraints and the slow and fast corners, with ideal clocks and placement parasitics.

====================================== ===================================
Figure                                 Value
====================================== ===================================
logic_cells                            52,331
Core outline                           283.5 um x 113.4 um (2.5:1)
Utilization at floorplan               52.0%
Utilization after repair               54.1%
Scan chains                            15 of 892 or 893 flops, one of 329
Worst setup slack, slow corner         +31.4 ps, no negative slack
Worst hold slack, fast corner          -110 ps (ring inputs, ideal clocks)
Vt mix after repair                    RVT 90.0%, LVT 7.9%, SLVT 2.1%
Equivalence of the stitched netlist    passed in 16 s
====================================== ===================================

The worst setup paths lie in the first cycle of the stage 1 multiplier, from an operand register to a partial-product register through eight full adders::

    Startpoint: u_grid.stage[1].slot[0].mul.u_cell.operand_b[2]
    Endpoint:   u_grid.stage[1].slot[0].mul.u_cell.part[23]
    slack (MET) 31.44

The next paths outside the multiplier run from the active configuration register into the first register of a stage 2 ALU (+43 ps). These paths change only at an apply with the pipeline empty, but no exception is taken on them.

Setup is therefore within the 50 ps that the trial allows before the clock tree. Hold is not yet repaired: the ring inputs have a minimum input delay of 0 against 120 ps of hold uncertainty, so they need about 110 ps of delay at the pins once the clock tree exists. The clock tree, routing and sign-off are not run in this record.
