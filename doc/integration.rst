Orangelotus-WGA integration notes
=================================

``wga_top`` is handed to chip integration as one hard block that contains its twelve ``wga_tile``
instances and seven memory macros. The chip carries 64 copies, one in each compute cluster. Each copy
takes operand beats from the cluster's feeder on the west edge, returns results on the east edge, reports
status to the cluster sequencer on the north edge and has its scan and clock pins on the south edge. The
outline is 450.144 x 345.6 um. The ports, formats and registers are given in the interface
specification.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed top with the tiles merged in
   * - LEF
     - the abstract of the top, with its signal pins, its supply pins on M8 and M9 and its routing
       blockages up to M9
   * - Liberty
     - a timing model of the top for each corner, slow (SS, 0.63 V, 100 C), fast (FF, 0.77 V, 0 C) and
       typical (TT), and the tile's three models, which timing the top's netlist needs
   * - netlist
     - the Verilog netlist of the top and of the tile
   * - SPEF
     - the parasitics of the top and of the tile, one file each, read at every corner, since the kit
       has one set of extraction rules
   * - SDC
     - one constraint file for each mode, ``func`` and ``shift``

The kit has no drawn layout for its fakeram and fakeregfile macros, so they are empty cells in the GDS,
placed by name. Their Liberty views have a single typical corner (0.7 V, 25 C), so the timing of any
path to or from a memory is an estimate at both corners.

Building the views
------------------

The views are built by ``make handoff`` from the final databases of both levels. It first brings the
tile's views and the top's final stage up to date, then writes everything into ``build/handoff``. Each
view is read back once by the tool that would consume it, and the target fails if any of them cannot be
read.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``wga_top.gds``
     - the merged GDS of the final stage, copied
   * - ``wga_top.lef``
     - the abstract, with the signal pins on their edges, VDD and VSS on the M8 and M9 straps, and every
       layer up to M9 blocked over the whole outline
   * - ``wga_top_slow.lib``, ``wga_top_fast.lib``, ``wga_top_typical.lib``
     - the timing model at SS, FF and TT
   * - ``wga_top.v``, ``wga_tile.v``
     - the netlists of the top and of the tile
   * - ``wga_tile_slow.lib``, ``wga_tile_fast.lib``, ``wga_tile_typical.lib``
     - the tile's own timing models, which the top's netlist needs for its twelve tile instances
   * - ``wga_top.spef``, ``wga_tile.spef``
     - the parasitics of the top and of the tile
   * - ``sdc/wga_top.func.sdc``, ``sdc/wga_top.shift.sdc``, ``sdc/wga_top.sdc``
     - the constraints of each mode and the file that both source
   * - ``logs/``
     - the logs of the model sessions and of the read-back checks

Each timing model is written in an OpenROAD session of its own, with only that corner's Liberty loaded.
With several corners in one session, every model gets the slow clock-to-output, and the fast view would
hide hold misses at the chip. The sessions read ``wga_top.views.sdc`` instead of a mode SDC. It creates
the clock on ``clk`` without a driving cell, because ``write_timing_model`` would add that cell's delay to
every arc, and it leaves ``scan_en`` free, so each model holds the arcs of both modes. The memories have
only a typical Liberty view, which is read at every corner.

The database gives VDD and VSS pins on M9 only. The session that writes the LEF adds the M8 straps to
them, so that the chip can reach the mesh on either layer. The LEF also carries a few short M5 pieces on
the top and bottom edges, where memory straps reach the outline, because the database has them as supply
pins. Note that the model's area (about 60,500 um2 in the third top run) is the sum of the cell areas, not the
outline given in the LEF.

The flow extracts one SPEF with one rule set, because ASAP7 has a single set of extraction rules. We
ship that one file for each level, and it is read at every corner. The 32 read bits of the history memory
that nothing uses have no parasitics, and the check accepts only such unloaded nets.

The mode SDCs source ``/opt/signoff/sdc.tcl``, which is installed with the sign-off tool and is not part
of the hand-off. Its ``at_mean_arrival`` makes the port budgets count from the mean clock arrival at the
registers. A consumer that times the netlist with these files needs that file at the same path, and must
read the SPEF and set ``::clock_tree_built`` to 1 before ``read_sdc``. Without them the budgets count from
the clock edge at the pin, which misplaces them by the insertion delay.

In ``wga_top.shift.sdc``, ``scan_en`` is held at 1 on the SE pins of the scan flops, at both levels, and
not on the port. The kit's clock gate has conditional ``CLK`` to ``GCLK`` arcs, and OpenSTA disables them
when the gate's SE pin is held at 1, which would leave every flop behind a gate without a clock. The
gates' SE pins stay free, so each gate is timed as open, as it is in this mode, and the paths from
``scan_en`` to the gates are timed against the shift budget. The file needs no timing exception for
this. A consumer that times the block flat, with both netlists, gets the constant on the tiles' scan
flops too, since the SDC finds them by cell name at every level of hierarchy.

The read-back checks are these:

.. list-table::
   :header-rows: 1

   * - view
     - reader
     - check
   * - LEF and the three models
     - OpenROAD
     - a test design places one ``wga_top``, the pins of each model match the LEF bit for bit, and one
       input and one output have setup and hold paths at every corner
   * - GDS
     - KLayout
     - ``wga_top`` contains 12 tiles and 7 memories, and no shape lies outside the LEF outline
   * - ``wga_top.v``, ``wga_top.spef``, SDC
     - OpenSTA, once for each mode
     - the netlist links with the tile models and the memories at all three corners, every loaded net has
       parasitics, and with the mode's SDC read, ``check_setup -verbose`` prints nothing (no
       unconstrained endpoint, no unclocked register) and no clock gate's ``CLK`` to ``GCLK`` arc is
       disabled by a constant
   * - ``wga_tile.v``, ``wga_tile.spef``
     - OpenSTA, once for each mode
     - the netlist links at SS, every loaded net has parasitics, and the tile's own mode SDC, which
       sign-off reads and which is not part of the hand-off, passes the same two constraint checks

The checks print the worst slacks that they find, but they do not judge timing, which is left to
sign-off. In the test design the external delays are zero, so the hold slack at ``w_valid`` comes out
negative by about the insertion delay.

The inputs can be pointed at a saved run, which skips the upstream stages. For example, the third top
run was checked with:

.. code-block:: shell

   make handoff HANDOFF_TOP=build/top_run3 HANDOFF_DIR=build/handoff_test HANDOFF_UPSTREAM=

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``HANDOFF_DIR``
     - ``build/handoff``
     - where the views are written
   * - ``HANDOFF_TOP``
     - ``build/wga_top``
     - the top's final database, netlist, SPEF and GDS
   * - ``HANDOFF_TILE``
     - ``build/wga_tile``
     - the tile's netlist, SPEF and ``views/`` folder
   * - ``HANDOFF_UPSTREAM``
     - ``tile-views top-final``
     - the targets that run first

None of these files is committed.

Clock
-----

The block has one clock pin, ``clk``, at the middle of the south edge. It runs at 943 ps in ``func`` and
at 10 ns in ``shift``. Inside, a balanced trunk drives the twelve tiles, and the top's registers are
balanced to the tiles' flop arrival within 30 ps.

The port budgets below count from the mean clock arrival at the port registers. The chip must therefore
drive ``clk`` early by the block's insertion delay, so that the port registers see the same edge as the
chip registers they talk to.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - insertion delay, ``clk`` pin to the mean arrival at the top's flops, slow corner (SS)
     - 687.0 ps
   * - insertion delay, fast corner (FF)
     - 425.2 ps
   * - spread of the top's flops, SS and FF
     - 664.4 to 710.6 ps, and 405.8 to 436.8 ps

The figures are the layout check's on the final layout of the clean ``make signoff`` of commit 4a37809
(``make check-layout``, the sixth run's routes; the clean build of 4c7e899 read the same), late arrivals with the SDC's 5% derates. The plan keeps
the top's flops within 30 ps of the tiles' flops; timed flat, that layout keeps them from -17.3 to
+28.9 ps at SS and from -6.3 to +24.7 ps at FF.

Port timing
-----------

The external delays are the limits of the specification. Each input is driven by a
``BUFx4_ASAP7_75t_R``, and each port carries a 5 fF load. The last column is the part of the cycle left
to the block, before derates, after the external delay and the setup uncertainty of 28 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay
     - output delay
     - left to the block
   * - west (``w_valid``, ``w_type``, ``w_data``, ``w_ready``)
     - ``func``
     - 425 ps
     - 425 ps
     - 490 ps
   * - east (``e_valid``, ``e_last``, ``e_data``, ``e_ready``)
     - ``func``
     - 375 ps
     - 375 ps
     - 540 ps
   * - status (``st_busy``, ``st_done``, ``st_error``, ``st_special``)
     - ``func``
     - none (outputs only)
     - 500 ps
     - 415 ps
   * - every other port (``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``)
     - ``func``
     - 500 ps
     - 500 ps
     - 415 ps
   * - every port
     - ``shift``
     - 4 ns (40% of 10 ns)
     - 4 ns (40% of 10 ns)
     - 5,972 ps

The west budget assumes that the feeder's output buffer abuts the west edge. All outputs except
``scan_out`` come straight from flops.

Reset
-----

``rst_n`` is synchronous and active low, and it resets the whole block, the tiles included. The chip must
hold it low for at least 8 rising edges of ``clk`` with the clock running. ``w_ready`` and ``e_valid``
are low from the first edge that samples ``rst_n`` low, and ``w_ready`` rises no later than the fourth
edge after the first edge that samples it high. A pass in flight is lost, and so is a beat taken at the
first edge of the reset. After scan shift the functional state is undefined, so a reset must follow
before the block is used again.

Power
-----

The block has one supply (``VDD``, with ``VSS`` as ground) on an M8/M9 mesh, and the chip connects to it
on M9. The static IR analysis feeds the supply at points on M9 on a 20 um pitch for each rail over the
whole outline (VDD at x = 2 + 20i um and VSS at x = 4.5 + 20i um, both at y = 2.8 + 20j um), so the chip
grid must reach the block's M9 straps at least that densely. At a 40 um pitch the top's drop rose from
2.39% to 2.93% in trials at full load, over its 2.5% share. Of the 3% drop allowed for each rail, 2.5% is taken by
the top down to the tiles' pins and 0.5% inside the tiles. The limit covers the block from its M9 feed
points down, so the drop in the chip grid comes on top of it. The block's M8 and M9 carry only its supply
mesh, 1.5 um straps with 1 um between them, so no chip wire can cross the block on those layers.

The power of one copy comes from the power report of the routed block, which ``make power-ratios`` builds
as ``reports/power.txt`` in the checks' build folder (``build/checks/sta`` unless ``STA_BUILD`` is set).
The routed netlists of the top and the tile run the top testbench's ``workload`` (full load), ``idle`` and
``half`` cases, and OpenSTA computes the power of each run at the typical corner with the parasitics of
both levels. For each run the report gives the total and splits it into the twelve tiles, the top's
standard cells, the clock network of both levels (tree buffers, clock gates and the registers' clock
pins) and the seven memories, each as internal, switching and leakage power. It also judges the idle and
half-load ratios and the share of flops behind clock gates against the limits in the Orangelotus-WGA
specification (section Power). The memory figures are estimates, because the kit's memory Liberty has a
typical view only and charges the macros' power to their clock pins. The chip total is 64 times the
figure for the load that the clusters run.

On the final netlists of the clean ``make signoff`` of commit 4a37809 the report reads (the clean build of
4c7e899 read the same figures):

.. list-table::
   :header-rows: 1

   * - run
     - total
     - standard cells
     - of which the clock network
     - memories (estimate)
   * - ``workload`` (full load)
     - 357.4 mW
     - 347.4 mW
     - 120.6 mW
     - 10.0 mW
   * - ``idle``
     - 15.3 mW
     - 14.4 mW
     - 11.8 mW
     - 0.9 mW
   * - ``half``
     - 196.1 mW
     - 190.6 mW
     - 67.5 mW
     - 5.4 mW

Idle standard-cell power is 4.2% of full load, half load 54.9%, and 95.7% of the flops sit behind clock
gates. The sign-off power run of the same layout reads 363 mW for the top with each tile at its own
full-load run.

Operating the block
-------------------

The cluster sequencer and the feeder must respect the following rules. Each is given in full in the
interface specification.

- A beat moves only at an edge where ``w_valid`` and ``w_ready`` are both high. The feeder holds
  ``w_valid`` and ``w_data`` until then and never assumes that a beat was taken.
- A configuration packet applies to the passes whose first beat is accepted after it. A packet inside a
  pass changes only later passes, and ``w_ready`` is low for two cycles after each packet.
- The registers cannot be read back, so the sequencer keeps a copy. The write mask lets one packet
  change any subset of them, for example one tile enable.
- For a sweep over sub-blocks, ``SUB_STEP``, ``SUB_FIRST`` and ``SUB_LAST`` advance the sub-block id at
  each pass, so no packet is needed between passes. The west port then takes a beat every cycle for
  passes of 7 or more K-blocks.
- ``st_busy`` is high while a pass is in flight, and ``st_done`` pulses once for each trailer that the
  east receiver takes. Both follow their event by three cycles, as the interface specification states.
- ``st_error`` stays high until an ``ERR_CLR`` packet. It reports a refused ``PASS_LEN``, a write to an
  address with no register, or a tile whose result strobe disagreed with the top (also flagged in bit 47
  of that pass's trailer).
- ``st_special`` stays high after a trailer that reported a NaN or an infinity until a ``SPECIAL_CLR``
  packet.
- The east receiver may hold ``e_ready`` low at any time. The block then stops the west port at beat
  16(n - 1) of the next pass, with at most three passes in flight, and no word is lost. The latency of 17
  cycles, and the bound of 22, hold only while ``e_ready`` is high.
- ``scan_en`` must be 0 in functional operation. Each copy has 24 scan chains.
