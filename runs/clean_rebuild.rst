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

Not run: the top's flow, the top's sign-off and the own checks from the clean checkout. From the
stage times we estimate a full clean ``make signoff`` at about 6 hours with the flow of commit 71457b1
(one detailed route at the top, the tile's sign-off beside the top's flow) and 7.5 hours with the ECO's
new cells, which route the whole die a second time.
