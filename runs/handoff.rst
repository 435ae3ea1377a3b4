Hand-off views on the third run
===============================

``make handoff HANDOFF_TOP=build/top_run3 HANDOFF_DIR=build/handoff_test HANDOFF_UPSTREAM=`` built the
views from the third top run's final database (flow 2560199) and the signed-off tile in 201 s (commit
6e7835b): the top's LEF and GDS, its timing models at SS, FF and TT (one session each, 32 to 44 s and
1.9 to 2.3 GB), both netlists, the SPEF of each level and the mode SDCs. Each view was then read once:

- OpenROAD placed one ``wga_top`` from the LEF in a small test design and linked the three models
  (``LEF: wga_top 450.144 x 345.600 um, 1975 pins``; each model has the LEF's 1,975 pins);
- KLayout read the GDS (196 cells, 12 tiles, 7 memories, extent equal to the LEF's);
- sta linked the top netlist with the tile's models and the memories, read the SPEF and each mode's SDC
  (30,774 instances, 1,973 ports), and the tile netlist with its SPEF (30,749 instances).

The target failed as it should on a truncated copy of the fast model
(``[ERROR STA-0164] ... wga_top_fast.lib line 23362, syntax error``). Not shown failing: the SPEF, SDC,
pin-match and instance-count readers. The default path, which first brings the tile's views and the
top's final stage up to date, was not run, and the views of the fourth run were not built.

Hand-off views on the fifth run
-------------------------------

``make handoff HANDOFF_UPSTREAM=`` on the fifth run's final database (flow 71457b1) and the signed-off
tile passed every reader: OpenROAD placed ``wga_top`` from its LEF (450.144 x 345.600 um, 1,975 pins)
and linked the three models, KLayout read the GDS (215 cells), and sta linked the top netlist (33,520
instances, 12 tiles, 7 memories, 1,973 ports) in both modes and the tile netlist (30,749 instances). The
steps took 185 s together.

Parasitics of loaded drivers only
---------------------------------

The tile's read-back required every driver to have parasitics, and the top's let a driver without them
pass when its net has no load. Release 1.2 leaves the outputs of the spare cells open, so they have no net
and no parasitics. Both read-backs now call ``check_driver_parasitics`` (``flow/handoff/parasitics.tcl``),
which reads ``report_parasitic_annotation -report_unannotated`` and fails on any listed driver whose net
has a load (an input pin or an output port), fully or partly unannotated. It also fails when the report's
counts cannot be read or do not match the names listed. A name that sta cannot find counts as loaded.

We tried it on copies of the release 1.1 tile's netlist and SPEF. One group of spare cells from the tile
trial was added to the netlist (open outputs, inputs on its tie nets, flop clocks on ``clk``), with short
star networks for the two tie nets and the two clock pins added to the SPEF by hand.

.. list-table::
   :header-rows: 1

   * - copy
     - unannotated drivers
     - old read-back
     - new read-back
   * - release 1.1 tile
     - 0
     - pass
     - pass
   * - with a spare group
     - 14 (the open spare outputs)
     - fail
     - pass, ``14 of them drive no load``
   * - the same, ``*D_NET`` of ``_46268_/Y`` removed
     - 15
     - fail
     - fail, ``1 loaded drivers without full parasitics, _46268_/Y``
   * - the same, spare flop clock pins left out of the ``clk`` network
     - 14, and ``clk`` partly
     - fail
     - fail, on ``clk``

The top's read-back (``read_netlist.tcl``, func mode) on the release 1.1 top's netlist and SPEF with the
tile's release 1.1 models passed as before in 36 s, with the history memory's 32 unused read bits as its
only drivers without parasitics. ``make handoff`` itself was not run, and no extracted SPEF with spares
existed yet.
