Integration notes, 1.2 GHz grade
================================

The 1.2 GHz grade of ``qep`` is a drop-in for release 1.1 in its ports, pins, outline, function and latency, but not in its supply current (Mangaia-QEP specification, section Speed grade 1.2 GHz). Its outline, pins, pin order, port budgets outside the block, supply straps and M7 bands are those of release 1.1, so everything in the Integration notes holds for it but the tables below, which you take from the grade's own layout, and the resistance of the chip's grid. Its hand-off views are in ``views/1g2`` and ``build/qep_1g2/views`` (Hand-off views).

.. include:: generated/1g2/run.rst

Port timing
-----------

The budgets outside the block are those of release 1.1 (Integration notes, section Port timing), counted from the mean clock arrival at the block's registers. Inside the block the stream ports have 347.3 ps (inputs) and 297.3 ps (outputs) of the 827.3 ps cycle after the setup uncertainty. The slack left on each stream port path of run g1g2-5, at the slow corner with the routed layout's parasitics, is as follows. The Bus plan, 1.2 GHz grade, gives the same hops with their layers.

==================================================================== =========== =================
Ports                                                                Endpoints   Worst slack (ps)
==================================================================== =========== =================
``in_tdata``, ``in_tvalid``, ``in_tlast`` (in)                       259         +72.3
``in_tready`` (out)                                                  1           +117.6
``out_tdata``, ``out_tvalid``, ``out_tlast``, ``out_tuser`` (out)    260         +94.9
``out_tready`` (in)                                                  265         +22.0
==================================================================== =========== =================

Clocks
------

Run ``core_clk`` at 827.3 ps or slower. The grade states and times ``ring_clk`` at the chip's 4,000 ps with 120 ps uncertainty, as release 1.1 does. The grade's worst hold slack at FF inside the block is +5.3 ps at the sign-off of run g1g2-5, on the write-data pins of the register files, against +7.8 ps in release 1.1 (run record Speed grade 1.2 GHz: closure by class, section Hold at FF: the flow and the sign-off). Balance your clock trees against the insertion delays of this table, as the Integration notes describe for release 1.1. They are not those of release 1.1, because the grade's clock tree is its own.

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

The table below sets the grade beside release 1.1 on the worse rail, VDD. Release 1.1's figures come from run release-1.1 (Integration notes, section IR drop) and the grade's from run g1g2-5. A chip grid sized for release 1.1, with 39 mOhm between the chip's supply and the M9 straps, drops 10.5 mV at the grade's 269 mA, and with the grade's own 14.8 mV that is 25.3 mV against the 21.0 mV of the limit. The chip's grid must therefore be sized to at most 23 mOhm where the grade is used.

=================================== ================ ================
Figure, VDD                         Release 1.1      1.2 GHz grade
=================================== ================ ================
Power on the workload, typical      156.6 mW         188.1 mW
Current on each rail                224 mA           269 mA
Drop in the block                   12.3 mV (1.76%)  14.8 mV (2.11%)
Left for the chip's grid            8.7 mV (1.24%)   6.2 mV (0.89%)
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

   make integration-docs RUN=g1g2-5 RUN_LAYOUT=build/qep_1g2 RUN_SIGNOFF=build/signoff/qep-1g2 \
       DOCS_OUT=doc/generated/1g2 QEP_CORE_PERIOD_PS=827.3 QEP_RING_PERIOD_PS=4000
