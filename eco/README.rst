ECO 1: row counts
=================

Release 1.1 is release 1.0 with two 32-bit counts, rows issued and rows kept, read over the ring at 0x04 to 0x07 (Mangaia-QEP interface, section Row counts). The change is made as an engineering change order on the routed release 1.0 layout. The release 1.0 RTL, testbench and flow stay as they are, so ``make`` still rebuilds the release 1.0 layout with its recorded figures.

Patch
-----

``eco/row_counts.patch`` holds every change to the sources, for ``patch -p1``. ``make eco1-sources`` copies ``rtl/``, ``tb/`` and ``design.json`` to ``build/eco1/src``, applies the patch there and writes ``build/eco1/design.json``, which names the patched files for the sign-off. The patch is generated: ``scripts/eco_patch.sh DIR > eco/row_counts.patch`` writes it from a folder ``DIR`` that holds the patched ``rtl/``, ``tb/`` and ``design.json``, as ``git diff`` prints the difference from this checkout's sources.

================================ =========================================================================
File in the patched copy         Change
================================ =========================================================================
``rtl/qep_row_counts.sv``        new module: keep strobe, both counts, holding registers, word select and the 2:1 stage
``rtl/qep.sv``                   instance ``u_row_counts`` between the configuration unit's response and the ring node
``rtl/qep_cbuf.sv``              the registered take of a row as an output (``row_taken``)
``rtl/qep_obuf.sv``              the station's write and its kept flag as outputs
``rtl/qep_cfg.sv``               the copy or a reset as an output (``counts_clear``), the enable of the active set's clock gate
``rtl/qep_pkg.sv``               the four addresses
``tb/qep_model.sv``              counts and their clears, bracketed from the ports
``tb/qep_tb.sv``                 every read of 0x04 to 0x07 judged against the model, and the new cases
``tb/README.rst``                the bench's count checks, runs, mutants and what is not covered
``design.json``                  the new file in the file list
================================ =========================================================================

The patched ``tb/README.rst`` lists which run covers each case of the change. The review findings E1, E2 and E4 are planted as faults of the ECO's sign-off configuration (``signoff/faults/e*.patch``), each of which must fail its bench run.

Layout
------

``make eco1`` runs the ECO on ``build/qep/6_final.odb`` and writes its own databases to ``build/eco1``:

=================== ==================================== ==========================================================
File                Script                               Step
=================== ==================================== ==========================================================
``1_synth.v``       synthesis of the patched design      the whole patched RTL, for the sign-off's equivalence check
``7_0_logic.v``     synthesis of ``qep_row_counts``      the new logic alone, which the ECO inserts
``7_0_nets.tcl``    ``scripts/eco_nets.py``              the released nets that the new logic reads, with their polarity
``7_1_insert.odb``  ``flow/eco_insert.tcl``              new cells, their places, clock leaves and scan stitching
``7_2_route.odb``   ``flow/eco_route.tcl``               repair of the new logic on global routes, incremental routing
``7_3_func.odb``    ``flow/eco.tcl``                     timing ECO on extracted parasitics, functional mode
``7_4_shift.odb``   ``flow/eco.tcl``                     timing ECO on extracted parasitics, shift mode
``8_final.*``       ``flow/eco_finish.tcl``              fill, final database, DEF, netlist, SPEF, timing and the change report
``8_final.gds``     ``scripts/gds.py``                   the GDS merge
=================== ==================================== ==========================================================

The released read mux stays whole. The new module's last gate for each response bit is the 2:1 stage, and the script cuts each held response bit's cone at the pin where the released mux's output enters it. The inputs of the new logic are found in the released netlist by their function, not by name: the response strobe reaches all 16 held bits, and each address bit is the configuration unit's input whose fan-in holds that bit of every FIFO entry. Where only the complement of a signal exists, an inverter is added beside its driver.

Every new cell starts at the mean of its neighbours and is then legalized with every released cell locked in place. The keep strobe is registered beside the output buffer's station flops. The 97 new flops join the nearest ``core_clk`` clock leaves above which no clock gate lies, eight at most on one leaf, and four at most on one scan enable net. They are stitched in one run into the ``core_clk`` chain whose link lies nearest, so the chain count and the ports stay as they were, and ``build/eco1/7_1_scan_chains.txt`` is the chain list after the ECO.

Repair buffers and resizes new logic only. Released cells keep their masters and places in every stage (checked in ``build/eco1/8_final_changes.rpt``, which also counts what each stage changed), and released fillers are put back wherever no new cell covers them.

Sign-off
--------

``signoff/qep_eco1.toml`` includes the same locked limits and the block's settings, points at the patched design and the ECO layout, and has a ``[frozen]`` table against the release 1.0 layout and goals for the size of the change. ``make eco1-own-checks`` runs the floorplan, band and layer checks, the scan shift through every chain with the ECO's chain list, the four-state check of the ECO netlist and its equivalence with the patched RTL. ``make signoff`` builds and signs off release 1.0 and then the ECO.

ECO 2 on derivative B: wrap flags
---------------------------------

ECO 2 gives each row count of derivative B a sticky wrap flag, read in the status word (address 0x00, read only). Bit 4 is set at the edge at which rows issued goes from 2^32 - 1 to 0, and bit 5 at the edge at which rows kept does. The counts wrap to 0 as before. A flag is cleared by a core reset and at the edge of the apply's copy, the same clear as the counts (``counts_clear``), and when a wrap and that clear meet at one edge, the clear wins. A ring reset, a read and a write to the status word leave the flags as they are, and no control bit clears them. A status read that the core executes at an edge returns the flags as they stood just before it, like every other status bit. Release 1.0, release 1.1, the 1.2 GHz grade and B as released read both bits as 0.

Throughput, the latency of 21 cycles, the counts and every other word stay as they are, and no port, pin or clock is added. The change is made in metal on B's routed layout of release 1.4, with its spare cells.

The patch
~~~~~~~~~

``eco/wrap_flags.patch`` is applied with ``patch -p1`` on top of the row counts patch, in a copy of B's patched sources. ``make b-eco2-sources`` copies ``build/qep_b/src`` to ``build/qep_b_eco2/src``, applies the patch there, writes ``build/qep_b_eco2/design.json`` and points B's planted faults at the copy (``build/qep_b_eco2/faults``). It runs again only when the content of its inputs changes.

================================ =========================================================================
File in the patched copy         Change
================================ =========================================================================
``rtl/qep_row_counts.sv``        both flags, set by a wrap and cleared by ``counts_clear``, joined to the released status word as bits 4 and 5
``tb/qep_model.sv``              the flags, derived from the model's counts and clears
``tb/qep_tb.sv``                 bits 4 and 5 judged against the model at every status read, bits 6 and 7 held at 0
``tb/README.rst``                what the bench checks of the flags, the runs at a wrap of 2^8, and the mutants of the flag logic with the properties that cover them
================================ =========================================================================

The patch is generated against B's patched copy, not against this checkout. Edit a copy of ``build/qep_b/src`` and write the patch from it:

.. code-block:: sh

   make b-sources
   scripts/eco_patch.sh --base build/qep_b/src DIR > eco/wrap_flags.patch

Checks
~~~~~~

``make b-eco2-synth`` synthesizes the whole patched design into ``build/qep_b_eco2/1_synth.v``, which the sign-off's equivalence check compares with the ECO's layout. ``signoff/qep_b_eco2.toml`` includes B's locked limits, holds the ECO's layout to a frozen table against ``build/qep_b/6_final.def`` (ports, pins, pin order, outline, the base layers and the clock tree, with M1, V5 to V9 and M6 to M9 unchanged) and sets goals of no cell added, removed, moved or resized and at most 100 nets rerouted. Its planted faults are those of B.

The function checks need only the sources:

.. code-block:: sh

   make b-eco2-sources
   signoff run signoff/qep_b_eco2.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/eco2-function

A wrap takes 2^32 rows, 4.3 s of simulated time at one row a cycle, which no bench run reaches, so the bench reads both flags as 0 in every run. Three further checks stand in for the wrap itself:

* ``make wrap-flags-scaled`` runs the twelve bench runs with the flags and the model's wrap moved to 2^8, and ``make wrap-flags-scaled-bad`` must fail with the model's wrap left at 2^32.
* ``make wrap-flags-proof`` proves the flags' properties on the count unit, and ``make wrap-flags-proof-bad`` must fail.
* The equivalence checks carry the flags from the RTL to the netlists.

The patched copy's ``tb/README.rst`` lists the surviving mutants of the flag logic with the property that covers each.
