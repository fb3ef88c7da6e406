Bus plan, 1.2 GHz grade
=======================

The 1.2 GHz grade has the floorplan, the buses and the stations of release 1.1 (Bus plan), laid out afresh with ``core_clk`` at 827.3 ps. Its stations are therefore the same, and so is the rule that gives the three spare cycles of latency to the row and buffer buses only. The grade keeps all three spare, at 21 cycles from the column-buffer read to the output-buffer write. The tables below give its own routed slack and layers, from the grade's layout.

.. include:: generated/1g2/run.rst

Buses
-----

.. include:: generated/1g2/buses.rst

Every hop
---------

.. include:: generated/1g2/bus_hops.rst

The slack is read at 827.3 ps against the grade's constraints. The ``out_tready`` hop starts at a pin whose input delay takes 500 ps of the cycle, which leaves 297.3 ps for the pin, the load enable and the buffer tree that carries it along the east edge to every output and skid register (run record Speed grade 1.2 GHz: closure by class, section ``out_tready``).
