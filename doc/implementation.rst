Orangelotus-WGA implementation
==============================

Orangelotus-WGA is built in two levels on ASAP7 at 943 ps. ``wga_tile`` is hardened once on M1 to M5
and placed twelve times as a 4 x 3 array under ``wga_top``. The top routes its own logic and the
broadcast on M2 to M7, carries only its supply mesh on M8 and M9, and holds the seven memory macros in
its east strip. Both levels start with ORFS synthesis and continue with the project's own OpenROAD
stages, one make target per stage. This document describes the design as those stages build it. The
pins, port budgets, reset and hand-off views are in the integration notes and the interface
specification, and every run that decided something is listed in the run table *Runs*.

Tile
----

Floorplan
~~~~~~~~~

The tile is square, and its side follows from the synthesized netlist. The floorplan stage adds the area
that each flop gains as a scan flop, divides by the starting utilization of 52%, rounds the core side up
to whole rows of 0.27 um, and adds a margin of four rows on each side for the edge pins.

=========================  ======================================================  =======================
quantity                   rule                                                    as built
=========================  ======================================================  =======================
cell area after synthesis  ORFS netlist, 26,583 cells                              3,617.8 um2
scan growth                each ``DFFHQNx`` becomes the ``SDFHx`` of its drive/Vt  281.5 um2
core side                  square root of (area + growth) / 0.52, up to a row      86.67 um (7,511.7 um2)
die side                   core side + 2 x 1.08 um                                 88.83 um (7,890.8 um2)
=========================  ======================================================  =======================

Congestion rather than area sets the side. The trial global route used 35.5% of the routing resources
and ran the north-west quarter, where the 32 multipliers sit between the operand and product registers,
at 90 to 100% of the derated capacity without overflow, so we kept the side (*Tile trial placement at
943 ps*, section Results). Taps go at the row ends and every 50 um between, offset by half in alternate
rows. The sign-off goals hold the die between 7,800 and 7,950 um2 and its aspect within 1%.

West and east pins are on M4 and north and south pins on M5, the layers just below the top's M6 and M7,
so the top reaches each pin along its own direction from the channel beside the tile. The beat control
takes 2 to 10% of the west edge from the south and ``op_grad`` 12 to 98%, ``op_act`` spans 2 to 98% of
the north edge, and the results take the middle 30 to 70% of the east edge. ``clk`` is at the middle of
the south edge with ``rst_n`` and ``scan_en`` about 3% to either side. Each chain's ``scan_in`` and
``scan_out`` sit a quarter and three quarters of the way along its own quarter of the south edge. The
pin counts are in the specification, section Pins by edge.

Clock tree
~~~~~~~~~~

The tree starts at ``clk``. The builder traces through the root gate and the leaf gates, gives every
gated net a subtree of its own and balances the levels, so the operand registers on ``clk`` and the
result registers two gates down arrive close to the mean that the port budgets count from. It uses LVT
buffers only (a BUFx12 root, BUFx4, BUFx8 and BUFx12), clusters of at most 16 sinks within 20 um and
clock wires on M4 and M5. Dummy loads are off, because with two corners loaded the builder stops on them
(CTS-0118). The builder clusters each lockup latch with the last flop of its chain, often on a late
leaf, so the stage moves the latch to the tree net within 25 um whose driver arrives closest to 10 ps
before the mean. Its clock then lies within 5% of the period of the port registers' mean.

The top needs the tile's insertion delay against the transition at the tile's ``clk`` pin, because the
timing models give it only for a step input. ``flow/tile/clock_model.tcl`` writes that table for each
corner into the views folder. On the signed-off tile (flow 257c1cd) the figures are these, as recorded in
*Top clock balance and flat timing: causes and the trim stage*, section Three references for "the tiles'
flops":

==============================================================  ==================  =============
tile insertion delay                                            SS                  FF
==============================================================  ==================  =============
flops' mean behind ``clk``, step input, nominal                 323.5 ps            196.4 ps
the same with 60 ps of transition at ``clk``                    337.8 ps            204.2 ps
timing model, min and max clock tree path                       272.2 and 362.3 ps  not recorded
flops' mean with the tile's SDC (BUFx4 on ``clk``, derated)     384.8 ps            not recorded
==============================================================  ==================  =============

Scan
~~~~

The floorplan stage swaps every flop for a muxed scan flop by script, because the flow's own scan
replacement crashes on ASAP7, and ``DFFHQx4`` is kept out of synthesis since it has no scan twin. After global
placement the flops are stitched by location into four chains. The core is cut into four vertical strips
with equal numbers of flops, and each chain snakes up the west half of its strip in bands of 1.35 um and
back down the east half, so both of its ends lie by its pins on the south edge. The scan check measured
965, 965, 965 and 966 flops (*Own checks on the routed tile and the globally routed top*, section Scan
shift). Each chain leaves through a ``DLLx1_ASAP7_75t_L`` lockup latch on the last flop's clock, which
gives the next chain half a cycle of hold margin, and ``scan_out`` has an output budget of 250 ps in
``func``. The chains shift at 10 ns.

Spare groups and decaps
~~~~~~~~~~~~~~~~~~~~~~~

The place stage inserts the tile's 16 spare groups once the placement is legal, with the procedures of
``flow/common/spares.tcl``. Their points are the middles of the squares of a 4 x 4 grid over the core,
about 22 um on a side, and group ``r1c2`` (for example) takes grid row 1 and column 2, counted from the
south-west corner. Each group starts as a block of its 16 cells, two rows high, at its point, and the
detailed placer legalises the spare cells alone while every other cell is locked. The cells are then
fixed, and all but the two flops are marked dont-touch, as are the group's tie nets
``spare_<group>_hi`` and ``spare_<group>_lo``. The flops are only fixed, because a dont-touch flop stops
the tree builder (ODB-0370). Every cell is named ``spare_<group>_<role>``, and the stage lists each one
with its master, place and orientation in ``reports/spares.txt``, which the spare check compares with
the final database.

The flops' clock pins join ``clk`` in the place stage, so the clock tree stage builds and balances them
like any other flop. The scan chains were stitched earlier in the same stage, so the spare flops are in
none of them. The ECO leaves out every spare driver and spare net, and the dont-touch marks keep the
repairs off the other spare cells.

The route stage fills the free sites with decaps after its last repair and legalisation, just before
detailed routing. The filler placer is given the decaps of sizes 10, 6, 4, 2 and 1 in all three Vts and
fills each gap in the Vt of its neighbours. The stage writes the decap count and area against the row
area to ``reports/route_decaps.txt``. The final stage puts plain fillers in the gaps that are left,
writes the same report again as ``reports/final_decaps.txt`` and leaves decaps, fillers and taps out of
``final.v``. The first release 1.2 tile recorded 16,819 decaps, 35.2% of its rows (*Release 1.2: first
build with spare cells and decaps*).

Slew ECO
~~~~~~~~

After the ECO's Vt swaps a few nets driven by x1 scan flops can still be over the 320 ps slew limit at
SS. Their routes detour round the operand banks in the north-west quarter, and the far loads see too
much wire resistance for any driver (555.5 ps at worst before the ECO of release 1.1, *Tile routing, ECO
and first sign-off runs*, section Slew ECO and a passing sign-off). The stage finds these nets by query.
Every input pin still over 310 ps puts its net on the list, except the spare tie nets, so the stage
depends on no net name or cell position from an earlier build.

The pins of each net that are over the limit are grouped, each joining the first group whose running
centre lies within 12 um of it (x + y). Each group gets a BUFx4f SLVT buffer halfway between the driver
and the group's centre, and the group's loads move onto the buffer's new net. A group within 8 um of the
driver stays on the driver when the net also has a farther group, since its slew comes from the far
wire that the driver carries. Every split goes into ``reports/eco_splits.txt`` with the net, the driver,
the number of loads and their worst slew, and the buffer's place.

A driver that loses its far wire gets faster, and in release 1.1 that took hold on a scan input beside
one of them to -5 ps at FF. The stage therefore times hold with the new nets still unrouted, which is no
better than routed, and puts a BUFx2 RVT buffer in front of each endpoint below the hold floor that the
Vt swaps keep. The decaps within 2 um of every new buffer are removed, and the new buffers alone are
legalised with every other cell locked. The split nets, the new nets and every net with a pin on a cell
within 2 um of a new buffer then lose their wires and are routed again from incremental guides. In
release 1.1 the router stopped on a pin without an access point (DRT-1231) next to the new cells until
the wire of that pin's net was removed. The detailed router runs with the clock nets' spacing rule off,
which is put back before the database is written.

Clock leaves and detoured chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both release 1.2 routes gave one clock leaf a detour of about 90 um, mostly on M2 and M3, and its far
clock pins read up to 178.7 ps at TT against 60 ps. Routing the leaf again made it worse. The ECO
therefore groups the clock pins over 50 ps at SS the way it groups the loads of a slew split, and puts
an LVT BUFx4 at each group's centre, driven from the leaf. The long wire then carries one buffer input,
and the flops hang on a short net. Each clock buffer's output net is marked as a clock net for the
router.

After the Vt swaps, which take the failing paths in order of slack and swap the clock gate first where
a path ends at its enable, each endpoint still under the setup margin and with at least 30 ps of hold
at FF is traced back through buffers only. Where the chain from some net's driver to the endpoint is
over 40 um longer than the straight distance, the endpoints of that net move to one new BUFx4f SLVT
buffer beside the driver. This cured the port ``op_en``'s path into the far clock gates of the second
release 1.2 tile, which placement had sent 30 um west and back (*Release 1.2: closing the tile*).

Flow stages
~~~~~~~~~~~

#. ``tile-synth`` runs ORFS synthesis at 943 ps and the slow corner with LVT, RVT and SLVT, without the
   stock adder map or the synthesis pass's own ABC run, and writes the cell figures.
#. ``tile-floorplan`` sizes the core as above and adds taps, the scan swap, pins and the power grid.
#. ``tile-place`` places globally, timing and routability driven at a target density of 0.60, stitches
   the chains, buffers every port, repairs slew and capacitance, legalises, and inserts the spare
   groups.
#. ``tile-cts`` builds the tree at SS and FF, moves the lockup latches, reads the SDC again so that the
   port budgets follow the tree, and repairs setup and then hold with 6 ps in hand. The kit's HB delay
   cells stay out, because they are three times slower at SS than at FF.
#. ``tile-route`` routes globally with 25% of M2 to M5 kept free, repairs slew to 80% of the limit,
   setup, and hold with 10 ps in hand, fills the free sites with decaps, routes M2 to M5 in detail,
   extracts and times both corners.
#. ``tile-eco`` swaps cells on the failing paths to SLVT until setup has 5 ps in hand and drivers of
   pins over 310 ps to SLVT, taking back any swap that costs hold below 6 ps, then splits the nets still
   over the slew limit with buffers as described under Slew ECO, buffers the far sinks of slow clock
   leaves and re-drives endpoints behind detoured buffer chains (Clock leaves and detoured chains).
   Only the changed nets and their neighbours are routed again.
#. ``tile-final`` places plain fillers and writes the database, DEF, netlist (without decaps, fillers
   and taps), SPEF and, through KLayout, the GDS.
#. ``tile-views`` writes one Liberty model per corner, each in a session of its own, the abstract LEF
   with the M5 straps as supply pins, and the clock insertion table of each corner.

``tile-grt`` is a side stage that routes the placement globally for the congestion map and the stage
pictures, and ``tile-abstract`` writes the placed abstract that served the top's trial placement.

Top
---

Floorplan
~~~~~~~~~

The top's outline is derived from the tile side s, read from the tile's abstract. Tile origins lie on a
0.432 x 2.16 um grid, the common multiple of the site and the M1 to M5 track pitches, so every tile pin
lands on a top-level track and every tile row lines up with the top's rows.

=====================  =========================================================  ===========================
quantity               rule                                                       as built (s = 88.83 um)
=====================  =========================================================  ===========================
column and row pitch   s + 10 um snapped down to the grid, no channel over 10 um  channels 9.666 and 8.370 um
west strip             about 20 um for the ingress and the W0 banks               19.872 um
south channel          about 10 um under row 2 for the trunk, reset and scan      10.800 um
die width              west strip + array + east strip of about 45 um = 4s + 95   450.144 um
die height             width / 1.3, snapped to the grid                           345.6 um (aspect 1.3025)
north band             what the height leaves above row 0                         51.570 um
east strip             what the width leaves east of column 3                     45.954 um
core                   0.432 um and 0.54 um inside the die                        449.28 x 344.52 um
=====================  =========================================================  ===========================

The specification planned 459 x 353 um with s = 90 um. The edge distances were measured on the globally
routed stand-in (*Own checks on the routed tile and the globally routed top*, section Layout targets),
where the tiles lie 29.234 um from the history memory and 37.594 um from the result memories.

The tiles sit at R0, and obstructions on M1 to M5, 0.3 um inside their edges, keep the top on M6 and
M7 over them. The memories are flush with the east edge at R0, with their M4 pins
facing west. The history memory takes the north-east corner, result memories 0 to 2 stack below it, and
3 to 5 stack up from the south edge with memory 5 lowest, on a pitch of the memory height rounded up to
the M4 track pitch. The egress window with the east pins lies between the two stacks, and each tile
row's drain wires run straight east to its own memories. A halo of 1.08 um keeps cells off the macros,
and soft blockages keep logic out of the channels while repeaters may still go there.

Placement fences the ingress and configuration into the west strip, the collection, slots, amax unit and
egress into the east strip, and the status logic into a 60 um piece of the north band under its pins.
Only flops and clock gates keep their module's name after synthesis, so the gates between them join the
strip of the named cells around their cone, and a cone that touches two strips stays free.

The top's pins are on M6 (west and east) and M7 (north and south), each on a free track clear of the
supply straps with the tracks on either side left empty. Gradient block r faces the ``op_grad`` pins of
row r bit for bit. Each activation block takes one band of the west edge, the farthest columns the bands
with the shortest run to their tiles (column 3 in row band 1, column 2 in row band 0, column 1 in the
north band, column 0 in row band 2), which keeps every W0 to T0 run under about 520 um. The beat control is
at the middle of the west edge, the east pins in the egress window, the status pins at the east end of
the north band, and ``clk`` at the middle of the south edge with ``rst_n`` and ``scan_en`` 3 um to
either side. The scan pins of each column's six chains sit under that column.

Power grid and feed
~~~~~~~~~~~~~~~~~~~

=======  ======================================================  ==========================================
layer    tile                                                    top
=======  ======================================================  ==========================================
M1, M2   rails of 0.018 um on the 0.54 um rows                   the same
M3       0.09 um straps on 5.4 um, between the M5 straps
M4       0.12 um straps on 10.8 um, over a rail of its net       the memories' supply pins
M5       0.12 um straps on 5.4 um, the tile's supply pins        0.12 um straps on 5.4 um, and on 1.08 um
                                                                 over the memories
M6, M7   left to the top                                         0.288 um (M6) and 0.544 um (M7) straps on
                                                                 10.8 um, on 5.4 um over the tiles
M8, M9                                                           1.5 um straps 1 um apart, on 5 um for each
                                                                 rail, the M9 straps the supply pins
=======  ======================================================  ==========================================

In the tile, an M4 strap next to a rail of the other net would block that rail's stacked vias, so the
M3 straps feed the rails under the M4 straps. In the top, stacked vias join the rails to M5, V6 and V8
are arrays at cut pitches of 0.078 um and 0.114 um, and the M6 straps over the tiles drop onto the
tile's M5 pins. The result memories are only 8.36 um wide, which is why they get M5 straps every 1.08 um
across their M4 pins. VDD strap centres lie at 2 + 5k um (x on M9, y on M8) and VSS centres 2.5 um
further, so the feed points land on straps.

The drop analysis feeds each rail at points on M9 on a 20 um pitch over the whole outline (VDD at
x = 2 + 20i um, VSS at x = 4.5 + 20i um, both at y = 2.8 + 20j um), with no point more than half a pitch
from an edge. ``flow/top/feed_points.py`` writes them into the sign-off configuration. The pitch comes
from hand trials on the third run's layout with each tile at 25.3 mW (*Top IR trials at full load*):

====================================================  ===============================  ========
grid                                                  feed pitch                       VDD drop
====================================================  ===============================  ========
M8/M9 1.6 um on 10 um, M6/M7 on 10.8 um (third run)   50 um, ending 40 um short of     4.64%
                                                      the east edge
M8/M9 1.5 um on 5 um, M6/M7 on 5.4 um over the tiles  40 um                            2.93%
the same, as built                                    20 um                            2.39%
====================================================  ===============================  ========

Only the 20 um feed stays under the top's 2.5%. About half of the top's figure lies in the short pieces
of tile M5 between the point where the solver draws each tile's current and the nearest M6 strap, a drop
that the tile does not have (the design review, finding R21). The denser M6 and M7 over the tiles
shorten those pieces. The pitch is a requirement on the chip's grid, stated in the integration notes,
section Power.

Clocking
~~~~~~~~

The tiles get a trunk built by hand, because the builder's tree over twelve sinks 100 um apart spread
their arrivals over 170 ps. A BUFx16f root beside the clock pin drives a BUFx16f centre buffer where the
channel between columns 1 and 2 meets the channel under the middle row. It drives one BUFx16f for each
row, in the channel under the row, and each row buffer drives two BUFx12 leaves, each midway between two
tile pins. Every tile pin is 49 um from its leaf and every leaf about 99 um from its row buffer. A row
that arrives 8 ps or more ahead of the latest gets a BUFx4 in front of its row buffer.

The registers and the memories' clock gates get a tree from the builder, with the tile's buffers and
clustering. The tree stage then does the following, in order:

#. Swaps every tree cell to LVT, since the SLVT and RVT repeaters of the builder's net repair scale
   otherwise from SS to FF (22 repeaters in the fourth run).
#. Gives the registers on a net that also feeds tree cells a BUFx8 leaf of their own, so that padding
   them does not delay the branch below (six nets in the fourth run).
#. Puts a BUFx12 behind each memory clock gate that drives macro clock pins itself, since a gate into
   25 fF a pin gave the history memory 256 ps of slew at SS. That buffer is the memory's leaf.
#. Adds BUFx4 delay buffers at the root of whichever of the register tree and the trunk is early, until
   the latest leaf is within half a buffer of the tiles' flops at SS (two at the trunk's root in the
   fourth run).
#. Pads every earlier leaf with BUFx4 buffers (about 22 ps at SS and 13.6 ps at FF each) in up to three
   rounds. The first round pads at SS, and later rounds take the count that leaves the smaller error at
   SS and FF. The pads that a whole branch needs go in front of the highest cell of that branch, so a
   clock gate moves with its registers and keeps its enable timing. Memories aim 10 ps before the tiles'
   flops, which gives their reads more time.

The tree stage places the tiles' flops at each tile pin plus the middle of the timing model's clock tree
paths. In the fourth run its 191 pads brought the registers within 13.6 ps before and 18.2 ps after that
reference at SS, and within 14.5 ps before and 18.4 ps after it at FF, on the placement estimate.
Extracted, the same tree spreads over 78 ps at SS, and no setting of the estimate predicts the leaves to
better than a 9 ps standard deviation, so padding before routing cannot hold the 30 ps window.

The estimate is also off on the mean, and by more on the tiles' trunk than on the register tree. On the
release 1.2 top (flow 325daab) the placement estimate put the tiles' flops at 738.4 ps at SS and 457.4 ps
at FF, where extraction and the tile's clock model put them at 676.9 ps and 409.4 ps: the trunk's long
nets (about 200 um each, routed on M4 to M6 with few neighbours) carry 0.08 to 0.18 fF/um extracted
against the 0.17 fF/um of the estimate's M5, and the clock port's net read 24.0 fF against 15.8 fF. Each
leaf's arrival less the tiles' flops came out 13.4 ps (SS) and 20.2 ps (FF) lower on the estimate than
extracted, on the mean (standard deviations 13.9 and 10.5 ps), so the leaves left routing late and the
trim's Vt swaps left 166 of 505 leaves outside the window. Scaling the estimate's clock wire capacitance
does not help (a trial on the same routed top, not part of the flow): at 0.137 fF/um, the mean of the
extracted clock nets over 20 um, the error on the mean grows to 24.9 ps at SS, since the register tree's
own wires speed up on the estimate more than they do extracted. The tree stage therefore aims each leaf,
and the balance step the latest leaf, before the tiles' flops by a correlation offset
(``tree_correlation`` in ``flow/top/tree.tcl``). ``make top-tree-correlation`` measures it on a routed
top (``flow/top/tree_correlation.tcl``, which writes ``reports/tree_correlation.txt``). With the first
offset the tree had fewer pads and the measurement gave 18.6 ps and 24.4 ps (flow 371245b), which is the
offset now. The pads load the branches above them, so the latest leaf can end after the aim once padded
(743.7 ps against 725.0 ps at SS in that build, the amax block's gated subtrees, which left routing
37 ps after the tiles' flops); a second balance and padding pass follows when it ends more than half a
buffer late. The records are in *Release 1.2: the top's tree correlated with extraction*.

The trim stage (``top-trim``) therefore runs on the extracted routes, between detailed routing and the
ECO. It reads the route SPEF before the SDC, places the tiles' flops at each tile pin plus the tile's
insertion table at that pin's transition, and takes every register or memory leaf whose earliest or
latest clock pin lies more than 20 ps (nominal) from them at SS or FF. It first swaps the Vt of the cells
that clock that leaf alone, one step slower for an early leaf and one step faster for a late one, the
largest gain first, while each swap brings the leaf closer. It then tries up to four cells above that
chain, each only where every other leaf below comes out within the window or no farther out than it was.
Two had left leaves 50 and 51 (the east strip's ``tile_reset`` flops and a spare group, clocked through a
long wire that the estimate reads slow) at -41 ps at SS with the third cell above them, which clocks only
those two leaves, still at LVT; with four they end at -24 ps on the same routes (flow ffe859a's).
A swap moves no wire, so the route's extraction stands, and the stage lists every change and every leaf
left outside the window in ``trim_changes.txt``. Delay buffers would need an incremental route, which at
the top reroutes the whole die and stopped on pins without access points (DRT-1231) in the first trim
run. The fifth run is the first to carry the trim, and its results are recorded in *Top clock balance
and flat timing: causes and the trim stage*.

The arrivals on the fourth run's final layout follow. The first three rows come from sta on flow eaeed48
(*Top clock balance and flat timing: causes and the trim stage*), the fourth from the layout check on
flow 8b7f5ef (the integration notes, section Clock), and the fifth from that check on flows 8b7f5ef and
eaeed48 (*Top fences, clock tree and global route*).

=================================================================  =================  =================
arrival                                                            SS                 FF
=================================================================  =================  =================
tiles' flops, flat mean over 46,332 flops                          682.4 ps           412.7 ps
transition at the tile pins                                        49 to 81 ps        not recorded
top flops timed flat, from the tiles' mean                         -44.8 to +33.2 ps  -12.4 to +29.2 ps
top flops, mean from ``clk`` (5% late derate)                      687.5 ps           425.4 ps
top flops and memories from the tiles' flops, old layout check     -73.9 to +4.1 ps   -21.6 to +20.1 ps
=================================================================  =================  =================

The old layout check placed the tiles' flops 29 ps late, and flat timing is the reference it now uses.
How the chip drives ``clk`` against the insertion delay is given in the integration notes, section Clock.

Scan
~~~~

The top's flops become scan flops in the floorplan stage. Top chain i enters tile chain 2(i mod 2) of tile
i div 2 and leaves through that tile's chain 2(i mod 2) + 1, as the interface specification states under
Scan. Placement then stitches the rest of each chain through a share of the top's flops with the tile's
snake, in 10 um bands, with the chains ordered by tile column so that the strips from west to east follow
the tiles they leave. A top chain ends on a flop, not a lockup latch, because a latch would launch
``scan_out`` at the falling edge (471 ps) against the 500 ps output budget, and the tester samples the
port directly. On the globally routed stand-in the 24 chains held 2,112 to 2,114 flops. The chain lengths
of the fourth run's final layout are not recorded, and its scan shift check passed on all 24 chains.

Spare groups and decaps
~~~~~~~~~~~~~~~~~~~~~~~

The place stage inserts the top's spare groups at its end, after the scan stitch and the setup repair,
with the same procedures as the tile. Groups go about every 40 um along the west strip and the east
strip, from the south of the core to the north, each at the middle of the longest free stretch of row
across its strip. In the north band they go about every 40 um from the west edge of column 2 to the east
edge of column 3, halfway up the band. The north band over columns 0 and 1 gets none, because the
activation wires turn down onto M7 there, which is where the top's global route has been most
congested. Groups are
labelled by strip and number (``w0``, ``n0``, ``e0`` and so on). The stage stops with an error when a
point is off the rows or in a channel, or when a group's cells land in a channel or more than 15 um
(x + y) from their point, and it prints each group with the register farthest from any group.

The spare flops join ``clk`` in the place stage, so the builder's register tree takes them as sinks. The
tree stage stops when a spare flop's clock pin is not a leaf of the register tree, and it reports the
spare flops' arrivals at SS and FF. The tree's LVT swap and padding, the clock trim and the ECO's Vt
swaps, hold cells and hold trades all pass over spare cells.

The ECO's incremental route removes the decaps within 2 um of every new cell before legalising it, and
the final stage writes the decap report and leaves decaps out of ``final.v``, as in the tile. The top's
route stage does not yet place the decaps, so until it does the top's free sites take plain fillers
only.

Flow stages
~~~~~~~~~~~

#. ``top-synth`` runs ORFS synthesis with the tile's abstract and the two memories as black boxes,
   checks that no macro input is unconnected, and writes the cell figures.
#. ``top-floorplan`` places the tiles, obstructions, memories, taps and channel blockages, and adds the
   power grid, the pins and the scan swap.
#. ``top-place`` places inside the fences at a density of 0.6, not timing driven (with fences those
   passes stop on RSZ-2008), then removes the fences, pushes cells out of the channels, stitches the
   chains, buffers every port, adds repeaters at least every 100 um, repairs setup and inserts the
   spare groups.
#. ``top-cts`` builds the trunk and the register tree as above and repairs setup, then hold with 6 ps in
   hand. Hold repair may use the kit's HB delay cells, since most hold endpoints are west inputs that
   need 50 to 130 ps at FF.
#. ``top-groute`` and ``top-regroute`` route globally with CUGR, with 25% of M2 to M5 and 10% of M6 and M7
   kept free, and repair slew and capacitance with 10% in hand, setup with 15 ps and hold with 15 ps
   (25 ps in the second pass; 40 ps more at the 13 memory clock pins, set as a clock uncertainty on
   those pins for the hold repair alone). Each pass runs in a session of its own, since a second CUGR run in one
   session counts the first one's wires again. Each pass repairs to port budgets that carry the
   flat-timing allowances below (in the session only; the SDC keeps the specification's budgets), puts HB
   delay cells in front of the latest pin of each hold miss that the stock repair leaves, and a BUFx8
   midway on each tile input over 240 ps at SS, or over 100 ps on a tile's scan input, where the tile's
   first cell is a hold buffer whose delay grows steeply with its input's transition. The stock repair buffers a driver's whole net, and the
   ingress control registers, clocked about 58 ps after the port budgets' reference at FF, share their
   w_type drivers with the setup-critical w_type paths.
#. ``top-route`` routes the repaired placement globally with CUGR, stops when setup is below -20 ps,
   routes M2 to M7 in detail on 12 threads, extracts and times both corners. It is the only detailed
   route of the top.
#. ``top-trim`` trims the clock leaves as above.
#. ``top-eco`` swaps cells to SLVT for setup, to their slower twins for hold and to their faster twins
   for slew, on the extracted routes, so no wire moves. Each path keeps room for the way flat timing reads
   it, plus 5 ps. Where a hold miss is left because the next slower cell on its path also serves a
   setup-critical path, a hold trade follows: the capturing flop takes its other Vt (its hold time is
   shorter at SLVT), or the shared cell takes its slower twin and the cells of the setup path that are not
   on the hold path take their SLVT twins until setup after its allowance is back at its floor; a trade
   that cannot restore setup is taken back whole. An endpoint with nothing left to swap is set aside with
   its slack, which no later swap may lower, and the swaps go on to the next path. A hold miss left after
   that gets clock trades (``flow/top/clock_trades.tcl``): a cell on the launching register's clock
   path below the point where it leaves the capturing register's path takes its slower twin, or one on
   the capturing register's path its faster twin, from the register upwards while the cell clocks at
   most 64 register and memory pins. Each stands only where the endpoint gains, no other hold path after
   its allowance falls below the smaller of the target and the endpoint's slack before, every leaf below
   the cell stays within the trim's window or no farther out, and setup comes back to its floor. On flow
   ffe859a's routes two such swaps on the mask register's clock buffers took the scan link
   ``u_collect.mask_q[0]`` into ``u_collect.gen_tile[2].data_q[0]/SI`` from -1.4 to +3.6 ps at FF. A cell over the slew
   limit may take a second step (RVT to LVT, then SLVT). On the sixth run's routes ten such swaps took flat
   hold at FF from -0.8 ps (``u_ingress.blocks_left_q[1]``) to +2.0 ps, the worst endpoint then being a
   scan input inside a tile, and kept flat setup at SS at +4.6 ps (*Top sixth run: flat allowances before
   the one detailed route*, section Hold trades). With ``TOP_ECO_CELLS = 1`` it also adds repeaters and delay cells and routes the whole
   die again from its guides (about 90 minutes); the default is 0, since the global-route stages now
   place those cells before the one detailed route.
#. ``top-final`` places plain fillers, renames clashing nets, writes the database, DEF, netlist and
   SPEF, runs the flow's own drop analysis (bumps on 50 um, each tile at 26.0 mW), merges the GDS with
   the tile's, and times SS, FF and TT one corner a session, as sign-off times them.

``top-grt`` is a side stage that routes the placement with the stock router and reports the track use at
the cuts across the array.

Flat-timing allowances
^^^^^^^^^^^^^^^^^^^^^^

Sign-off times each tile by its timing model, and the project's flat timing reads the twelve tile
netlists. Three differences bind, and the flow keeps room for each (``flow/top/flatfix.tcl``); every
allowance takes 5 ps more than its model.

===================================  ===============================================  ==================
difference                           model in the flow                                 paths
===================================  ===============================================  ==================
port budgets' reference              the budget register against the mean over every  from and to ports
                                     flop, the tiles' 46,332 included
tile clock behind its model          the tile's insertion at its clk pin's            out of the tiles
                                     transition against the step of the model         (SS), into them (FF)
derates inside the tile              5% of the tile's insertion (capture early) and   into the tiles (SS)
                                     5% of 200 ps of input path (late), 27 ps
===================================  ===============================================  ==================

The third came from the fifth run's final, where flat timing read scan_in[0] into tile 0_0 27 ps worse
than the model did; that path runs 178 ps inside the tile through the five hold buffers on the tile's
scan input. Before routing, the first two give an input hold budget of about -9.6 ps and the scan inputs
a setup budget of about 546.8 ps in the repair's session (figures of the global-route stages on the
fourth run's tree); after routing, the ECO reads each path's allowance from its start and end.

Measured figures
----------------

Tile figures are from the run *tile at full-load power* (commit d146bef, flow 257c1cd), and top figures
from the clean ``make signoff`` of commit 4a37809 (*Rebuild from a clean checkout*, section Full make
signoff from a clean checkout (commit 4a37809)), whose layout is the sixth run's routes with the ECO's
hold trades, unless the last column names another run.

========================  ===============  ====================  ===========================================
figure                    tile             top                   record, other runs
========================  ===============  ====================  ===========================================
cells after synthesis     26,583           14,869, 19 macros     ``signoff.csv`` (tile), the clean build's
                                                                 sign-off report (top); tile also *Tile
                                                                 sizing: LANES = 32 against LANES = 16*
standard-cell area        4,347.8 um2      5,904.2 um2           the same
die and core area         7,890.8 and      155,570 and           the same
                          7,511.7 um2      154,786 um2
utilization               57.9%            not recorded          *Orangelotus-WGA* (section Targets and
                                                                 measured results), tile 51.8% placed in the
                                                                 tile trial (flow 512a9a8, *Tile trial
                                                                 placement at 943 ps*, section Results)
SLVT share                15.68%           7.07%, chip 14.96%    ``make check-layout`` in the clean build
setup at SS, hold         +2.35, +2.03 ps  +4.51, +3.25 ps       *Tile routing, ECO and first sign-off runs*
                                                                 (section Slew ECO and a passing sign-off);
                                                                 top from its sign-off, hold at FF, the
                                                                 worst corner
flat timing, SS and FF                     +4.6, +2.0 ps         ``make flat-timing`` in the clean build;
                                                                 *Top sixth run: flat allowances before the
                                                                 one detailed route*
static drop, VDD and VSS  0.36%, 0.43%     2.49%, 2.33%          sign-off ``ir``
summed drop                                2.92%                 ``make check-ir-sum`` in the clean build
power at full load        25.97 mW         363 mW at TT          *Tile routing, ECO and first sign-off runs*
                                                                 (section Sign-off at full-load power);
                                                                 top from its sign-off
wire length               202,577 um       1.0342e+06 um         ``signoff.csv`` (tile), the top's sign-off
router markers            0                0                     *Tile routing, ECO and first sign-off runs*
                                                                 (section Slew ECO and a passing sign-off);
                                                                 the sixth run's route stage
========================  ===============  ====================  ===========================================

The tile's routed netlist has 30,749 instances and the third top run's 30,774 with its tiles and
memories (*Hand-off views on the third run*). The top's power under the three bench loads is in the
integration notes, section Power.

Not recorded for the sixth top run are the standard-cell utilization, the cell count after routing, the
numbers of memory clock buffers and trunk row delay buffers, the fence counts and the flow's own drop
figure in its final stage.
