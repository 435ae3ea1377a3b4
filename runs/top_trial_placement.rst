Top trial placement and the registered crossings
================================================

The top was placed with the project's flow (``make top-place``, flow of commit 8de3bd5) on the tile's
placed abstract, with ideal clocks and estimated wires at the slow corner. The die is a 1.3:1 rectangle
with the 4 x 3 tile array in 10 um channels, the ingress in a west strip, the memories, collection and
egress in an east strip and the status in the north band.

First RTL
---------

The first top RTL (commit 0531d2d) passed every bench run but combined signals from the west strip, the
east strip and the north band in one cycle. After setup repair the placed top read:

::

   wns max -338.16
   tns max -22220.33
   w_valid (input)  u_status.st_busy$_SDFF_PN0_/D  -295.6

with 98 failing endpoints, 74 of them not on scan outputs. Before the flow repaired setup after
placement it read -567.9 ps with 422 failing. The cause was structural: ``w_valid`` fed the unsent-word
counter and ``st_busy`` about 450 um away, and the collection compared twelve tiles' ``res_acc`` with the
strobe and set the slot's error flag in the same cycle.

Fix
---

Commit e9b9947 registers every crossing between the three areas at both ends, keeps a local count of
its own events in the side that decides (``w_ready`` only holds low longer while the other side's news
is in flight), and pipelines the collection compare, the amax tree and the history valid decode. The
status outputs now follow their events by three cycles instead of one (design review R15). The bench
passes all twelve runs with 384 MACs per cycle and a latency of 17 cycles.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flops
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - worst not on a scan output (ps)
   * - 0531d2d
     - 13,864
     - 3,692
     - -338.2
     - -22.2
     - 98
     - -295.6
   * - e9b9947
     - 14,934
     - 4,376
     - -329.1
     - -5.4
     - 29
     - -99.0

Register to register inside the top now has +47 ps, paths into the tiles +1.2 ps, into the memories
+341 ps and to the output ports +156 ps. What still fails:

- The 24 ``scan_out`` ports in functional mode. Each chain of the top ends on a lockup latch that
  launches at the falling edge (471 ps), against the 500 ps output budget. A top chain must end on a
  flop; the scan stitch of the top is still to be changed.
- Five ``w_valid`` to ``op_valid`` flops, which the placer put in the east strip, since the flow does not
  yet fence the modules into their strips. Moving them to the west strip on a copy of the database and
  repairing again left only ``scan_out`` failing.

SLVT is 16.6% of the top's cells after synthesis.

Global route
------------

With the flow of commit 41b2c42 (setup repair after placement, resistance-aware routing of the most
critical nets, M1 to M5 obstructions over the tiles) global route ends with no overflow. M6, which
carries the broadcast east, uses at most 29.5% of its free tracks at any cut, against the plan's 40%.

::

   wns max -241.37
   tns max -4373.19
   M6   2629115   621883   23.65%   0 / 0 / 0

Without the ``scan_out`` ports the worst path is -3 ps, on paths into the tiles, which the top still
charges with the tile's own clock insertion because its clock is ideal at this stage.

.. image:: wga_top_grt.png

The twelve tiles in their 10 um channels, the operand pins along the west edge, the history memory and
the six result memories down the east edge with the egress pins between them.

Scan chains ending on a flop
----------------------------

Each top chain ended on a lockup latch, which launches ``scan_out`` at the falling edge (471 ps) against
the 500 ps functional output budget. The stitch now lets the last flop drive the port, since the tester
samples it directly and no other clock branch follows. The next placement (same RTL) read:

::

   wns max -98.95
   tns max -343.79
   w_valid (input)  u_ingress.op_valid[11]$_DFF_P_/D  -98.95

Only five ``op_valid`` flops fail, the ones that the unfenced placer put far from ``w_valid``.

Global route with the chains on flops
-------------------------------------

Global route of that placement, with repair first, ends with no overflow and M6 at most 29.1% of the
free tracks at any cut:

::

   wns max -0.98
   tns max -0.98
   u_ingress.gen_bank[6].gen_group[3].group_q[24]$_DFF_P_/QN  u_tile_0_3/op_act[183]  -0.98
