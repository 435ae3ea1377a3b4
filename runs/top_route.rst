Top fences, clock tree and global route
=======================================

These runs took the top from the fenced placement through the clock tree to global route with the
project's own stages (``flow/top/``). The tile views were copies of two routed tile runs, taken so that
a rewrite could not reach a run halfway: the first (views of 06:15 UTC) served synthesis and placement,
the second (views of 09:26 UTC, same LEF) the clock tree and routing. The copied placement was carried
over to the second set, since the LEF and the pin positions are the same. Times are at SS in functional
mode with estimated parasitics, hold at FF. Neither set is the tile run that the default make targets
will read.

Fences
------

The earlier placement had five ``op_valid`` flops pulled into the east strip (-99 ps). Placement now
fences the ingress and the configuration into the west strip, the collection, slots, amax and egress
into the east strip and the status into the east end of the north band. Only flops and clock gates
keep their module's name after synthesis, so the gates between them join the strip of the named cells
around their cone. Of the 14,934 cells, 4,352 went west, 10,179 east, 47 north and 354 stayed free
(reset buffers, tie cells and cones that touch two strips).

Three tool faults shaped the stage. Global placement counts every blockage, soft ones too, into each
fence and then diverges (GPL-0304), so the channels' blockages are lifted for it and put back. The
timing-driven passes stop on a buffer of their own virtual repair (RSZ-2008), so placement is no longer
timing driven. Legalisation over the groups ran for many minutes, so the fences are removed once global
placement has ended, which also lets the repair buffers go anywhere.

Every port now meets a buffer (``buffer_ports``, 1,877 inputs and 95 outputs), and the stages read
``wga_top.flow.sdc``, which frees ``scan_en`` and gives it two cycles.

::

   Fence east: 10179 cells
   Fence free: 354 cells
   Fence north: 47 cells
   Fence west: 4352 cells
   place: WNS 0.7 ps, TNS 0.0 ps
   place: worst setup slack to tile inputs: 68.5 ps

The first tile views had an unbuffered ``scan_en`` (4.6 pF at each tile pin, 11 ns of setup). The
placement above, and the routing below, were therefore timed with a development SDC that also takes
``scan_en`` out of timing. That SDC is not committed. The tile views of 09:26 have 0.6 fF there.

Clock tree
----------

With the tiles on the port's net, the tree builder put the twelve tiles and the 84 clock gates on one
macro tree and padded every branch with delay buffers. The tiles' flops came out at 746 ps and the
registers at 814 ps. The stage now builds the register tree alone, gives the tiles a trunk of their own
(a root buffer at the clk pin, a centre buffer, one buffer for each tile row and two leaves for each
row, every tile pin 49 um from its leaf) and then delays the early side at its root. Each memory gets a
clock buffer of its own beside its pins. Hung straight on a leaf net 100 um away, the memories were
clocked 120 to 190 ps after the registers and hold repair ran out of buffers (RSZ-0060 at 7,958).

The tiles' flops are taken at the tile pin plus the middle of the view's min and max clock tree paths
(316.7 ps at SS, 195.9 ps at FF for the 09:26 views).

.. list-table::
   :header-rows: 1

   * - figure
     - SS (ps)
     - FF (ps)
   * - tile clk pins
     - 315 to 324
     - 196 to 202
   * - tile flops, mean
     - 634.8
     - 393.5
   * - top registers, mean after repair
     - 645.1
     - 403.4
   * - top registers, earliest to latest
     - 596 to 718
     - 367 to 460
   * - memory clock pins
     - 612 to 654
     - 378 to 415

So the registers' mean is 10 ps after the tiles' flops, but single registers spread over 122 ps, and one
memory (``u_result_mem_0``) is 33 ps early, outside the 30 ps window. The tree is about 400 ps deep at
FF, and the derates on both branches cost up to 40 ps of hold where branches part near the root, so
hold repair added 6,938 buffers.

::

   cts: WNS 0.7 ps, TNS 0.0 ps
   cts: worst setup slack to memory inputs: 293.9 ps
   cts: worst hold slack 5.9 ps

Global route
------------

The global-route stage with resistance-aware layer assignment ran its 20 extra iterations (28 minutes
on two threads) and left overflow. A plain global route of the same placement showed where: 850 gcells,
755 of them at the top of row 0 over columns 0 and 1, where the activation wires run down to the north
edges on M7 and through the channel between the columns. The route stage therefore leaves 10% of M6 and
M7 instead of 25% and routes without the resistance-aware assignment, which took two minutes an
iteration. It still leaves an overflow.

::

   M6             2160328        431068           19.95%             1 /  0 / 80
   M7             3328632        476403           14.31%             1 /  2 / 35
   Total         12090797       2192493           18.13%             4 /  6 / 225
   route_grt_before_repair: WNS -130.4 ps, TNS -4458.1 ps
   route_grt_before_repair: worst setup slack to top registers: -101.5 ps

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
   * - unfenced, chains on flops
     - placement
     - -99.0
     - -344
     -
     -
   * - fenced
     - placement
     - +0.7
     - 0
     -
     -
   * - fenced
     - clock tree
     - +0.7
     - 0
     - +5.9
     -
   * - fenced, plain route, 10% on M6 and M7
     - global route, before repair
     - -130.4
     - -4,458
     -
     - 225

The route stage then repaired on these wires, and its incremental global route after the repair stopped
on the overflow (``GRT-0232 Routing congestion too high``, route.tcl line 39, after 50 minutes), so no
detailed route was started.

What is not done
----------------

Detailed routing, the final stage (fill, netlist, SPEF, merged GDS, the flow's own drop analysis) and
sign-off were not reached on these copies, and the default make targets were not run against the tile
run that follows. The overflow above has to be cleared before detailed routing as the flow intends:
the resistance-aware route with the lower M6 and M7 margin was not run to its end. The register spread
and the memory outside the window are not yet fixed.
