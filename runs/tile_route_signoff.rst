Tile routing, ECO and first sign-off runs
=========================================

Three runs of the tile from placement to GDS, each followed by a full ``signoff run
signoff/wga_tile.toml``. The RTL is that of commit a10ec17 in all three. Detailed routing takes
about 70 minutes on 8 threads and 13 GB.

First sign-off, flow of session start
-------------------------------------

The earlier routed tile failed ``structure`` (four lockup latches not listed), ``routing``, ``lvs``
and ``parasitics`` (43 open nets left by the ECO's partial reroute), ``clocks`` (port skew 56 ps at
``scan_lockup_1``, limit 47 ps) and ``electrical``::

    fail slew/func/SS: 4002 pins over; worst grad_scale[0]$_DFF_P_/SE 37.57 ns (at most 0.32)
    fail port_buffers: 7 ports meet logic with no buffer or pad between: op_en, op_valid, rst_n, ...

``scan_en`` was held at 0 by case analysis in the flow too, so repair never buffered it. Flow
4687015 reads a flow SDC with ``scan_en`` free and its paths cut, buffers every port, moves each
lockup latch to the tree net whose arrival is nearest the mean (30 to 37 ps earlier), and replaces
the ECO's resize and reroute by Vt swaps with ``replace_cell``, which keep every wire.

Flow 4687015 and flow b46edf0
-----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - flow 4687015
     - flow b46edf0
   * - global route, after repair (WNS / TNS)
     - -12.1 / -22.7 ps
     - -18.8 ps (worst)
   * - detailed route, extracted (WNS / TNS)
     - -77.4 / -390.9 ps
     - -75.4 / -415.5 ps
   * - ECO Vt swaps for setup
     - 21
     - 22
   * - after ECO, setup / hold (flow's own report)
     - +5.9 / +2.5 ps
     - 0 / +2.0 ps
   * - sign-off setup / hold
     - +3.2 / +2.5 ps
     - +2.4 / +2.0 ps
   * - sign-off slew misses (SS)
     - 112 pins, then 16 after the slew swaps (worst 339 ps)
     - 21 pins (worst 555.5 ps)
   * - DRC markers after detailed route
     - 0
     - 0
   * - SLVT share
     - 16.0%
     - 15.7%
   * - sign-off verdict
     - FAIL, electrical only
     - FAIL, electrical only

The second run repairs slew to 80% of the limit and hold with 10 ps before detailed routing. It added
589 hold buffers, and extracted hold still came out at +2.0 ps, on scan paths into the operand
registers. Its slew is worse: a few routed nets of x1 flops now reach 555 ps at SS, and their drivers
are already SLVT, so the ECO cannot mend them without new cells and an incremental route. That stays
open in ``signoff/pending``. Every other check passes: placement, structure, equivalence, RTL match,
crossings, LVS trace, routing (0 markers, no open), parasitics, slack at all corners in both modes,
clocks, SDC, power (8.90 mW), IR drop (0.176% on the first run) and DRC.
