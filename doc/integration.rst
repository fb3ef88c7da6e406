Integration notes
=================

``qep`` is one flat hard block of 283.5 um by 113.4 um in ASAP7. Its signals are routed on M1 to M7 and its supply grid on M8 and M9. A third of the M7 tracks over it are left empty for the chip, in bands that run over the whole height of the block, and the supply comes in through straps on M9. You place it as a macro. The input stream enters on the west edge, the output stream leaves on the east edge, and the ring, clocks, resets and scan pins lie on the south edge. The storage processor carries two instances on one configuration ring.

The tables in this guide are written by a generator from one routed layout and the sign-off of that same layout, and each table names the run it comes from. The last section tells you how to write them again from another run.

.. include:: generated/run.rst

Pins
----

Every signal pin lies on the die edge, one shape per pin. The input stream needs the whole west edge on two layers, because the column-buffer macros block M1 to M4 at that edge, and the output stream takes the lower part of the east edge, below the output-buffer macros. Bits alternate between M4 and M6 on both stream edges, and the south pins are on M5. The tables give each run of pins with its first and last centre along the edge. For your own floorplan scripts, ``doc/generated/pins.csv`` lists every pin of the same run with its layer, centre and box in um, one row a pin.

.. include:: generated/pins.rst

Port timing
-----------

The constraints of the block give each port group a budget outside the block. Each budget counts from the mean arrival of the clock edge at the block's registers, not from the clock pin, and the least delay outside is 0 for every group.

==================================================================== =========== =====================================================
Ports                                                                Clock       Budget outside the block
==================================================================== =========== =====================================================
``in_tdata``, ``in_tvalid``, ``in_tlast`` (in)                       core_clk    450 ps from your register's edge to the pin
``in_tready`` (out)                                                  core_clk    450 ps from the pin to your register, setup included
``out_tdata``, ``out_tvalid``, ``out_tlast``, ``out_tuser`` (out)    core_clk    500 ps from the pin to your register, setup included
``out_tready`` (in)                                                  core_clk    500 ps from your register's edge to the pin
``ring_in_valid``, ``ring_in_data`` (in)                             ring_clk    1.6 ns from the sender's edge to the pin
``ring_out_valid``, ``ring_out_data`` (out)                          ring_clk    1.6 ns from the pin to the receiver, setup included
``scan_in``, ``scan_out`` (shift mode)                               both        4.0 ns each way, with both clocks at 100 MHz
``core_rst_n``, ``ring_rst_n``                                       none        asynchronous, low for at least 16 ns
==================================================================== =========== =====================================================

Inputs were timed driven by a ``BUFx4`` and outputs loaded with 4 fF, so put a buffer of at least that strength next to every input pin and keep the load on every output pin within 4 fF. ``in_tready``, ``out_tvalid`` and ``ring_out_valid`` come from registers (Mangaia-QEP interface, section Ports).

Clocks
------

Both clocks enter on the south edge and feed a buffer tree each inside the block. The insertion delay from the pin to the registers is what you must balance your own clock tree against.

.. include:: generated/clocks.rst

For ``core_clk``, give your clock tree the block's pin as a sink whose registers lie one insertion delay behind it. The edge must reach the block's pin earlier than your own stream registers by the mean in the table, at the slow corner and at the fast corner alike. With that balance you have every budget of the table above in full. Where the block's registers see the edge later than yours by some amount, your paths into the block gain that amount of setup and lose it of hold, and your paths out of it lose it of setup and gain it of hold. Note that the block's insertion delay is not in the same ratio at the two corners as a chain of buffers, because part of it is wire. A tree that is balanced at one corner must therefore be checked at the other.

For ``ring_clk``, balance the ``ring_clk`` pins of the chained instances against each other and against your ring controller, with the ``ring_clk`` insertion delay of each instance taken into account. The limits for two chained instances are given in the ring section below.

The 32 macro clock pins inside the block are fed by a small tree of their own, ahead of the registers. You see nothing of it at the pins and need not balance anything against it.

Two instances on one ring
-------------------------

The ring runs from your controller's output into ``ring_in`` of the first instance, from its ``ring_out`` into ``ring_in`` of the second, and from the second's ``ring_out`` back to the controller. A command addresses the instance whose position equals its hop count: hop 0 the first instance, hop 1 the second. An instance that passes a command on lowers its hop count by one. Frames with any other opcode, replies included, pass unchanged, so a reply of the first instance reaches you through the second. Writes and applies are consumed by the instance they address and leave nothing on the ring. Each instance adds one ``ring_clk`` cycle between its input and its output.

A reply answers the latest earlier read that its instance accepted, not the read that carried it (Mangaia-QEP interface, section Configuration ring). Read the same address again to get its word, and leave at least four ``ring_clk`` cycles between reads of one instance, since the answer takes that long and the command FIFO holds eight frames. The two-instance test (``make ring-pair``) drives exactly this ring at RTL and checks these frames at the output of the second instance:

=================================== ===================================== ==========================================
Step                                Frames you send                       Frames out of the second instance
=================================== ===================================== ==========================================
write ``0x0011`` to 0x02, first     ``0x01020011``                        none
write ``0x0022`` to 0x02, second    ``0x11020022``                        none
read 0x02 of the first, twice       ``0x02020000``, ``0x02020000``        ``0x04000000``, ``0x14020011``
read 0x02 of the second, twice      ``0x12020000``, ``0x12020000``        ``0x04000000``, ``0x14020022``
write for a third node              ``0x51020033``                        ``0x31020033``
=================================== ===================================== ==========================================

Address 0x02 is the predicate word. The first reply of each pair has "arrived" at 0 and address 0, because that instance had accepted no earlier read. The second carries the word, with "arrived" set.

The ring output of one instance drives the ring input of the next directly, so the two budgets of 1.6 ns do not by themselves leave room for the wire between them. What does is the slack that the block has on both sides:

.. include:: generated/ring.rst

Resets
^^^^^^

The two-instance test drives both instances from one ``core_rst_n`` and one ``ring_rst_n``, which is the simplest way to wire them. A ring reset then clears both ring nodes together. The first frame after ``ring_rst_n`` rises is taken at the third ``ring_clk`` edge, and the first command after ``core_rst_n`` rises at the second (Mangaia-QEP interface, section Resets).

If you give each instance resets of its own, note these consequences:

- An instance in ring reset drops every frame that reaches it, so the second instance cannot be reached while the first is in ring reset. Release the first no later than the second, and wait three ``ring_clk`` edges after the later release.
- A core reset of one instance leaves its ring node forwarding frames, so the other instance keeps its configuration and traffic. Commands to the instance in core reset are refused, and the refused flag in its next reply tells you to load its configuration again. A core reset with no command or answer on its way sets no flag. The status word reads 0x0500 after a core reset, and applied and apply pending are never both 0 after an apply, so a status read shows a core reset that you did not cause.
- Every reset pulse must stay low for at least 16 ns.

Changing the query
------------------

To change the query of an instance, stop its input stream after the last page of the old query, write the new words, send an apply, and resume the stream only after a reply shows the status address with "applied" set (Mangaia-QEP interface, section Apply). From release 1.1 on, read the query's totals at 0x04 to 0x07 (Mangaia-QEP interface, section Row counts) after the ``out_tlast`` beat of its last chunk has left the instance and before you send the apply, because the copy clears the counts. A write that reaches the instance while its apply is pending is refused and sets "write refused", so send every word before the apply. The apply waits until the column buffer and the pipeline are empty, and the output buffer may still hold beats of the old query when it happens.

Each instance applies on its own. You can change the query of one instance while the other keeps filtering, and to change both you follow the rule for each, addressing them by their hop counts.

Routing over the block
----------------------

The block keeps its own wires, vias and pins out of the M7 bands below, and its abstract keeps them free as well (Mangaia-QEP specification, section Floorplan). Route your signals over the block on M7 in these bands only. M8 and M9 over the block carry the block's supply grid, so no signal of yours may cross the block on them.

.. include:: generated/bands.rst

Supply
------

The block's supply pins are its M9 straps, which run over the whole height of the block. Connect the chip's grid to every strap of both nets, from above through V9 from straps on the Pad layer, or by continuing the straps on M9 beyond the north and south edges. The sign-off took every point of every M9 strap as an ideal supply, so each strap you leave out, or feed only at its ends, adds drop inside the block that its own figure does not include.

.. include:: generated/supply.rst

IR drop
-------

The specification allows 3% of static drop on each rail. The drop in the block's own grid and the drop in the chip's grid above the M9 pins add, so the chip's grid may take only what the block leaves of the 3%. The table takes the block's drop from the sign-off report of the run.

.. include:: generated/ir_drop.rst

Figures that rest on the SRAMs' typical views
---------------------------------------------

The SRAM macros have a typical Liberty view only, so the flow and the sign-off read that view at the slow and at the fast corner alike, and derate it by 10%. Their power, their timing and every figure derived from either are therefore estimates.

.. include:: generated/sram_views.rst

The clock insertion delays do not rest on these views, because the macro clock pins are not among the registers they are taken over, and nor do the ring port slacks, whose paths meet only registers of the ring node. The IR drop does, and so does the share of the 3% left to the chip's grid. Most of the block's power is in the macros, so expect the drop to change once characterized views of the macros are used. When they are, run the sign-off again and write this guide again from that run.

Writing this guide from another run
-----------------------------------

The tables above and those of the bus plan come from one command. Name the run as it will stand in the run table:

.. code-block:: shell

   make integration-docs RUN=release-1.1 RUN_LAYOUT=build/eco1 RUN_FINAL=8_final RUN_SIGNOFF=build/signoff/qep-eco1

By default it reads the release 1.0 layout in ``build/qep`` and the sign-off folder ``build/signoff/qep``. The tables of release 1.1 come from the ECO layout, as the command above gives. For a run kept elsewhere, give ``RUN_LAYOUT`` (the folder with the final ``.odb``, ``.def`` and ``.spef``), ``RUN_FINAL`` (their name, ``6_final`` unless given) and ``RUN_SIGNOFF`` (the sign-off's output folder for that layout). The commit is taken from the run table, so add the run there first, or give it with ``RUN_COMMIT``. The target rebuilds nothing. It runs these steps and keeps their reports in ``build/docs/RUN``:

1. The bus check (``make bus-plan``) times the run's database, once with the bus list and once with the ring ports (``scripts/ring_ports.tcl``) as its list.
2. The port-register clock check (``make check-port-clocks``) reads the clock latencies of the same database.
3. The floorplan check runs its band and layer checks on the run's DEF.
4. ``scripts/integration_figures.py`` reads those reports, the DEF and the sign-off report, and writes the tables into ``doc/generated``.

The generator first compares the DEF with the one that the sign-off judged, by its SHA-256, and stops if they differ. It also stops when a report, a section of the sign-off report or a line it expects is missing or cannot be read, and then writes nothing. Every generated file starts with a comment naming the generator, the run and its commit. Commit the files of ``doc/generated`` with the run record.

``make integration-docs-bad``, with the same ``RUN_LAYOUT`` and ``RUN_SIGNOFF``, runs the generator on two copies of the run's sign-off report, one that names another DEF and one without its IR check, and passes only when the generator refuses both.
