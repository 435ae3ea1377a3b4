Design review
=============

The architecture plan was reviewed against the requirements by reviewers who had no part in it, and this
table keeps the result. Rows R11 to R13 come from a second review of the plan, R14 from the first bench runs,
R16 from the clock gating of the memories, R17 to R22 from a review of the top's padded register tree
and its new power grid and feed, given the specification and the two changes only, R24 and R25 from the
fourth run's failing balance and flat timing checks, R23 and R26 from a review of the reset table and
the clock trim, given the same way, and R27 to R31 from a review of the changes for release 1.2 (spare
cells, decaps, the tile's slew ECO, the top's drop and its global route).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - finding
     - failing case
     - severity
     - fix in the design
     - covered by
   * - R1
     - The tile's root clock gate starts closed after idle, so T0 misses the first beat. A tile that the
       next pass disables freezes with ten beats of the current pass inside, and a reset with ``op_en``
       low reaches nothing below the gate.
     - high
     - T0 banks, the valid pipeline and the tile's reset register sit above the root gate. The root
       enable register loads reset, ``op_valid`` and ``op_en``, or any stage valid, and the stage valids
       carry no ``op_en`` term.
     - tile run ``idle_disable`` (the first beat after 800 idle cycles, and passes with ``op_en`` low
       that start while the previous pass drains), top runs ``config`` and ``backpressure`` (a pass with
       six tiles disabled right behind a pass with all twelve), top run ``reset`` (a reset in mid-pass
       while no beat is taken), and the tile's four-state reset check (``check-reset-tile`` in
       ``checks/checks.mk``), which resets from an all-unknown start with ``op_valid`` and ``op_en`` low
       and requires ``res_valid`` known in each of the 100 cycles after reset
   * - R2
     - With back-to-back passes at n = 7, the next pass takes the staged sub-block id before the
       finishing pass updates its history, so that amax lands in the wrong entry. With ``e_ready`` low
       over four passes, or at n = 1 back to back, a trailer carries the amax and scale of a later pass.
       At a mask change the W0 banks miss the first beat.
     - high
     - A descriptor for each slot (sub-block id, format, tile mask, history clear) is written at the
       pass's first beat. Collection, amax and egress index by slot, ``op_en`` travels with each beat,
       and the W0 bank enables at a first beat use the staged mask.
     - top runs ``workload`` (a sub-block sweep over eight passes of n = 7 back to back), ``short``
       (passes of n = 1 back to back in a sweep), ``backpressure`` (``e_ready`` low for 1,500 cycles
       over a sweep of n = 2 passes), ``history`` (``HIST_CLR`` inside a pass reaches only the next
       pass) and ``config`` (the mask from half to full and back on consecutive passes, and a packet
       right before a first beat). Every trailer is compared bit-exactly with the model
   * - R3
     - At power-up with ``rst_n`` low for 4 cycles, every gate enable is 0, so the gated flops that have a
       reset never see an edge.
     - high
     - Every gate enable that covers flops with a reset also takes the registered reset. The minimum
       reset lengths (8 edges at the top, 6 at the tile) are derived in the specification.
     - top run ``reset`` and tile run ``reset``, with resets of the minimum length (8 and 6 edges) at
       the start, in mid-pass and in mid-drain, in two-state simulation from a start of zeros, and the
       four-state reset checks (``check-reset-top`` and ``check-reset-tile`` in ``checks/checks.mk``),
       which start every flop and memory word unknown and require every control output known in the 100
       cycles after a reset of the minimum length. Not yet covered by a standing check: the netlists,
       since an RTL simulation is optimistic where an ``if`` reads an unknown. A single netlist run by
       hand (*Own checks on the routed tile and the globally routed top*, section Four-state reset)
       agreed with the RTL, and the sign-off's gate-level runs from random starts will cover them
   * - R4
     - At n = 1 with a reused slot and beat 1 eight cycles after beat 0, the egress reads accumulator 1
       one cycle before it is written and sends the old pass's word.
     - high
     - Each slot counts its drained accumulators, and the egress reads accumulator j only when the count
       exceeds j. The trailer waits for the slot's amax and scale.
     - top runs ``gaps`` (gaps of up to 20 cycles in front of beats of n = 3 passes, then passes of
       n = 1 in reused slots with beat 1 eight cycles after beat 0, with random ``e_ready``) and
       ``latency`` (passes of n = 1 in reused slots with beat 8 held back 50 cycles and beat 15 held back
       30 and 100 cycles, ``e_ready`` high). An early read sends a wrong word, which fails the bit-exact
       compare. Both runs fail on a copy of the RTL whose egress does not wait for the drained count
   * - R5
     - With a tile mask of zero no tile sends ``res_valid``, so the pass never completes. The four slots
       fill and ``w_ready`` stays low, which also blocks the packet that could fix the mask.
     - high
     - The top makes the drain strobes from a 13-stage copy of the beat control, writes +0.0 for
       disabled tiles and sets error flag 0 when an enabled tile disagrees with a strobe.
     - top run ``zeromask`` (passes of n = 2 and n = 1 with no tile enabled, each followed by a normal
       pass, with 96 words of +0.0, a trailer with amax 0 and ``st_error`` low throughout). Error flag 0
       itself can't be raised from the pins of a correct design, so its setting path is not covered
   * - R6
     - Back-to-back passes at n = 6 fall one word further behind with each pass, so the seventh sees a
       latency of 23 cycles. At n = 1 it reaches 98.
     - high
     - Beat 16(n - 1) is accepted only when at most 20 older words are unsent, decided one cycle ahead.
     - top runs ``short`` (back-to-back passes of n = 1, 5 and 6) and ``latency``, where the bench fails
       a pass above 22 cycles and a beat 16(n - 1) taken with more than 20 older words unsent.
       ``workload`` prints a worst latency of 17 cycles
   * - R7
     - A 63 um north band has 984 M6 tracks, too few for all 1,056 activation wires. Over row 0 they
       would take 1,344 of 1,406 tracks (96%), with no room left for the straps to the tiles' M5
       supply pins.
     - high
     - The activation wires are spread over the north band and the three row bands, 264 in each, and turn
       onto M7 over their column. M6 stays at about 40% or less at every cut, and the west pins are
       ordered to match.
     - the top's global route of the placement (``make top-grt``, record *Top fences, clock tree and
       global route*, section Congestion at the west cut): M6 uses at most 22.4% of its free tracks over
       the row bands and the north band at every cut, with the use of M2, M4 and M6 at the west cut and
       the router's congestion map (all layers; ``runs/wga_top_grt_congestion.png``). The routed top has
       0 router markers (same record, third run)
   * - R8
     - A sub-block sweep with one packet per pass at n = 7 gives 384 x 112 / 113 = 380.6 MACs per cycle.
     - medium
     - ``SUB_STEP`` advances the sub-block id at each pass start, so a sweep needs no packet between
       passes.
     - top run ``workload``, a sweep with ``SUB_STEP`` = 1 and a single packet in front, which prints
       ``FIGURE macs_per_cycle 384``. The bench prints the figure and doesn't fail below 384
   * - R9
     - The history memory is 84 um tall, more than the north band, so it would reach down over the upper
       stack of result memories.
     - low
     - The east strip is filled from the north-east corner down with the history memory, three result
       memories, the egress window and three result memories.
     - the top's floorplan stage (``flow/top/floorplan.tcl``), which stops with an error when a macro
       reaches outside the die or overlaps another. It passed in the floorplan used for the top's trial
       placement and global route. It is not yet part of ``make ci``, which builds only the top's
       synthesis
   * - R10
     - Counted from the clock pin with 350 ps of insertion delay, the status outputs arrive at 449 ps
       against a budget of 415 ps.
     - not a fault
     - No change. Port budgets count from the mean clock arrival at the port registers, which the chip
       balances. The top's registers stay within 30 ps of that arrival, and the integration notes publish
       the insertion delay.
     - the top's full sign-off run on its final layout (flow 2560199, *Top fences, clock tree and global
       route*, section ECO, final stage and the full sign-off run): its clocks check judges the port
       registers against their mean arrival and passes that item, and its slack check times the status
       outputs from that arrival (they meet; the misses are elsewhere). The plan's balance is not met:
       the layout check (``check-layout``) puts the top's flops from 90.3 ps before to 64.7 ps after the
       tiles' flops at SS, against 30 ps, and that is an open item
   * - R11
     - A packet accepted at edge 0 and a pass's first beat at edge 1 would meet gate enables loaded from
       registers a cycle earlier. The W0 activation banks would then follow the old tile mask and the
       ``w_ready`` decision the old ``PASS_LEN``.
     - high
     - ``w_ready`` is held low for the two cycles after each accepted packet.
     - top run ``config``
   * - R12
     - At ``PASS_LEN`` = 1, pass A sends beats 0 to 12, waits 100 cycles, and then beats 13 to 15 arrive
       together with pass B's first beat. Only 19 of A's words are unsent, so the 20-word rule admits B,
       whose first word then comes out after 33 cycles.
     - high
     - Beat 16(n - 1) also waits until every older pass has all of its results in the result memories
       and its trailer ready.
     - top run ``latency``
   * - R13
     - The top's IR analysis would carry no current for the twelve tiles, which hold 95% of the cells, and
       so would report far too little drop.
     - high
     - The power that each tile draws in its routed run is applied at that instance's supply pins in
       the top's analysis. A project check fails if any tile instance draws no current.
     - the top's sign-off run (flow 2560199, *Top fences, clock tree and global route*, section ECO,
       final stage and the full sign-off run): its power and ir checks count each tile copy with the
       8.899 mW of the tile's own run (187.2 mW for the top in all), and the drop at the tiles' supply
       pins is part of its figure (5.69% VDD, a fail). ``make check-ir-sum`` adds the two levels (6.12%,
       a fail). The project check that would fail on a tile instance without current was not written:
       sign-off applies the tiles' power itself
   * - R14
     - The plan expects east back-pressure to fill all four slots. With the latency rule of R6, beat
       16(n - 1) of a pass waits while more than 20 older words are unsent, so a fourth pass can never
       start behind three waiting ones, and a test that waits for four slots never ends.
     - low
     - No change to the design. The specification now states that back-pressure stops the west port at
       that beat with at most three passes in flight. The fourth slot is kept as planned.
     - top run ``backpressure``, which requires the stall at that beat with three passes in flight
   * - R15
     - The first top RTL made ``st_busy`` and the unsent-word count from ``w_valid`` in one cycle, and
       placed the flops in the north band and the east strip. At placement these paths missed 943 ps by
       up to 570 ps, since the pin and the flop lie about 450 um apart.
     - high
     - Every signal between the west strip, the east strip and the north band now runs from a register
       to a register. The status outputs follow their events by three cycles instead of one, and the
       specification says so. Latency and throughput are unchanged.
     - top trial placement (*Top trial placement and the registered crossings*, section Fix) and every
       top bench run
   * - R16
     - Pass P disables tiles 0 and 1 and pass P + 1 enables all twelve, at n = 1 with ``e_ready`` high.
       Beat 0 of P + 1 is let in with 20 of P's words unsent, so its writes to memory 0 fall while P is
       still being sent. A memory clock held off for the whole of P drops those writes, and P + 1
       sends stale words.
     - low
     - The memory clocks are gated per port and per access from each slot's own mask. A write opens
       the gate at a drain strobe of a pass that enables the memory, and a read when the egress slot's
       mask enables it. No gate is held off for a whole pass.
     - top run ``backpressure`` (a mask change between passes in flight under back-pressure, compared
       bit-exactly)
   * - R17
     - The leaves were padded at SS alone. A leaf driven by a clock gate or a long wire scales otherwise
       from SS to FF than the pads and the tiles' trees (an ICGx1 into 13 fF takes 80.5 ps at SS and 38.2
       ps at FF), so at FF the registers spread from 18.5 ps before to 29.1 ps after the tiles' flops,
       1 ps inside the 30 ps window, on placement parasitics.
     - medium
     - After a first round at SS, each leaf gets the number of extra pads (none to two) that leaves the
       smaller of its errors at SS and FF. The fourth run's tree stage then reads 14.7 ps before to
       19.2 ps after at SS and 13.3 ps before to 19.6 ps after at FF.
     - ``check-layout`` (judges 30 ps at SS and FF) on the fourth run's final layout
   * - R18
     - The memories aimed 25 ps before the tiles' flops with 11 ps of tolerance, so a memory at 36 ps
       early passes the rule and fails the 30 ps window, more so at FF.
     - medium
     - The memories aim 10 ps early; at the tree stage they arrive 2 to 21 ps early at SS and 8 to 17 ps
       early at FF.
     - ``check-layout`` on the fourth run's final layout, which counts the memory clock pins
   * - R19
     - A memory's clock gate driving its macro's clock pins itself sees 25 fF a pin: the history memory's
       pin read 256 ps of slew at SS, against 60 ps at TT and beyond the macro's slew table.
     - high
     - A BUFx12 goes behind every memory clock gate that drives macro pins itself, and becomes the
       leaf that is padded.
     - sign-off ``clocks`` (clock-pin slew) and ``electrical`` on the fourth run
   * - R20
     - The feed requirement (points on M9 on a 20 um pitch) names no layer or voltage that an integrator
       can build to, and the block's M8 and M9 are closed by supply straps (1 um gaps), so no chip wire
       can cross the block there. The block takes the whole 3%, which leaves the chip grid no share.
     - high
     - The integration notes state the pitch as the density at which the chip's grid must tie to the
       block's M9 straps, that M8 and M9 are closed to chip routing, and that the chip's own drop to the
       tie points comes on top of the block's 3%.
     - the integration notes (Power); sign-off ``ir`` fed at those points
   * - R21
     - The sign-off drop analysis draws each tile's current from the middle of each pin strap, which
       overstates the drop in the tile's M5 about 30 times against the current spread along the strap:
       about half of the top's figure is a drop that the tile does not have, and it is what forces the
       20 um feed on the chip.
     - medium
     - None in the design, since the figure errs on the safe side. The IR trials record the share, and
       the pending list and *Orangelotus-WGA* (section What is closed and what is open) say that the
       top's figure rests on this model.
     - *Top IR trials at full load*
   * - R22
     - The specification gives the memories 10.2 mW in all for the analysis, while the sign-off analysis
       adds those figures to the macros' own Liberty power.
     - low
     - The specification says that the figures are added to the Liberty power of each macro.
     - sign-off ``ir`` on the fourth run

   * - R23
     - The specification's reset table started the tiles' edges at the top's second edge and left out the
       copies of the reset register in the strip modules, which load at the same edge as the tiles'
       copies and hold the collection in reset through edge N + 2. The count of 8 was right only because
       the two errors cancel.
     - low
     - The table counts both copies. A reset of N edges needs N >= 7 with the tile's 6, and the
       interface keeps 8. On copies of the benches, the top's ``reset`` run passed at 3 edges and failed
       at 2, and the tile's at 2 and 1, so both minimums hold margin.
     - top run ``reset`` and tile run ``reset`` at 8 and 6 edges, ``check-reset-top`` and
       ``check-reset-tile``
   * - R24
     - The register tree is padded on the placement estimate, whose error from leaf to leaf (standard
       deviation 11 ps, range 66 ps at SS) is larger than the 30 ps window allows, and against the
       timing model's step-input insertion, which puts the tiles' flops 21 ps early at SS. The fourth
       run's flops lay 44.8 ps early timed flat.
     - high
     - The tile publishes its insertion against the clk pin's transition, and a trim stage after
       detailed routing moves every leaf more than 20 ps from the tiles' flops on the extracted routes,
       by Vt swaps on the cells that clock that leaf alone and delay buffers. The layout check judges
       the balance timed flat.
     - ``check-layout`` on the fifth run's final layout
   * - R25
     - The tile's timing models hold scalar constraints and clock-to-output arcs written at a step input,
       and no transition limit at their pins. A slow transition that the top delivers into a tile costs
       time that only flat timing sees (scan_in into tile 0_0: +34.3 ps in the top's timing, -35.6 ps
       flat) and breaks the limit of the tile's first cell (359 ps against 320 ps), which no sign-off
       check reads.
     - high
     - Flat timing fails on any pin over its transition limit. The ECO buffers tile inputs over 240 ps
       (with new cells) and keeps room for the port reference's move and the tile clock's delay behind
       its model. A model written with the derates and the top's transitions moved the worst constraint
       by 1.6 ps only, so paths into the tiles need an allowance too (not done).
     - ``make flat-timing`` on the fifth run's final layout
   * - R26
     - sta does not count a register file's write clock as a register clock pin, so the balance checks
       judged 7 memory clock pins instead of 13 and could miss a late write clock.
     - medium
     - The checks take the memory clock pins by name.
     - ``check-layout`` on the fifth run's final layout
   * - R27
     - Spare flops with their clock pins tied would be registers without a clock. With the clock pins
       of a tile's 32 spare flops tied low, the sign-off ``constrained`` check fails at both levels, and
       so does the early sign-off of the placed tile. Leaving the clocks until a fix needs a flop is no
       better: hanging a spare flop on a leaf of the built tree adds about 4 fF to it, 2 to 5 ps on a
       leaf at SS, against a few ps of setup slack and a balance that stands at +28.9 ps of its 30 ps.
     - high
     - The spare flops' clock pins join ``clk`` before the tree is built, so they are sinks that the
       tree builds and balances with the other flops. D, SE and SI are tied low.
     - ``signoff run --early`` on the placed tile, and the sign-off ``constrained`` check at both
       levels. A copy with one spare clock tied low is not run, because the project does not test the
       sign-off command's checks
   * - R28
     - The top's route stage leaves overflow in its global route (157 in release 1.1). In the first
       routes of the top it lay mostly at the top of row 0 over columns 0 and 1, where the activation
       wires turn down onto M7. The obvious cures move the published west pins: another pin order,
       another share of activation wires in each band or a taller north band each move ``w_data``
       pins. The release 1.1 LEF is the published abstract, and the 425 ps input budget rests on the
       feeder abutting those pins.
     - high
     - The pins and the outline stay as they are, and the fix works behind the pins: where the columns
       turn onto M7, and in the straps and layer margins of the north band over columns 0 and 1, which
       also gets no spare group.
     - the route stage's global route, which must end with 0 overflow, and the sign-off ``frozen``
       check, which holds the pins, the pin order and the outline to release 1.1's start DEF
       (``signoff/wga_top.start.def``). ``flow/top/frozen_start.py`` writes that DEF from the final
       database of commit 4a37809. The check needs placed cells in its start besides the pins, so the
       DEF keeps the placed cells and drops fill and nets
   * - R29
     - The tile's slew ECO split two nets that it named (``_00189_`` and ``_03172_``) with buffers at
       fixed coordinates. A new placement moves their loads and detours other nets, and the plan still
       buffers the old nets at the old places without complaint. Without a working ECO the route had 21
       pins over 320 ps (worst 555.5 ps), so ``electrical`` fails hours into an otherwise clean build.
     - medium
     - The ECO finds its nets by query, as the nets still over the limit after the Vt swaps. It groups
       the far loads of each net, places each buffer from its loads and driver, and writes every split
       to ``reports/eco_splits.txt``. Nothing depends on a net's name or a cell's position from an
       earlier build.
     - the tile's ``electrical`` and ``routing`` checks in a clean ``make signoff`` of the 1.2 build,
       and that build's split report
   * - R30
     - The spare cells' outputs are open and have no parasitics. The tile's hand-off read-back requires
       0 unannotated drivers in the SPEF, so it fails on the 224 open spare outputs of each tile.
     - medium
     - Both read-backs judge loaded drivers only, as the top's already did. A driver without parasitics
       passes only when its net has no load.
     - ``make handoff`` on the 1.2 build, and the tile read-back on a copy with a planted loaded net
       without parasitics, which must still fail
   * - R31
     - The top's drop leaves no room for a tile that is closed again. VDD reads 2.4921% against 2.5%,
       and a tile at 26.05 mW instead of 25.97 mW fails the top's ``ir``. The kit's decaps also have no
       Liberty view, so decaps kept in ``final.v`` break the link of the hand-off.
     - medium
     - Room in the top's drop is regained at its cause before the tile is closed again. The tile offers
       supply pin shapes where the top's M6 straps cross its M5 straps, so the top's analysis no longer
       draws the tile's current along the M5 (finding R21). The tile's full-load power is recorded, and
       the power that the top assumes for each tile is kept equal to it. Decaps are physical-only and
       left out of every netlist.
     - the top's ``ir`` check and ``make check-ir-sum`` on the 1.2 build, and the spare checks
       (``check-spares-tile`` and ``check-spares-top``), which fail when a final netlist holds a decap

A run named here is the one that must show the fix. Whether it passes is recorded with the runs.

The review of release 1.2 also checked the following and found them sound:

- Gate-level and four-state simulation. A spare flop's output drives nothing, and the four-state reset
  check runs on the RTL, which has no spare cells.
- Scan shift. The chains are stitched before the spares are inserted, so no spare flop is in a chain.
- LVS, with the spares' inputs tied and their outputs open.
- The SLVT share, which can only fall, since every spare cell is LVT.
- The gated-flop share, which stays above 90% even with every spare flop counted as ungated.
- Area. A group takes about 2 um2, so the tile's 16 groups cost 0.4 points of its utilization.
- The channels and the size check, which do not change. No group sits in a channel, and spare cells are
  counted apart from the synthesized cells.
