Orangelotus-WGA specification
=============================

Orangelotus-WGA accumulates MXFP8 weight gradients. Each cycle it takes one 1,848-bit beat from the
west port, sends three E5M2 gradient blocks along the three tile rows and four E4M3 activation blocks down
the four tile columns, and each of the twelve tiles adds one 32-element dot product into one of its 16
FP32 accumulators. That is 384 MACs per cycle at 943 ps on ASAP7. At the end of a pass the 192
accumulators drain into six result memories, the top updates the sub-block's amax history, and the
results leave on a 64-bit east stream.

This document refines the architecture plan and takes its names. What is seen at the pins (ports,
formats, registers, numerics, latency, flow control and reset) is given in the interface specification
(*Orangelotus-WGA interface*) and is not repeated here.

Data flow
---------

The design has two levels. ``wga_tile`` is hardened once and placed twelve times in a 4 x 3 array.
``wga_top`` holds the array, the ingress, the collection, the memories, the amax unit and the egress.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - place
     - work
   * - ingress
     - top
     - west strip
     - W0 registers, packet decode, staged registers, beat count, slot and descriptor, ``w_ready``
   * - broadcast
     - top
     - channels
     - repeaters from W0 to the tiles' T0 registers
   * - datapath
     - tile
     - array
     - multiply, align, sum, round and accumulate, then drain
   * - collection
     - top
     - east strip
     - drain strobes, C0 registers, result memory writes, drained counts
   * - amax and history
     - top
     - east strip
     - amax of each pass, history entry update, next scale
   * - egress
     - top
     - east strip
     - result memory reads, trailer, E0 registers, slot release

A beat enters W0 when ``w_valid`` and ``w_ready`` are both high. An operand beat is counted
(b = 0 to 16n - 1) and goes to all twelve tiles with ``op_acc`` = b mod 16, ``op_first`` = (b < 16),
``op_last`` = (b >= 16(n - 1)) and the tile's ``op_en`` from the pass's descriptor. Gradient block r
travels east over row r on M6, and each activation block turns onto M7 over its column and runs to the
north edges of its three tiles. A configuration packet writes the staged registers and goes no further.

Inside a tile, the product stage isolates its inputs and forms the 32 products with their specials. The
exponent stage finds E_max and the shift amounts. The aligned stage shifts each product into the 40-bit
window and negates it by its sign. A carry-save tree and a carry-propagate adder give the exact 46-bit
sum. The sum is then normalized, both shared scales are applied and the result is rounded to FP32 with
flushing. Three stages add it into accumulator ``op_acc`` (or write it, for K-block 0). After a beat with
``op_last``, the accumulator drains through the R register at the east edge.

The top does not wait for tile strobes. A 13-stage copy of the beat control (valid, accumulator, last and
slot) runs beside the datapath from W0 to C0 and makes the drain strobes. At each strobe the collection
takes ``res_data`` from the enabled tiles, puts +0.0 in place of each disabled tile, and sets error flag 0
when an enabled tile's ``res_valid`` disagrees with the strobe. Tile pair (2m, 2m + 1) is written into
result memory m as one 64-bit word at address {slot, acc}. The amax unit keeps the largest magnitude of
the pass over the enabled tiles and, once the pass has drained, updates its history entry and computes
the next scale.

The egress reads a slot in the order accumulator 0 to 15 and memory 0 to 5, which gives the 96 result
words, and then sends the trailer. Each slot counts its drained accumulators, and the egress reads
accumulator j only when that count exceeds j. The trailer waits for the slot's amax and scale, and the
slot is freed when the trailer is accepted.

Each pass works from its own descriptor. When the first beat of a pass is accepted, the ingress takes a
free slot of the four and writes its descriptor from the staged registers (tile mask, pass length,
sub-block id, format and history clear). The collection, the amax unit and the egress index everything
by slot, so a pass that is still draining is not disturbed by packets for the next one.

Pipeline and latency
--------------------

Edges are counted from the edge (0) that accepts beat 16(n - 1), the beat that completes accumulator 0.
The table is for ``LANES`` = 32 and follows the architecture plan, section 5.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - level
     - work before the edge
   * - 0
     - ingress (W0)
     - top
     - capture from the west pins
   * - 1
     - operand (T0)
     - tile
     - broadcast over the repeaters in the channels, one cycle
   * - 2
     - product
     - tile
     - isolation, 32 multipliers, specials
   * - 3
     - exponent
     - tile
     - E_max tree, shift amounts
   * - 4
     - aligned
     - tile
     - isolation, 32 shifters, negation
   * - 5
     - tree
     - tile
     - carry-save tree
   * - 6
     - sum
     - tile
     - carry-propagate adder
   * - 7
     - normalized
     - tile
     - leading zeros, scales
   * - 8
     - rounded
     - tile
     - rounding, flush to zero
   * - 9, 10
     - add 1, add 2
     - tile
     - FP32 add
   * - 11
     - accumulator
     - tile
     - write of accumulator ``op_acc``
   * - 12
     - result (R)
     - tile
     - drain register at the east edge
   * - 13
     - collect (C0)
     - top
     - tile to the east strip, one cycle
   * - 14
     - result memory write
     - top
     - word {tile 2m + 1, tile 2m} into memory m
   * - 15
     - result memory read
     - top
     - read address of accumulator 0, memory 0
   * - 16
     - egress (E0)
     - top
     - 218 ps memory read, then the word mux that drives ``e_data``

The first word is on the east pins after edge 16 and the receiver samples it at edge 17, so the latency
is 17 cycles against the limit of 22. T0 to R is the tile's ``TILE_LATENCY`` of 11 edges.

The five spare cycles are kept for stages that placed timing may ask for: a second broadcast stage, one
more tree stage, one more adder stage and one more drain stage, which leaves one cycle in hand. A stage
that is added is entered in this table first. It also changes the latency in the interface
specification, and a tile stage changes ``TILE_LATENCY`` in ``wga_pkg`` and the length of the drain
strobe copy.

The accumulator loop has 16 cycles by construction. Accumulator j is next used 16 beats later, and beats
are at least one cycle apart, so the FP32 adder may take up to 16 stages with no bypass. It uses three.

With ``LANES`` = 16 the multipliers and shifters take a beat in two halves over two cycles. Both halves
share one E_max, a beat is accepted every second cycle (192 MACs per cycle), ``TILE_LATENCY`` becomes 12
and the latency 18 cycles. The accumulator loop grows to 32 cycles. The package sets ``LANES`` = 32, and
16 is the fallback if the tile does not route at its size.

Flow control keeps the latency within 22 cycles for any pass length, as the interface specification
states. At n <= 6 the east port cannot keep up anyway, so holding back beat 16(n - 1) only moves a stall
that would come in any case and costs no throughput.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - words x bits
     - address
     - access
   * - results
     - ``fakeregfile_64x64`` (1R1W)
     - 6
     - 8.36 x 28
     - 64 x 64
     - {slot, acc}, 2 + 4 bits
     - write at edge 14 with the mask all ones, read by the egress
   * - amax history
     - ``fakeram_256x128`` (single port)
     - 1
     - 16.72 x 84
     - 256 x 128
     - sub-block id
     - one read and one write at the end of each pass

A result memory holds four slots of 16 words, one slot for each pass in flight. The egress reads a word
no earlier than the edge after it was written, so no read ever meets a write to the same address.

The Liberty views of both macros charge their power to the clock pins, so each memory's clock runs only
at the edges where the memory is accessed. A result memory has one clock gate that drives both its read
and its write clock. Each gate enable is a flop loaded at the same edge as the port's enable pin, one edge
ahead of the access, so the gate has most of a cycle to settle and the latency does not change.

.. list-table::
   :header-rows: 1

   * - memory
     - the clock runs at an edge that
     - gate enable
   * - result memory m
     - writes a drain strobe of a pass whose mask enables tile 2m or 2m + 1, or reads a word for the
       egress while the egress slot's mask enables tile 2m or 2m + 1
     - a flop beside the memory. It loads the OR of two terms: the strobe that C0 takes at edge 13
       (the beat-control copy's stage in front of C0) under the draining slot's mask, and the egress
       read decision under the egress slot's mask
   * - amax history
     - reads or writes the pass's entry
     - the amax unit's chip-enable flop, which also drives the macro's ``ce_in``

A result memory whose two tiles are both disabled in a pass is neither written nor read for that pass,
and the egress sends +0.0 for each of its words, which is the word of a disabled tile. In the ``half``
run this stops memories 1, 3 and 5. The gates follow each access and the slot it belongs to, never a
whole pass. With back-pressure the next pass drains into a memory while the previous pass is still being
sent, and the two passes can have different masks (design review, finding R16). The memories have no
reset, so their gate enables take none.

A history word holds four FP32 amax values, newest in bits [31:0]. The amax unit reads the pass's entry,
shifts the new amax in and writes the word back. Passes end at least 16 cycles apart, so one port is
enough. A 256-bit valid vector in flops marks the entries written since the last clear. Reset and
``HIST_CLR`` clear it in one cycle, and the amax unit reads an entry whose bit is 0 as four zeros. The
memory contents themselves are never cleared.

Both macros are simulated through project models behind the wrapper modules. The kit's behavioural model
of ``fakeregfile_64x64`` has a single address port, which does not match the 1R1W pins of its abstract,
and the kit's fakeram models OR each write into the old word instead of replacing it.

The Liberty views of both macros have a single typical corner (0.7 V, 25 C). Any path to or from a
memory at the slow or fast corner, the 218 ps read included, is therefore an estimate.

Partitions and floorplan
------------------------

Tile
~~~~

The tile is logic only, square, and routed on M1 to M5 with its supplies on M5 straps, which are also its
supply pins. M6 and M7 are left to the top. The operand registers line the west and north edges, the
lanes fill the west half, the reduction tree takes the middle, and normalization, accumulation and the
drain sit by the east edge. Congestion rather than cell area sets the side, so the tile is judged at
global route before its outline is frozen.

The side follows from the cell count N and the average cell area. The budgets were set from an
estimate of N = 28,000. Synthesis at ``LANES`` = 32, the top of its range, gives 26,583 cells, and that
count is now the planned size of the tile. The design is neither padded nor cut to meet the estimate.
The synthesized cells are a little larger on average than we assumed (0.147 um2 with scan against
0.14 um2), so the side comes out almost where the estimate put it. Spare cells are added after
synthesis and are not part of N (section Spare cells and decoupling capacitance).

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - estimate, N = 28,000
     - synthesized, N = 26,583
   * - cell area A
     - N x 0.14 um2 (ASAP7 average with scan) for the estimate, the synthesized area plus the growth
       of the scan flops once synthesis has run
     - 3,920 um2
     - 3,899.3 um2
   * - core area
     - A / 0.52 at the starting utilization
     - 7,540 um2, 86.8 um on a side
     - 7,511.7 um2, 86.67 um on a side (whole rows)
   * - tile side s
     - core side plus about 1 um on each side for pins and the core boundary
     - 88.8 um
     - 88.83 um

We plan the top with s = 90 um, which leaves a little room for the side to grow at global route.

Top outline
~~~~~~~~~~~

The top is a 1.3:1 rectangle, long side west to east. The 4 x 3 array has 10 um channels that hold only
routing and repeaters. From the west, the outline holds a west strip of about 20 um, the array, and an
east strip of about 45 um. The north band above the array takes what the aspect ratio leaves.

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - at s = 90 um
   * - array
     - (4s + 30) x (3s + 20) um
     - 390 x 290 um
   * - die width
     - 20 + (4s + 30) + 45 um
     - 455 um
   * - die height
     - width / 1.3
     - 350 um
   * - north band
     - height - (3s + 20)
     - 60 um

A few micrometres of margin at the die edges, set by the floorplan scripts, bring this to about
459 x 353 um. Note that the north band hardly depends on s (about 0.08 um per um of tile side), while the
die grows by 4 um in width for each um of tile side.

Tile (r, c) has index 4r + c. Row 0 is the northern row and column 0 the western column. The west strip
holds the ingress and the seven W0 banks next to the west pins. The packet decode and the staged registers
sit in the west strip with the ingress, since the packet arrives through W0. The amax unit and the
history valid vector sit in the east strip beside the history memory. The north band holds the status
outputs, which are registered at both ends of every crossing (design review R15), and spare room for
repeaters.

The east strip is filled from the north-east corner down, with all macros flush with the east edge at R0
so that its pins face west:

#. the history memory (``fakeram_256x128``, 16.72 x 84 um),
#. result memories 0, 1 and 2 (``fakeregfile_64x64``, 8.36 x 28 um each),
#. the egress window with E0 and the east pins,
#. result memories 3, 4 and 5.

The macros take 252 um of the 350 um height, which leaves about 98 um for the egress window and the
spacing. The history memory is taller than the north band, which is why it heads the east strip instead
of sitting in the band.

Pins by edge
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - pins
     - count
   * - top
     - west
     - ``w_valid``, ``w_type``, ``w_ready``, ``w_data``
     - 1,851
   * - top
     - east
     - ``e_valid``, ``e_last``, ``e_data``, ``e_ready``
     - 67
   * - top
     - north
     - ``st_busy``, ``st_done``, ``st_error``, ``st_special``
     - 4
   * - top
     - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 51
   * - tile
     - west
     - ``op_valid``, ``op_first``, ``op_last``, ``op_acc``, ``op_en``, ``op_grad``
     - 272
   * - tile
     - north
     - ``op_act``
     - 264
   * - tile
     - east
     - ``res_valid``, ``res_acc``, ``res_data``
     - 37
   * - tile
     - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 11

The top's clock pin is at the middle of the south edge, and so is each tile's. The east pins sit in the
egress window and the status pins at the east end of the north edge, beside the slots and the amax unit.

West pin order and the M6 and M7 budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Horizontal wires use M6 and vertical wires M7, both at a 0.064 um pitch. A band of 90 um (one tile row)
therefore has 1,406 M6 tracks, and the 60 um north band has 937. If all 1,056 activation wires ran east
in one band they would not fit (see the design review, finding R7), so we give each activation block a
band of its own and order the west pins to match. Activation block 3 + c feeds column c, and the farthest
columns take the bands with the shortest way to their tiles:

.. list-table::
   :header-rows: 1

   * - band (north to south)
     - west pins
     - count
   * - north band
     - activation block 4 (column 1)
     - 264
   * - row 0
     - gradient block 0, activation block 5 (column 2)
     - 528
   * - row 1
     - gradient block 1, activation block 6 (column 3), ``w_valid``, ``w_type``, ``w_ready``
     - 531
   * - row 2
     - gradient block 2, activation block 3 (column 0)
     - 528

Inside a band the pins are grouped by block in bit order. The wires of activation block 3 + c run east on
M6 and turn onto M7 over column c, where they run up and down to the north edges of the column's three
tiles. Gradient wires run the whole row and drop into each tile's west pins.

Over a row, the busiest M6 cut is the one just west of column 0:

.. list-table::
   :header-rows: 1

   * - wires over a row at the west cut
     - count
   * - gradient block of the row
     - 264
   * - the band's activation block
     - 264
   * - beat control, replicated for each of the four tiles (8 each)
     - 32
   * - total, of 1,406 tracks
     - 560 (40%)

Further east, at the cut just west of column c, the row carries 264 gradient wires, its activation block
as far as that block's column, 8(4 - c) control wires and 37c drain wires returning east from the tiles
already passed. The busiest cut is in row 1 just west of column 3, with 264 + 264 + 8 + 111 = 647 wires
(46% of M6). The north band uses 264 of its 937 tracks (28%). Over a column, M7 carries the 264 activation wires of that column, 19% of
its 1,406 tracks. The rest of M6 and M7 holds the top's straps to the tiles' M5 supply pins.

The column pitch and the row pitch are both s + 10 = 100 um, so a repeater in each channel that a wire
crosses gives the planned spacing of about 100 um. The longest broadcast wire runs about 390 um east to
column 3 and then about 230 um along the column to reach all three north edges, roughly 600 um (an
estimate until the top is routed).

Clocking
--------

There is one clock, ``clk``, at 943 ps in ``func`` and 10 ns in ``shift``. Both modes are timed at the
slow corner (SS, 0.63 V, 100 C), which sets setup, and at the fast corner (FF, 0.77 V, 0 C), which sets
hold. The uncertainty is 28 ps for setup and 8 ps for hold, and cells and nets carry 5% derates.

From the pin at the middle of the south edge, the top drives the twelve tile clock pins through a
balanced trunk in the channels. Each tile builds its clock tree behind its pin. The top's registers and
memories are balanced to the arrival at the tiles' flops (the trunk plus the tile's insertion delay)
within 30 ps, so the paths between the top and the tiles (W0 to T0 and R to C0) see little skew.

The top's register tree is built by the tree builder and then evened out by script. Every cell of the
tree is an LVT buffer or clock gate, like the tile's tree, so its branches scale alike from SS to FF
(the trim described below swaps a few leaves to RVT or SLVT).
Registers that hang on a net which also feeds other tree cells are moved onto a leaf buffer of their
own. Each leaf then gets a chain of small delay buffers in front of it until its registers arrive with
the tiles' flops at SS, and the memories 10 ps earlier, which gives their reads more time. This padding
works on the placement estimate, whose error from leaf to leaf is too large for the 30 ps window, so
after detailed routing a trim stage reads every leaf on the extracted routes and moves the ones more
than 20 ps away, by Vt swaps on the cells that clock that leaf alone and by delay buffers in front of
early leaves. The tiles' flops are taken at each tile pin plus the tile's insertion at that pin's
transition, which the tile's views publish (``wga_tile_CORNER.clock``), since the timing model gives it
only at a step input. The run records on the top's clock balance give the figures.

Port budgets are counted from the mean clock arrival at the port registers. This is how the chip
balances the block's insertion delay, and the integration notes publish that delay once it has been
measured on the routed top.

Every flop that holds data sits behind an integrated clock gate (``ICGx1_ASAP7_75t_L``), placed through
one wrapper module, whose test enable is ``scan_en``. There are two levels of gates in each tile.

- Leaf gates clock at most 64 flops each. Each pipeline stage is gated by that stage's valid, each
  accumulator by (valid and ``op_acc`` = j) at its write stage, and the T0 banks by (``op_valid`` and
  ``op_en``). The top's seven W0 banks are gated by the accept and by whether any tile enabled in the
  beat's own pass uses the block. At a pass's first beat that is the staged mask that becomes the pass's
  descriptor.
- The root gate of a tile sits above the product stage and everything after it. Its enable register
  loads (reset or (``op_valid`` and ``op_en``) or any stage valid). It opens at edge 1 for a beat that T0
  takes at edge 1, so the product stage first clocks at edge 2, and it closes only when the pipeline is
  empty. ``op_en`` is not part of the stage valids, so a tile disabled by the next pass still drains the
  current one (design review, finding R1). The T0 banks, the valid and control pipeline and the tile's
  reset register are on the branch above the root gate.

Gate enables come straight from replicated registers, with no logic between the enable flop and the
gate. This is the way we get enables to thousands of flops early in a 943 ps cycle with little SLVT to
spend. Two enables are the exception because they are formed from inputs. The T0 bank enable is the AND
of ``op_valid`` and ``op_en``, which come straight from the top's W0 flops, and that gate sits inside the
tile's 120 ps input budget. The W0 bank enable includes ``w_valid`` from the west pin, which arrives at
425 ps and reaches gates in the west strip next to the pins.

Every gate enable that covers flops with a reset also takes the registered reset, so that a synchronous
reset always sees clock edges (finding R3).

Reset
-----

``rst_n`` is synchronous and active low. The top registers it once and copies that register into one
register beside each tile and one in each strip module, and each tile registers its copy again. Flops that are behind a gate are reset only after their gate's enable register has
loaded the reset, so the minimum length comes from the depth of the reset register and the enable
registers. We count, conservatively, every edge from the first one that samples ``rst_n`` low to the one
that resets the last flop the reset must reach, and ``rst_n`` must be low at each of them.

In the tile, counted at the tile's ``rst_n`` pin:

.. list-table::
   :header-rows: 1

   * - edge
     - what is reset
   * - 1
     - the tile's reset register
   * - 2
     - the root enable register and the enable registers above the root gate
   * - 3
     - any enable register that is itself behind the root gate, which is now open
   * - 4
     - the last gated flop, behind both gates
   * - 5, 6
     - margin for one replica register in front of each gate level

The structure allows for four edges, and the RTL as built needs two, since no flop with a reset sits
behind a gate. A replica stage in front of either gate level, which timing closure may add to spread an
enable over more gates, costs one edge each, so we specify 6 edges to allow one at each level without a
change at the pins.

In the top, counted at the top's ``rst_n`` pin:

.. list-table::
   :header-rows: 1

   * - edge
     - what is reset
   * - 1
     - the top's reset register
   * - 2
     - the reset copies, one beside each tile and one in each strip module, loaded from the top's reset
       register. The top's gated flops are reset by edge 4
   * - 3 to 8
     - the tiles' 6 edges
   * - 9
     - the collection, which its own copy holds in reset through edge N + 2 for a reset of N edges,
       samples the tiles' reset outputs while its strobes and error flags are still held

The last step matters because a tile can present ``res_valid`` from an interrupted pass until its
reset is complete. If the top left reset earlier, the collection would compare that pulse with an empty
strobe pipeline and set error flag 0. So a reset of N edges needs N + 2 >= 9, which is 7 edges. The
interface specification asks for 8, which leaves one more.

Reset clears the state that decides what the pins show, and nothing else:

- the top's slots, descriptors, beat count, staged registers, pending ``HIST_CLR``, error and special
  flags, drained counts, the drain strobe copy, the history valid vector, ``w_ready``, ``e_valid``,
  ``e_last`` and the status outputs,
- the tile's valid and control pipeline, the enable registers of the root gate and of each gate over
  flops with a reset, and ``res_valid``.

Datapath registers, the accumulators, the result memories and the history memory keep whatever they
held. No stale value can leave, because a stage is used only behind its valid bit, an accumulator is
written by ``op_first`` before any add, the egress reads a word only after it has drained in the current
pass, and the history is read through the valid vector.

One exception keeps the tile usable in the first cycle after reset. The operand stage (T0 valid and
beat control) clears on the tile's ``rst_n`` pin itself rather than on the reset register, which is one
edge late, so that a beat sampled at the first edge that sees ``rst_n`` high is taken.

After ``rst_n`` rises, the top's reset register lets go at the first edge that samples ``rst_n`` high,
the tiles' ``rst_n`` pins one edge later and their reset registers one edge after that, and ``w_ready``
rises no later than the fourth edge after the first edge that samples ``rst_n`` high. The first beat reaches the tiles after
they have left reset.

Power
-----

All pipeline stages and accumulators are clock gated as described under Clocking, and the
multiplier and shifter inputs are ANDed with a registered isolation enable. The root gate stops the
datapath of an idle or disabled tile, which then clocks only its reset register, its valid and control
pipeline and its enable registers. The result and history memories are enabled and clocked only for
their accesses, as described under Memories.

Power is measured on the routed netlists with the activity of three top-level bench runs:

.. list-table::
   :header-rows: 1

   * - run
     - load
     - target
   * - ``workload``
     - full load, all tiles, n >= 7, ``e_ready`` high
     - the reference for both ratios
   * - ``idle``
     - clock running, no beats
     - standard-cell power at most 15% of full load
   * - ``half``
     - tile columns 2 and 3 disabled (tiles 2, 3, 6, 7, 10 and 11), so activation banks 2 and 3 stop too
     - at most 58% of full load

At least 90% of all flops must be behind a clock gate, counted over the flat design. A first estimate
puts idle at about 2% and half load at about 53% of full load, with about 95% of flops gated. These are
estimates, not measurements.

The static IR drop limit of 3% for each rail is shared between the levels, because their drops add. The
top may drop 2.5% from the M9 feed points to the tiles' supply pins, and the tile 0.5% from its pins to
its cells. The top has an M8/M9 mesh of 1.5 um straps on a 5 um pitch for each rail, M6/M7 straps at
10.8 um over the channels and strips and at 5.4 um over the tiles (where the crossings leave most of
both layers free), and vias down to the tiles' M5 pins. The IR analysis feeds each rail from points on
M9 on a 20 um pitch over the whole outline, no point more than half a pitch from an edge, which stands
for the chip's grid above. At a 40 um pitch the same grid read 2.93% in trials, and 2.39% at 20 um.

For the IR analysis the memories are given 1.2 mW for each ``fakeregfile_64x64`` and 3.0 mW for the
``fakeram_256x128``, 10.2 mW in all, as the requirements set for this analysis. The sign-off analysis
adds these figures to each macro's own Liberty power, which is small once the memories' clocks are
gated. The top's analysis also
carries the tiles' current. The power of each tile from its routed run at sustained full load (the
tile bench's ``workload`` run) is applied at that tile instance's supply pins, since the twelve tiles hold about 95% of the cells and a top analysis without
them would report far too little drop.

Scan
----

The design has full scan with muxed scan flops (``SDFHx*``), which have only an inverted output, so the
data inverts at each flop-to-flop step of a chain. Project scripts swap the scan flops in after the
floorplan and stitch the chains by placement, because the flow's scan replacement crashes on ASAP7
(architecture plan, section 7).

Each tile has 4 chains, and each ``scan_out`` leaves through a lockup latch (``DLLx1_ASAP7_75t_L``) to
give the next chain's first flop half a cycle of hold margin. The top has 24 chains. Top chain i runs
through tile chains 2(i mod 2) and 2(i mod 2) + 1 of tile i div 2 and then through a share of the top's
flops. This uses all 48 tile chains. A chain holds about 2,000 flops (an estimate), so one load takes
about 20 us at 10 ns.

In ``func``, ``scan_en`` is held at 0 by case analysis on the port. In ``shift``, with the clock at 10 ns,
it is held at 1 on the scan flops' SE pins and the clock gates' SE pins stay free, because OpenSTA stops
the kit gate's clock when its SE pin is held at 1; each gate is then timed as open, as it is in this mode.

Spare cells and decoupling capacitance
--------------------------------------

Both levels carry groups of spare cells, so that a logic fix found after the base layers are made can
be done in metal alone. Every group holds the same 16 LVT cells, and its own TIEHI and TIELO tie every
input that is not a clock:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - inputs tied
     - note
   * - ``NAND2x1``
     - 2
     - high
     -
   * - ``NOR2x1``
     - 2
     - low
     -
   * - ``INVx1``
     - 2
     - low
     -
   * - ``AOI22x1``
     - 1
     - high
     -
   * - ``OAI22x1``
     - 1
     - low
     -
   * - ``AO22x1`` and ``INVx1``
     - 1 each
     - low
     - together a 2:1 multiplexer, because the kit has no MUX2
   * - ``XOR2x1``
     - 1
     - low
     -
   * - ``BUFx4``
     - 1
     - low
     - for a fix that drives a longer wire
   * - ``SDFHx1``
     - 2
     - D, SE and SI low
     - CLK on ``clk``, a sink of the clock tree
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     -
     - drive the group's tied inputs

A group takes about 2 um2. In the tile the groups form a 4 x 4 grid, one at the middle of each 22 um
square of the core, which is 256 cells and 0.4 points of the tile's utilization. At the top a group is
placed about every 40 um along the west strip, the north band and the east strip, which gives about 20
groups. The channels get none, since they hold only routing and repeaters, and neither does the north
band over columns 0 and 1, where the activation wires turn onto M7 (design review, finding R28). Each
group is legalised into the free sites nearest its point with every other cell held in place, so the
insertion moves no other cell.

The spare flops' clock pins join ``clk`` before the clock tree is built. The tree builder then treats
them as sinks like any other flop, and a later fix that uses one changes data wires only, with no new
load on a balanced leaf. The outputs of the spare flops and logic cells are left open.

Every stage after insertion keeps the spare cells as they are. They are fixed in place, and no repair,
Vt swap, clock padding or buffering may pick one. They are in the final netlist of each level, so LVS
compares them like any other cell. They belong to no scan chain, because the chains are stitched before
the spares are inserted. The spare flops run on the ungated clock and are left out of the gated-flop
share. Counted in, they would lower it by less than one point. Spare cells are counted apart from the
synthesized cells (section Budgets).

Decap cells (``DECAPx1`` to ``DECAPx10``, in the Vt of their neighbours) fill the free sites. They are
placed after the last placement change and before detailed routing, because a decap's M1 shapes can
break spacing to wires already routed beside it, and plain fillers take whatever gaps are left at the
final stage. The kit has no Liberty view of the decaps, so they are physical-only like the taps and
fillers. They are in the layout, the GDS and LVS, and are left out of every netlist. An ECO that adds
cells after detailed routing removes the decaps beside each new cell to make room for it.

Budgets
-------

The budgets follow the architecture plan, section 9. Figures marked as estimates stand until the runs
that measure them exist. The cell counts are those of synthesis, and each limit stays as it was set
from the estimate.

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - tile cells
     - 26,583 at ``LANES`` = 32 after synthesis (the limits were set from an estimate of 28,000),
       ceiling 56,000
   * - top cells
     - 14,869 after synthesis besides the 19 macros (the limits were set from an estimate of 17,000
       placed with repeaters and clock buffers), ceiling 34,000
   * - total cells
     - 12 x 26,583 + 14,869 = 333,865, which is 5.4% under the estimate of 12 x 28,000 + 17,000 =
       353,000
   * - spare cells
     - 256 in each tile (16 groups of 16) and about 20 groups at the top, counted apart from the cells
       above
   * - SLVT
     - at most 25% of the cells of each level and of the whole design. Flops and clock buffers are LVT
   * - tile utilization
     - 52% at the start
   * - channels
     - 10 um, the most the requirements allow
   * - broadcast W0 to T0
     - about 600 um, 670 ps of the 871 ps available (below)
   * - latency
     - 17 cycles planned, 22 the limit, for back-to-back passes of any n with ``e_ready`` high
   * - clock balance
     - top registers and memories within 30 ps of the tiles' flop arrival
   * - IR drop
     - 2.5% top, 0.5% tile, 3% summed
   * - power
     - idle at most 15% (standard cells), half load at most 58% of full load, at least 90% of flops gated
   * - macro power for IR
     - 1.2 mW for each ``fakeregfile_64x64``, 3.0 mW for the ``fakeram_256x128``

The broadcast has to fit in one cycle:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock period
     - 943
   * - less setup uncertainty
     - 915
   * - at nominal delay, after the 5% late derate (915 / 1.05)
     - 871
   * - clock-to-Q at W0
     - 50
   * - wires and repeaters, about 600 um
     - 500
   * - tile input path to T0
     - 120
   * - sum
     - 670
   * - left for T0 setup, the 30 ps balance window and the clock-path derates
     - 201

All three parts of the path are estimates. If the placed top needs more, the second broadcast stage of
the spare cycles is the fix.

Verification
------------

The reference model in ``model/`` is the only source of expected values. It writes the vectors of each
run into ``tests/cases/``, and the benches compare each east word and each drained accumulator bit for
bit. The top-level bench is written from the interface specification independently of the RTL. The
sign-off tool runs the benches on the RTL and on the netlists, and the project scripts below
cover the targets that it does not measure. Results are recorded with the runs, not here.

.. list-table:: Top bench runs
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - a sub-block sweep with ``SUB_STEP``, all tiles, n >= 7 and ``e_ready`` high. It prints the
       figures ``macs_per_cycle`` (384 required) and ``latency_cycles`` (the worst over the run) and gives
       the full-load activity
   * - ``idle``
     - the clock running with no beats after reset, for the idle activity
   * - ``half``
     - steady passes with tile columns 2 and 3 disabled for the half-load activity, entered from and
       left to full load on consecutive passes
   * - ``backpressure``
     - ``e_ready`` low for the first 1500 cycles, then high. The west port stalls at beat 16(n - 1) of the
       next pass with three passes in flight, and no word is lost or repeated
   * - ``short``
     - back-to-back passes of n = 1, 5 and 6, with the latency checked on every pass
   * - ``gaps``
     - random gaps in ``w_valid``, including a reused slot at n = 1 with beat 1 eight cycles after beat 0
   * - ``config``
     - packets inside each pass (tile mask, ``PASS_LEN``, ``SUB_ID``, ``HIST_CLR``), a packet just before
       a first beat, a refused ``PASS_LEN``, writes to addresses with no register, and ``ERR_CLR`` meeting
       a new error
   * - ``zeromask``
     - a pass with no tile enabled, then a normal pass
   * - ``history``
     - ``HIST_CLR`` during a drain, with no pass in flight and twice before one pass, passes sharing a
       sub-block id, the sweep returning at ``SUB_LAST``, and ``NEXT_FMT`` in both formats
   * - ``specials``
     - NaN, infinity, overflow and flush to zero, n = 1 and n = 255, trailer bit 46, ``st_special`` and
       ``SPECIAL_CLR``
   * - ``reset``
     - a reset of 8 edges in mid-pass and in mid-drain from a random start state, then a beat offered in
       the first cycle after reset, with ``w_ready`` checked against its rise limit
   * - ``latency``
     - the worst cases of the latency rule, including n = 1 with beats 0 to 12 of pass A, 100 idle cycles,
       and then beats 13 to 15 and the first beat of pass B with no gap

.. list-table:: Tile bench runs
   :header-rows: 1

   * - run
     - what it covers
   * - ``random``
     - random operands, accumulators and pass lengths with beats ``BEAT_CYCLES`` or more apart
   * - ``idle_disable``
     - the first beat after a long idle, a tile disabled by the next pass while the current one drains,
       and beats with ``op_en`` low
   * - ``specials``
     - NaN elements and scales, infinities, overflow and flush to zero
   * - ``reset``
     - a reset of 6 edges in mid-pass with ``op_en`` low, from a random start state, then a beat in the
       first cycle after reset
   * - ``backtoback``
     - beats every ``BEAT_CYCLES`` with passes back to back, ``res_valid`` against ``TILE_LATENCY`` and
       accumulator reuse 16 beats later

Each of the following checks fails, and does not skip, when a tool, an input file or a report section
that it reads is missing.

.. list-table:: Project checks outside the sign-off tool
   :header-rows: 1

   * - check
     - what it measures
     - fails when
   * - flat timing
     - static timing across the hierarchy, tile and top netlists with their parasitics, both modes and
       both corners
     - any path violates
   * - scan shift
     - a pattern shifted through every chain in simulation, with the inversions counted
     - a chain is broken or has the wrong length
   * - four-state reset
     - an Icarus simulation from an all-unknown start with a reset of the minimum length
     - any control output is unknown after reset
   * - SLVT share
     - SLVT cells at each level and over the design
     - above 25%
   * - utilization
     - the tile's starting utilization
     - it differs from 52%
   * - skew and insertion delay
     - clock arrival at the top's registers and memories against the tiles' flop arrival, and the
       insertion delay that the integration notes publish
     - more than 30 ps apart
   * - channel widths
     - the gaps between tile instances
     - wider than 10 um
   * - summed IR drop
     - the top's drop at each tile's pins plus the drop inside that tile
     - above 3% on a rail, or a tile instance draws no current
   * - power figures
     - idle and half load against full load, and the gated-flop share, from the three runs
     - idle above 15%, half above 58% or gated share below 90%
   * - spare cells and decaps
     - each level's spare groups in the final database against the record written when they were
       inserted, and the decaps and spare cells in the final netlist
     - a group is missing, incomplete or moved, a spare cell has changed or lost its ties, or a decap
       is in the netlist
