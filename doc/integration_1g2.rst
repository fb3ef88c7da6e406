Integration notes, 1.2 GHz grade
================================

The 1.2 GHz grade of ``qep`` is a drop-in for release 1.1 in its ports, pins, outline, function and latency, but not in its supply current (Mangaia-QEP specification, section Speed grade 1.2 GHz). Its outline, pins, pin order, port budgets outside the block, supply straps and M7 bands are those of release 1.1, so everything in the Integration notes holds for it but the tables below, which you take from the grade's own layout, and the resistance of the chip's grid. Its hand-off views are in ``views/1g2`` and ``build/qep_1g2/views`` (Hand-off views).

.. include:: generated/1g2/run.rst

Port timing
-----------

The budgets outside the block are those of release 1.1 (Integration notes, section Port timing), counted from the mean clock arrival at the block's registers. Inside the block the stream ports have 351.5 ps (inputs) and 301.5 ps (outputs) of the 831.5 ps cycle after the setup uncertainty. The slack left on each stream port path of run g1g2-3, at the slow corner with the routed layout's parasitics, is as follows. The Bus plan, 1.2 GHz grade, gives the same hops with their layers.

==================================================================== =========== =================
Ports                                                                Endpoints   Worst slack (ps)
==================================================================== =========== =================
``in_tdata``, ``in_tvalid``, ``in_tlast`` (in)                       259         +62.4
``in_tready`` (out)                                                  1           +118.7
``out_tdata``, ``out_tvalid``, ``out_tlast``, ``out_tuser`` (out)    260         +84.4
``out_tready`` (in)                                                  265         +15.6
==================================================================== =========== =================

Clocks
------

Run ``core_clk`` at 831.5 ps or slower. The grade states and times ``ring_clk`` at 3,332 ps with 120 ps uncertainty, which covers the chip's 4.0 ns. Balance your clock trees against the insertion delays of this table, as the Integration notes describe for release 1.1. They are not those of release 1.1, because the grade's clock tree is its own.

.. include:: generated/1g2/clocks.rst

Two instances on one ring
-------------------------

.. include:: generated/1g2/ring.rst

Supply
------

.. include:: generated/1g2/supply.rst

IR drop
-------

The grade draws more current than release 1.1, so the share of the 3% that it leaves to the chip's grid is smaller, and a chip grid sized for release 1.1 is not enough for it.

.. include:: generated/1g2/ir_drop.rst

The table below sets the grade beside release 1.1 on the worse rail, VDD. Release 1.1's figures come from run release-1.1 (Integration notes, section IR drop) and the grade's from run g1g2-3. A chip grid sized for release 1.1, with 39 mOhm between the chip's supply and the M9 straps, drops 10.5 mV at the grade's 268 mA, and with the grade's own 14.7 mV that is 25.2 mV against the 21.0 mV of the limit. The chip's grid must therefore be sized to at most 23 mOhm where the grade is used.

=================================== ================ ================
Figure, VDD                         Release 1.1      1.2 GHz grade
=================================== ================ ================
Power on the workload, typical      156.6 mW         187.7 mW
Current on each rail                224 mA           268 mA
Drop in the block                   12.3 mV (1.76%)  14.7 mV (2.11%)
Left for the chip's grid            8.7 mV (1.24%)   6.3 mV (0.89%)
Chip grid at most                   39 mOhm          23 mOhm
=================================== ================ ================

Figures that rest on the SRAMs' typical views
---------------------------------------------

.. include:: generated/1g2/sram_views.rst

Routing over the block
----------------------

.. include:: generated/1g2/bands.rst

Writing these tables from another run
-------------------------------------

The tables come from the same command as those of the Integration notes, pointed at the grade's layout, its sign-off and this folder, with the grade's periods for the timing checks:

.. code-block:: shell

   make integration-docs RUN=g1g2-3 RUN_LAYOUT=build/qep_1g2 RUN_SIGNOFF=build/signoff/qep-1g2 \
       DOCS_OUT=doc/generated/1g2 QEP_CORE_PERIOD_PS=831.5 QEP_RING_PERIOD_PS=3332
