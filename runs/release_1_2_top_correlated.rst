Release 1.2: the top's tree correlated with extraction
======================================================

The release 1.2 top of flow 325daab (*Release 1.2: the top on the signed-off tile*) missed hold by
6.0 ps into the history memory's chip enable at FF, the own 30 ps balance (top flops -16.4 to
+55.7 ps around the tiles' flops at SS, timed flat) and flat setup (-13.6 ps at SS on ``scan_in[5]``
into a tile). This record traces the common cause, then gives the builds that followed, each from
the tree stage on, in the working checkout on the release 1.2 tile's views (``TOP_TILE_POWER_MW`` =
26.21).

The cause: the placement estimate against extraction
----------------------------------------------------

The tree stage pads the register tree to the tiles' flops on the placement estimate. On the routed
top of flow 325daab:

=============================================  ==========  ===========
tiles' flops (pin plus the tile's insertion)   SS          FF
=============================================  ==========  ===========
placement estimate (the tree stage's view)     738.4 ps    457.4 ps
extraction, the tile's clock model             676.9 ps    409.4 ps
=============================================  ==========  ===========

The tile pins arrive 317 to 348 ps at SS extracted against 395 to 403 ps on the estimate. On the
path to ``u_tile_0_0/clk`` the clock port's net read 24.0 fF on the estimate against 15.8 fF
extracted, the trunk's centre net 34.7 fF against 19.7 fF (41.7 ps for its buffer extracted, 57.8 ps
estimated), and the delay buffer's wire 52.6 ps against 41.3 ps. The trunk's 200 um nets carry
0.08 to 0.18 fF/um extracted (``clk_trunk_row0`` on M4: 0.078 fF/um; ``clk_trunk_row2`` on M4 and
M6: 0.176 fF/um) against the 0.17 fF/um of M5 that the estimate uses for clock nets; resistance
agrees (22 ohm/um against 19.3 ohm/um). The register tree's leaves are off too, but less, so each
leaf's arrival less the tiles' flops read 13.4 ps (SS) and 20.2 ps (FF) lower on the estimate than
extracted, on the mean, with standard deviations of 13.9 and 10.5 ps (memories: 18.5 and 25.1 ps).
These figures are from ``make top-tree-correlation`` (``flow/top/tree_correlation.tcl``), which
compares the placement estimate with the route's SPEF on the routed database.

A trial outside the flow lowered the estimate's clock wire capacitance instead: at 0.137 fF/um (the
mean over the extracted clock nets longer than 20 um) the tiles' flops came 20 ps closer, but the
leaves sped up more on the estimate than extracted and the mean error grew to 24.9 ps at SS. The
tree stage therefore keeps the estimate and aims each leaf by the measured offset
(``tree_correlation`` in ``flow/top/tree.tcl``).

The history memory's hold miss had a second part: its clock came out of routing late against its
launching register (+44.9 ps at SS and +39.4 ps at FF against the tiles' flops before the trim). The
global-route repair stages now keep 40 ps more hold at the 13 memory clock pins, set as a clock
uncertainty on those pins for the repair alone (``flow/top/groute.tcl``; the pins also get the
clock's own setup uncertainty, since a pin's uncertainty stands in for the clock's).

Build of flow 371245b: the offset and the memory margin
-------------------------------------------------------

``make top-final`` from the tree stage (route on 12 threads, 64 minutes):

=====================================  ===========================================================
stage                                  result
=====================================  ===========================================================
tree                                   3 balance buffers, 202 pads; registers 727.6 / 446.5 ps
                                       (SS / FF) against the tiles' flops at 738.4 / 457.4 ps and
                                       an aim of 725.0 / 437.2 ps; latest leaf 743.7 ps at SS
groute, regroute                       12 and 12 wire overflows; the regroute's hold repair stopped
                                       at -17.4 ps on ``u_config.sweep_open_q`` (from ``w_type``)
route stage                            16 wire overflows at its global route; 0 violations after
                                       detailed routing; extracted setup -29.6 ps (``w_valid`` into
                                       the ingress, through a 133 ps hold cell), hold -13.6 ps
trim                                   216 of 505 leaves outside 20 ps (162 of them late at SS),
                                       326 Vt swaps, 146 left outside, worst 35.3 ps
ECO                                    setup to +10.8 ps; hold stopped at the first endpoint it
                                       could not mend and left -4.6 ps at FF on four register paths
final stage                            SS setup +11.3 ps; FF hold -4.6 ps; TT hold +11.2 ps
=====================================  ===========================================================

The history memory's chip enable read +40.5 ps of hold at FF (against -6.0 ps). The tree correlation
measured on this route was -18.6 ps (SS) and -24.4 ps (FF), standard deviations 16.5 and 12.8 ps:
with fewer pads in the tree, the estimate's error on the mean grew.

Build of flow 535d232: the ECO passes over an endpoint it cannot mend
---------------------------------------------------------------------

The ECO's hold swaps and hold trades stopped at the worst endpoint when nothing was left to swap
there (``u_config.sweep_open_q``, which needs a delay cell), so the four register paths behind it
were never tried. Each such endpoint is now set aside with its slack, no later swap may take it
lower, and the swaps go on. ECO and final stage again (the global-route stages reran on the changed
file and gave identical databases, so the route stood):

=====================================  ===========================================================
stage                                  result
=====================================  ===========================================================
ECO                                    3 setup swaps, 9 hold swaps (five launching flops to RVT,
                                       -4.6 to +0.9 ps before, +4.7 to +11.3 ps after), 15 in
                                       hold trades; two input paths set aside after their
                                       allowances, ``u_config.sweep_open_q`` -7.2 ps and
                                       ``u_ingress.drain_slot[0]`` -4.3 ps
final stage                            SS setup +9.0 ps, hold +20.9 ps; FF hold +2.8 ps; TT hold
                                       +11.2 ps
=====================================  ===========================================================

Own checks on this build (``make flat-timing``, ``make check-layout``):

=====================  ======  ==============================================================
check                  result  figures
=====================  ======  ==============================================================
flat-timing-func-SS    fail    setup -9.3 ps, ``scan_in[1]`` into ``u_tile_0_0``'s
                               ``scan_in[2]``: the pin's transition is 293 ps and the tile's
                               hold buffer behind it takes 176 ps; two pins over 320 ps
                               (``_15868_/B2`` 331.7 ps, ``_15858_/Y`` 324.1 ps, an AO21x1
                               into a long net between the result memories)
flat-timing-func-FF    fail    hold -6.1 ps (``w_type`` to ``u_config.sweep_open_q``), -3.3 ps
                               (``u_ingress.drain_slot[0]``)
flat-timing-shift-SS   fail    the same two pins over their transition limit
flat-timing-shift-FF   fail    hold -1.3 ps (``u_config.sweep_open_q``)
check-layout           fail    top flops -24.7 to +43.6 ps around the tiles' flops at SS and
                               -5.8 to +37.6 ps at FF (30 ps allowed); tile clock pins 337.2
                               to 368.6 ps at SS
=====================  ======  ==============================================================

The balance improved at SS (+55.7 to +43.6 ps at the late end). The late leaves are the amax block's
gated subtrees (+37 ps at SS after routing): they were already the latest leaves on the estimate,
where the tree's pads loaded the branches above them and took the latest leaf from 729.8 ps before
padding to 743.7 ps after, 18.7 ps after the aim, and their cells were already SLVT when the trim
reached them.

Sign-off of this build (``signoff run signoff/wga_top.toml -j 8``, 2,903 s for ``drc``): SIGNOFF FAIL,
29 checks pass. ``slack`` passes every timing item (setup +9.02 ps at SS, hold +2.83 ps at FF) and
fails only on the pending row of the old hold miss, which nothing fails under any more; the row is
gone. ``electrical`` fails on the two pins above, 331.7 ps and 324.1 ps at SS against 320 ps (TT and
FF pass). ``ir`` 1.109% (VDD) and 1.124% (VSS), ``power`` 365.89 mW, ``clocks`` passes (clock pin slew
37.5 ps at TT, port skew 23.6 ps at SS against 47.15 ps), ``drc``, ``lvs``, ``equiv``, ``frozen`` pass.

Build of flow ffe859a: a second balance pass, scan-input repeaters, a second slew step
-------------------------------------------------------------------------------------

Three changes, each at the cause read above, and the correlation offset from its second measurement
(-18.6 ps at SS, -24.4 ps at FF):

- The tree stage balances and pads a second time when the latest leaf ends more than half a buffer
  after the aim once padded.
- The global-route stages put a repeater on each tile scan input over 100 ps (240 ps stays the limit
  on the other tile inputs): the tile's first cell behind a scan input is a hold buffer whose delay
  grows steeply with its input's transition, which the tile's timing model does not carry (R25).
- The ECO's slew swaps may take a cell a second Vt step.

``make top-final`` from the floorplan stage in a copy of the build (``build/wga_top_n``, renamed
``build/wga_top`` afterwards); its floorplan and placement databases came out byte for byte those
of the build above.

=====================================  ===========================================================
stage                                  result
=====================================  ===========================================================
tree                                   first pass: 3 balance buffers, 132 pads, latest leaf 16.6 ps
                                       after the aim; second pass: a fourth balance buffer (tiles'
                                       flops 738.4 to 762.8 ps at SS), 156 more pads, latest leaf
                                       13.7 ps after the aim; 288 pads in all
groute, regroute                       18 and 16 wire overflows; worst hold 7.2 ps after repair
route stage                            11 wire overflows at its global route; 0 violations after
                                       detailed routing (65 minutes); extracted setup -16.4 ps,
                                       hold -15.0 ps
trim                                   115 of 505 leaves outside 20 ps (216 before), 145 Vt swaps,
                                       54 left outside, worst 41.0 ps
ECO                                    27 setup swaps, 6 hold swaps, 1 hold trade, no pin over the
                                       slew limit; one endpoint set aside
final stage                            SS setup +13.2 ps, hold +17.7 ps; FF hold -1.4 ps; TT hold
                                       +10.3 ps
=====================================  ===========================================================

The miss at FF is one scan link, ``u_collect.mask_q[0]/QN`` straight to the ``SI`` pin of
``u_collect.gen_tile[2].data_q[0]``, with no cell between them: the launching register's leaf
(behind the mask clock gate) and the capturing one's (behind a collection clock gate) arrive 62 ps
apart at FF, each inside the trim's 20 ps window on its own side of the tiles' flops, and both flops
are already RVT. The global-route stages had left that link above their 25 ps margin.

Own checks on this build:

=====================  ======  ==============================================================
check                  result  figures
=====================  ======  ==============================================================
flat-timing-func-SS    pass    setup +4.6 ps (into a tile +25.1 ps, out of a tile +30.6 ps);
                               no pin over its transition limit
flat-timing-func-FF    fail    hold -1.4 ps, the scan link above (the input paths to
                               ``u_config.sweep_open_q`` and ``u_ingress.drain_slot[0]`` pass)
flat-timing-shift-SS   pass    no pin over its transition limit
flat-timing-shift-FF   fail    hold -1.4 ps, the same link
check-layout           fail    top flops -39.9 to +26.7 ps around the tiles' flops at SS (30 ps
                               allowed), -9.2 to +23.7 ps at FF (passes); tile clock pins 362.1
                               to 391.6 ps at SS; SLVT share 6.84% (top), 14.76% (chip)
check-spares-top       pass
=====================  ======  ==============================================================

The balance moved from its late end (+43.6 ps) to its early end: after the trim no leaf is more than
20 ps late at SS and 54 are more than 20 ps early. The worst two, ``clkbuf_leaf_50_clk_regs`` and
``clkbuf_leaf_51_clk_regs``, came out of routing 76 ps early at SS (26 ps at FF), and the trim's
slower twins took them to -41 ps.

Sign-off of this build (``signoff run signoff/wga_top.toml -j 8``, 2,607 s for ``drc``): SIGNOFF FAIL,
30 checks pass. ``slack`` fails only on the scan link above, hold -1.43 ps at FF in both modes (1 of
16,004 endpoints), with setup +13.22 ps at SS. ``electrical`` passes (no pin over 320 ps), ``clocks``
passes (clock pin slew 39.4 ps at TT, port skew 23.5 ps at SS against 47.15 ps), ``ir`` 1.084% (VDD)
and 1.109% (VSS), ``power`` 366.05 mW, ``drc``, ``lvs``, ``equiv`` and ``frozen`` pass. The pending
row for the miss went in after this run had read the list, so its verdict is FAIL rather than OPEN;
``signoff run signoff/wga_top.toml --only slack`` afterwards reads ``slack`` as open.
``make power-ratios`` passes (idle 4.4% of the standard cells' full-load power, half load 55.0%,
95.7% of flops gated), and ``make check-ir-sum`` gives 1.523% (top 1.109%, tile 0.414%).

``runs/wga_top_release_1_2_correlated.png`` is this build's final layout with its spare groups labelled,
drawn by its final stage (``flow/top/picture.tcl``).

Correction: this record first gave the ffe859a build's global-route overflows as 11 (groute), 18
(regroute) and 16 (route stage). Its logs (``groute.log``, ``regroute.log`` and ``route.log``, each
"Total wire overflow") read 18, 16 and 11; the table above now gives those.
