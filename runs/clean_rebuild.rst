Rebuild from a clean checkout
=============================

``make signoff`` was started in a fresh clone of commit 0e5fa51 with an empty ``build/`` (a link to an
empty folder), on eight threads for routing as the makefiles pin them, beside the fifth top run. It was
stopped on purpose once the tile's sign-off had ended (09:11 to 11:02 UTC), before the top's flow: that
commit's top flow has no trim stage, and its detailed route (22 GB) would have run beside the fifth
run's trim and ECO routes on a 47 GB machine.

The tile rebuilt exactly. Against the build that signed off (flow 257c1cd):

.. list-table::
   :header-rows: 1

   * - file
     - against the signed-off build
   * - ``final.v``
     - identical
   * - ``views/wga_tile_slow.lib``
     - identical
   * - ``views/wga_tile.lef``
     - identical
   * - ``final.spef``
     - identical but for its ``*DATE`` line

``signoff run signoff/wga_tile.toml -j 8`` then ended in SIGNOFF PASS wga_tile (27 checks, 473 s), with
the same figures as the recorded run::

   figures: ... synth_cells=26583 die_area_um2=7890.8 core_area_um2=7511.7 cell_area_um2=4347.8
   wire_length_um=2.0258e+05 power_mw=25.972 period_ns=0.943 setup_slack_ns=0.002345
   hold_slack_ns=0.002027 timed_endpoints=15680 exceptions=2 excepted_endpoints=0 die_aspect=1
   SIGNOFF PASS wga_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The tile's flow took 1 h 42 min from synthesis to its views, most of it in detailed routing.

Reading the makefiles for this run showed that the route and ECO stages' thread count (a target
variable) passed to every stage that they need, so a clean build would have run the top's tree and
global-route stages on eight threads where the fourth run had used four. The counts are now pinned
per stage with ``private`` (commit d7fd5df).

That rebuild did not run the top's flow, the top's sign-off or the own checks; the full run below did.

Full ``make signoff`` from a clean checkout (commit 4c7e899)
------------------------------------------------------------

``make signoff`` ran in a fresh clone of commit 4c7e899 with ``build/`` a link to an empty folder and an
empty HOME, on this machine, from 14:57:41 to 18:49:21 UTC: 3 h 51 min (13,900 s). It rebuilt both
levels, ran the sign-off command at each level and every own check, and ended with
``make signoff failed: flat-timing`` (exit 2), since flat timing still misses hold by 0.8 ps.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - tile flow, synthesis to views
     - 16:42:31 (1 h 45 min)
     - netlist, Liberty and LEF identical to the signed-off tile's
   * - tile sign-off, beside the top's flow
     - 16:48:24 (351 s)
     - SIGNOFF PASS wga_tile, 27 checks, the same figures as its recorded run
   * - top flow, synthesis to GDS
     - 17:52:34 (1 h 10 min, 62 min of it in the route stage)
     - ``cts.odb``, ``regroute.odb``, ``route.odb`` and ``eco.odb`` identical to the sixth run's
       (*Top sixth run: flat allowances before the one detailed route*)
   * - top sign-off, with the own checks beside it
     - 18:49:14 (3,307 s)
     - SIGNOFF PASS wga_top, 29 checks
   * - own checks
     - 18:49:21
     - reset (tile, top), scan (tile, top), layout, mutant 26, gated flops, power ratios and the summed
       drop pass; flat timing fails at FF (-0.8 ps)

Sign-off figures of the top::

   setup/func/SS  +3.821 ps, w_type to u_ingress.unready_q[3]
   hold/func/SS   +1.309 ps, u_config.reset_q to u_config.first_q[2] (SI), the worst corner
   power          363 mW at TT on the full-load run
   drop           VDD 2.4921%, VSS 2.3284% (at most 2.5%)
   electrical     0 pins over; worst slew _16509_/C1 316.8 ps at SS (at most 320 ps)
   clocks         port skew 21.2 ps at SS (at most 47.15 ps); clock-pin slew 31.6 ps at TT
   routing, drc, lvs  0 violations, 0 shorts, 0 opens; the deck's 258 rules pass

Own checks: flat balance -17.3 to +28.9 ps at SS and -6.3 to +24.7 ps at FF (pass), SLVT share 7.04%
at the top and 14.96% for the chip, power ratios 4.2% idle and 54.9% half on 357.4 mW (pass, 95.7% of
50,721 flops gated), summed drop 2.92% (pass), flat setup +4.6 ps at SS (pass), flat hold -0.8 ps at FF
at ``u_ingress.blocks_left_q[1]`` (fail), both shift runs pass.

Three things about this run are stated plainly:

- The clone stood where the sign-off command finds no locked copy of the limits beside it, so its
  ``lock`` check had nothing to compare and reported N/A at both levels; ``signoff lock`` in the working checkout passed (0 of 2
  locked files missing or changed).
- ``make signoff`` runs the sign-off command without ``--record``, so ``runs/signoff.csv`` holds no row of
  this run; its figures are the ones above, from ``build/signoff/wga_top/report.json`` of the clone.

After the build
---------------

- ``make handoff`` in the same clone built every hand-off view and read each one with the tool that
  would consume it (``read_views``, ``read_gds``, ``read_netlist`` in both modes, ``read_tile_netlist``
  passed), in 191 s.
- The release runs were made in the working checkout (commit 88b584e, whose sources and flow equal
  4c7e899's), on its build folder: the tile's files there are identical to the clean build's, and the
  top's final database, DEF, synthesized and final netlists are identical, its SPEF identical but for
  the ``*DATE`` line; its GDS, written by the same final stage from the same database, differs in its
  bytes and was not compared further. ``signoff run signoff/wga_tile.toml --release`` ended in
  SIGNOFF PASS wga_tile (28 checks, ``lock`` among them). ``signoff run signoff/wga_top.toml --release --out build/release_top -j 9``
  ended in SIGNOFF PASS wga_top (30 checks, ``lock`` and ``levels`` among them, 3,151 s), with the
  same figures as the clean build's sign-off.

Full ``make signoff`` from a clean checkout (commit 4a37809)
------------------------------------------------------------

Commit 4a37809 adds the ECO's hold trades (*Top sixth run: flat allowances before the one detailed
route*, section Hold trades). ``make signoff`` ran in a fresh clone of it with ``build/`` a link to an
empty folder and an empty HOME, from 21:26:11 to 01:03:36 UTC: 3 h 37 min (13,045 s). It ended in
``make signoff passed`` (exit 0).

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - tile flow, synthesis to views
     - 22:53:36 (1 h 27 min)
     - netlist, Liberty and LEF identical to the signed-off tile's
   * - tile sign-off, beside the top's flow
     - 22:59:23 (345 s for its longest check)
     - SIGNOFF PASS wga_tile, 27 checks, the signed-off tile's figures
   * - top flow, synthesis to GDS
     - 00:06:26 (1 h 13 min, 48 min of it in the route stage)
     - ``regroute.odb``, ``route.odb``, ``trim.odb``, ``eco.odb``, ``final.odb``, ``final.def`` and
       ``final.v`` identical to the working checkout's build of the same commit, ``final.spef`` identical
       but for its ``*DATE`` line
   * - top sign-off, with the own checks beside it
     - 01:03:29 (3,418 s for its longest check)
     - SIGNOFF PASS wga_top, 29 checks
   * - summed drop, the last own check
     - 01:03:36
     - every own check passes

Sign-off figures of the top::

   setup/func/SS  +4.514 ps, w_type to u_ingress.descriptor_open[2]
   hold/func/FF   +3.253 ps, u_amax.gen_level3[1].pair_q[11] to u_amax.level4[11], the worst corner
   hold/func/SS   +8.628 ps, u_config.reset_q to u_config.first_q[2] (SI)
   power          363 mW at TT on the full-load run
   drop           VDD 2.4921%, VSS 2.3284% (at most 2.5%)
   electrical     0 pins over; worst slew _16509_/C1 316.8 ps at SS (at most 320 ps)
   clocks         port skew 21.2 ps at SS (at most 47.15 ps); clock-pin slew 31.6 ps at TT

Own checks, all passing:

==========================  ==================================================================
check                       result
==========================  ==================================================================
flat timing, func           setup +4.6 ps at SS, no pin over its transition limit; hold +2.0 ps
                            at FF
flat timing, shift          setup passes at SS, hold +2.0 ps at FF
layout                      balance -17.3 to +28.9 ps at SS and -6.3 to +24.7 ps at FF; SLVT
                            7.07% at the top (7.04% before the trades) and 14.96% for the chip
scan shift                  4 tile chains and 24 top chains, no wrong bit
four-state reset            tile and top pass
mutant 26                   proved harmless by k-induction
gated flops                 95.7% of 50,721
power ratios                357.4 mW full, idle 4.2%, half 54.9%
summed drop                 2.92% (VSS, against 3%)
==========================  ==================================================================

The clone again had no locked copy of the limits beside it, so the sign-off command's ``lock`` check
reported N/A at both levels; ``signoff lock`` in the working checkout passes. ``make signoff`` runs
without ``--record``, so ``runs/signoff.csv`` holds no row of this run.

After the build
^^^^^^^^^^^^^^^

``make handoff`` in the same clone built every hand-off view and read each one with the tool that would
consume it (``read_views``, ``read_gds``, ``read_netlist`` in both modes, ``read_tile_netlist`` passed),
in 167 s.

The release runs were made in the working checkout at commit 83d9f96 (sources and flow equal to
4a37809's) on its own build of that commit, whose files are identical to the clean build's as listed
above: ``signoff run signoff/wga_top.toml --release -j 6`` ended in SIGNOFF PASS wga_top (30 checks,
``lock`` and ``levels`` among them, 3,609 s) with the figures above, and ``signoff run
signoff/wga_tile.toml --release -j 4`` in SIGNOFF PASS wga_tile (28 checks, 646 s).

The signed-off figures were then recorded with ``signoff run signoff/wga_top.toml --record -j 8`` in
the working checkout at commit f619c76 on the same build: SIGNOFF PASS wga_top (29 checks, 3,895 s),
its figures written to ``runs/signoff.csv``.
