Global-route overflow of the top
================================

Release 1.1 ended the route stage's global route with 157 wire overflows, and the start of release
1.2 (spare groups added at the end of placement) with 193. We found two causes in the placement and
changed the place stage for both. The same chain of stages now ends with 3 overflows, all single
tracks on M4, so the goal of 0 is not yet met.

Cause
-----

**East strip.** Global placement takes the bounding box of a fence and counts no fixed cell inside
it. The east fence ran to the die's edge, so the placer saw the history memory as free room
(15,882 um2 of fence, 2,047 um2 of cells) and spread the amax logic at the 0.6 target over the
memory's west half, from x = 428 to 443 um. Legalisation then pushed every cell off the memory and
packed them at 100 to 129% (3 x 9 um bins) into x = 425 to 431 um, while x = 405 to 420 um stayed
empty. The logic behind the pins was local (573 nets across x = 427.5 um in 22 um of height), so
the wires could not leave the strip. Summed over y = 280 to 320 um at that cut, in tracks:

.. list-table::
   :header-rows: 1

   * - layer
     - release 1.1
     - 1.2 start
     - now
   * - M4 demand / capacity
     - 630 / 623
     - 638 / 623
     - 295 / 615
   * - M6 demand / capacity
     - 481 / 515
     - 487 / 515
     - 120 / 484

**North band over tile columns 0 and 1.** ``repair_design`` and ``repair_timing`` put the
activation chains' repeaters on the Steiner trunks of their nets, which run just above the tiles.
In release 1.1, 453 of the 671 repeaters there sat in the band's bottom 2.7 um, and no wire ran
above y = 312 um. M4 overflowed at the M5 strap columns, where the vias down to the rails leave 6.3
to 7.1 of 9 tracks in a gcell. At the strap column x = 119.13 um, in 6 um steps up from the tiles
(y = 294 um):

.. list-table::
   :header-rows: 1

   * - y (um)
     - M4 release 1.1
     - M4 now
     - M6 release 1.1
     - M6 now
   * - 294
     - 85 / 79
     - 45 / 79
     - 69 / 77
     - 25 / 71
   * - 300
     - 56 / 69
     - 40 / 69
     - 55 / 70
     - 27 / 70
   * - 306
     - 22 / 70
     - 40 / 76
     - 13 / 54
     - 39 / 86
   * - 312
     - unused
     - 46 / 62
     - unused
     - 35 / 68
   * - 318
     - unused
     - 17 / 63
     - unused
     - 9 / 16

The two channels between the tile rows carry the same chains and bunch in the same way, but to a
smaller degree.

Fix
---

Both changes are in the place stage.

* The east fence now ends at the memories' west edge (x = 433.42 um). Its area falls to
  10,103 um2, and the amax logic spreads west to x = 416 um at 56 to 88% after legalisation.
  We first tried a fence of four boxes that left out only the memories. The placer reads only the
  bounding box of a region, so that placement came out the same.
* After ``repair_design`` and again after ``repair_timing``, the repeaters in the band over
  columns 0 and 1 and in the two channels between tile rows are grouped into chains (repeaters
  sharing a net). Each chain moves, whole, to a row of its own, in the order of the chains' mean
  heights. In the band the rows run from the tiles to the band's middle (y = 294.03 to
  319.14 um), and in a channel they fill its whole height. Legalisation follows. Netlist cells
  and port buffers are not moved.

No pin, macro or outline moved. The spare-group section runs unchanged after these steps. Every
group lies within 6.6 um of its point, and none is in the band over columns 0 and 1.

Measurement
-----------

Every row ran place, cts, groute, regroute and then the route stage's global route alone (the
same layer adjustments, no detailed route) with 4 threads. The runs started from release 1.1's
floorplan database and used release 1.1's tile views. Overflow is the router's "Total wire
overflow". Timing is at global route: setup at SS, hold at FF.

.. list-table::
   :header-rows: 1

   * - placement
     - overflow
     - WNS (ps)
     - worst hold (ps)
   * - release 1.1 build
     - 157
     - -11.0
     - 6.0
   * - 1.2 start (spare groups)
     - 193
     - -2.9
     - 17.6
   * - east fence to the memories
     - 37
     - 12.3
     - 7.0
   * - and band chains after ``repair_design``
     - 9
     - 12.3
     - 4.1
   * - and band chains after both repairs
     - 13
     - 4.0
     - 8.0
   * - and the channels (now)
     - 3
     - -6.4
     - 10.4
   * - band rows up to 3/4 of its height
     - 10
     - -8.4
     - 10.4
   * - channel rows in their upper 2/3 only
     - 17
     - -10.8
     - 5.3

The last two rows were variants of the fix that we did not keep. The worst setup path at global
route is ``w_valid`` into ``u_ingress.unready_q[1]`` in the west strip, well inside the route
stage's -20 ps gate. The worst hold path is ``w_type`` into the ingress counters. Both paths sit
far from the areas that moved.

The 3 remaining overflows are single M4 tracks. The worst gcell (1.7 tracks short) is in the west
strip at (13.1, 165.9) um, where ingress logic, the clock entry and 81 hold cells sit at 63% density.
That spot was already 0.9 tracks short in release 1.1. The others are in the upper channel at
x = 156.8 and 322.1 um and in the band at the strap column x = 75.8 um. Placement changes that
look close to one another moved the count between 3 and 17, so these last tracks depend on small
changes in where the repairs put cells, and are not yet removed for good.

.. image:: wga_top_grt_overflow.png

Congestion at global route, 1.2 start on the left and now on the right. The colour is the worse of
M4 and M6 demand against capacity (blue under 50%, yellow at 80%, red over 100%), and white marks
gcells that are short by a whole track or more on any layer. ``congestion_map.py`` draws the
picture from two dumps of ``congestion_dump.tcl``.

Third attempt: padding round the overflowed gcells
--------------------------------------------------

The first release 1.2 top (flow 57886b3, on the first 1.2 tile's views) ended its route stage's
global route with 10 overflows. Its worst gcells, read from the route database's gcell grid
(``congestion_dump.tcl``) and from the guides of the same global route:

.. list-table::
   :header-rows: 1

   * - place (um)
     - M4 use / capacity
     - what crosses it
   * - west strip, (13.7, 165.9)
     - 11.7 / 9
     - 22 nets, 17 of them local ingress nets
   * - channel between tile rows 0 and 1, y = 106.6, x = 64 to 71
     - 11.0 / 9
     - 45 nets: 25 ``op_act`` nets and 19 repeater nets that run 40 to 50 um along the channel;
       M6 in the same gcells at 6.3 / 8.1
   * - channel between tile rows 1 and 2, (318.1, 197.8)
     - 10.7 / 9
     - 27 nets, mostly repeater nets, and one clock net

The gcells beside each of these have room on M4 and M6, so CUGR leaves single gcells over where it
could have spread. The trial padded the cells round the overflowed gcells (2 sites each side,
cells within 1 um of such a gcell), legalised, wrote the database and ran the route stage's global
route again in a fresh session. All runs started from that top's regroute database with 4 threads.

.. list-table::
   :header-rows: 1

   * - run
     - cells padded
     - overflow
     - WNS (ps)
     - worst hold (ps)
   * - as built (the route stage's global route alone)
     - 0
     - 10
     - -10.6
     - +5.0
   * - every gcell whose use exceeds its capacity (4,285 gcells, nearly all by a fraction of a track)
     - 4,354
     - 18
     - -16.7
     - +2.2
   * - gcells over by 0.9 track or more (15 gcells)
     - 295
     - 11
     - -15.6
     - +6.3

Padding moved the overflow elsewhere and cost setup. We also tried to route only the nets of the
moved cells again with ``global_route -start_incremental`` after the padding, in the same session:
the incremental router is FastRoute, which does not carry CUGR's usage (its table showed 0.33% of
the capacity in use), so its count of 0 says nothing and is not a result.

The second release 1.2 top (flow 7b911dc, on the second tile's views) ends its route stage's
global route with 10 overflows again (WNS -10.3 ps, hold +7.9 ps). The overflow is a listed miss
after three attempts: the placement fix above (157 to 10 in the flow, 3 in trials), the routing-side
trials in the run table, and this padding. Every detailed route so far cleared it (0 violations).

Not run
-------

Detailed route, extraction, the route stage itself and sign-off were not run. The make target
runs placement with 8 threads and these runs used 4, so the committed flow's own build can
place differently. Its overflow count must be read from the route stage's log.
