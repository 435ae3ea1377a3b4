Flat timing, power ratios and gated-flop share
==============================================

Three checks in ``checks/sta/`` (run from ``checks/sta.mk``) judge the whole design with every tile copy as
its routed netlist: flat setup and hold across the hierarchy in OpenSTA, the two power ratios from the
activity of three top testbench runs, and the share of flops behind clock gates. Each prints
``CHECK PASS <name>`` or ``CHECK FAIL <name>: <reason>`` as its last line and exits non-zero on a fail.
The reports go to ``build/checks/sta/reports``.

.. code-block:: sh

   make -f checks/sta.mk flat-timing      # four sta sessions, two at a time, about 8 GB each
   make -f checks/sta.mk power-ratios     # gated-flops, the gate-level bench, three runs, sta at TT
   make -f checks/sta.mk gated-flops

The make variables ``STA_TOP_NETLIST``, ``STA_TOP_SPEF``, ``STA_TILE_NETLIST`` and ``STA_TILE_SPEF`` default
to ``build/wga_top/final.*`` and ``build/wga_tile/final.*``.

How the checks work
-------------------

Flat timing links ``wga_top`` from the top's netlist and the tile's netlist, reads the top SPEF and then the
tile SPEF once per copy with ``read_spef -path``, and times one mode and one corner per session: setup at SS
and hold at FF, in ``func`` and ``shift``, with the sign-off SDCs and propagated clocks. After each SPEF it
counts the drivers still without parasitics, so a copy whose SPEF matched nothing shows as a step of zero.
It fails on a negative slack, on an unconstrained endpoint, on a loaded driver without parasitics and on
unequal steps between the copies. Drivers of nets with no load (the history read bits 96 to 127, which drop
out of the shift) are listed but not judged.

The power check simulates ``tb/wga_tb.sv`` on both netlists with Verilator, with zero-delay cell models
written from the ASAP7 Liberty functions (``checks/sta/cell_models.py``), the project's clock-gate and SRAM
models from ``sim/``, and a wrapper (``checks/sta/power_bench.sv``) that can stop the bench at a chosen edge.
Each run goes three times: once to its end, where it must print ``BENCH PASS`` on the netlists, and once to
each end of its steady-state window, writing toggle counts. ``checks/sta/toggle_saif.py`` turns the
difference into a SAIF of cell pins, and ``checks/sta/power.tcl`` reads it with both levels' parasitics and
reports power at TT.

.. list-table::
   :header-rows: 1

   * - run
     - plusargs
     - window (edges)
     - beats in the window
   * - workload
     - ``+test=workload +case=top_workload +eready=high``
     - 200 to 872 (six passes)
     - 672, one every cycle
   * - idle
     - ``+test=idle +case=top_idle +eready=high``
     - 1000 to 3000
     - 0
   * - half
     - ``+test=half +case=top_half +eready=high``
     - 200 to 648 (four passes)
     - 448, one every cycle

The activity source has three limits, which we accepted for this check. Verilator 5.046 cannot trace this
testbench: ``--trace`` and ``--trace-saif`` stop with ``Internal Error: tb/wga_tb.sv:856:9:
../V3Localize.cpp:210: AstVarRef not under function``, and ``-fno-localize`` turns that into a segmentation
fault. We use toggle coverage instead, which gives no time spent high, so every pin gets a duty of one half.
Verilator keeps one set of counters per module, so a tile net holds the sum over the twelve copies, and
every copy gets the average. That gives the right total and per-level power, because the copies share one
netlist and one SPEF, but no figure per tile. Verilator does not count nets that it uses as clocks (408
clock-tree leaves per tile), and those take the count of their buffer's input. The simulation has no
delays, so glitch power is left out.

The gated-flop share reads both netlists, finds each flop's clock pin from its Liberty ``ff`` group and
follows the clock back through buffers and inverters to an ICG or to the clock port. A tile flop that
reaches the tile's ``clk`` port is followed on in the top from that copy's pin. The limit is the
specification's, at least 90% over the top and its twelve tile copies.

Inputs of this run
------------------

The tile's routed results (``final.v``, ``final.spef`` and ``final.odb`` of the run that finished at
06:14) were copied to ``build/checks/sta/tile_copy`` before the next tile run. The routed top did not exist
yet, so the top is the globally routed database ``build/wga_top/grt.odb`` as a stand-in. Its netlist and an
estimate of its parasitics were written in OpenROAD with

.. code-block:: tcl

   read_db build/wga_top/grt.odb
   set_kit_parasitics
   write_verilog -remove_cells TAPCELL_ASAP7_75t_L build/checks/sta/standin/top_grt.v
   estimate_parasitics -global_routing -spef_file build/checks/sta/standin/top_grt.spef

and the checks ran with ``STA_TOP_NETLIST``, ``STA_TOP_SPEF``, ``STA_TILE_NETLIST``, ``STA_TILE_SPEF`` and
``STA_BUILD`` pointed at those files. The stand-in top has no clock tree, and its one clock net to every
flop and tile pin gives no usable delay, so this run sets ``STA_TOP_CLOCK=ideal``. Every clock is then
ideal, the tiles' trees included, and the check fails on that alone. Every figure below rests on the
stand-in and on estimated top parasitics, and says nothing yet about the routed top.

Flat timing on the stand-in
---------------------------

Each session took about 145 s and 3.5 GB with ideal clocks. An earlier session with propagated clocks on
the stand-in took 391 s and 7.8 GB and gave a WNS of about -3.2e15 ps, which is the slew table run far
past its end on the unbuffered clock net.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - WNS (ps)
     - TNS (ps)
     - worst into a tile (ps)
     - worst out of a tile (ps)
     - unconstrained endpoints
   * - func
     - SS
     - setup
     - -48.1
     - -81.0
     - -48.1
     - +91.9
     - 0
   * - func
     - FF
     - hold
     - -11.4
     - -5,728.0
     - +49.2
     - +27.9
     - 0
   * - shift
     - SS
     - setup
     - +4,620.4
     - 0.0
     - +4,733.7
     - +4,620.4
     - 0
   * - shift
     - FF
     - hold
     - -11.4
     - -5,728.0
     - +49.2
     - +27.9
     - 0

The top SPEF annotated 28,067 drivers and each tile copy 29,525 of its 29,609 cell outputs. Every copy leaves the same 43 loaded
drivers without parasitics (516 in all, for example ``u_tile_0_0/_28000_/Y`` and
``u_tile_0_0/hold1040/Y``), which is the tile's own SPEF missing those nets. The tile's sign-off reports
the same 43 nets.

The worst setup path runs from the ingress bank register ``u_ingress.gen_bank[6].gen_group[0].group_q[47]``
over seven repeaters and five hold buffers to ``u_tile_0_3/operand_bank[0].act_register[47]``. With ideal
clocks it misses by 48.1 ps. The hold misses are all on result-memory inputs (``waddr_in``, ``wdata_in``)
against the macro's 58 ps hold requirement. Neither is a finding yet, because the routed top will have its
own tree and buffers.

In ``shift`` the first run lost the clock of every gated flop. With ``scan_en`` at 1, sta disables the
clock gates' unconditional ``CLK`` to ``GCLK`` arc (``report_disabled_edges`` prints
``accumulators.accumulator[0].gate.kit_gate CLK GCLK constant SE=1``), although the gate passes the clock
in that mode. Every SI pin fed by a gated flop then had no path at all, and the run failed with:

.. code-block:: text

   CHECK FAIL flat-timing-shift-SS: 516 loaded drivers have no parasitics; 75955 unconstrained endpoints;
   998 clock gates pass no clock; the top's clock is ideal

The same happens on the tile alone with ``wga_tile.shift.sdc`` (3,704 SI pins unconstrained), so it comes
from sta and the kit's ICG statetable, not from the flat design. ``scan_en`` drives only the SE pins of the
scan flops and of the clock gates, through buffers. The check therefore moves the constant in ``shift``
from the port to the scan flops' SE pins and leaves the gates' SE free, so sta times the gates as open, and
takes the static ``scan_en`` paths to the gates out of timing. The report states this on its
``shift:`` line. The check still counts gates whose clock arc is disabled and fails on any. Since commit
0e23106 the shift SDCs hold the constant on the scan flops' SE pins themselves, the check reads them as
delivered and times the paths to the gates (*Shift constraints: the scan enable held at the scan flops*).

.. list-table::
   :header-rows: 1

   * - shift, SS
     - unconstrained endpoints
     - clock gates passing no clock
     - setup WNS (ps)
   * - constant on ``scan_en``, as in the SDC
     - 75,955
     - 998
     - +4,632.3
   * - constant on the scan flops' SE pins
     - 0
     - 0
     - +4,620.4

Power on the stand-in
---------------------

The gate-level bench took 360 s to build with four jobs (Verilator 231 s, C++ 114 s) and 4.0 GB. All three
runs pass on the netlists: the workload (1,208 edges) in 10.7 s, idle (3,217 edges) in 17.5 s and half
(984 edges) in 8.9 s, about 110 edges a second with the toggle counters. The sta session took 322 s.
Every SAIF annotates 1,332,956 of 1,334,929 pins.

.. list-table::
   :header-rows: 1

   * - run
     - total (mW)
     - standard cells (mW)
     - tiles (mW)
     - top cells (mW)
     - SRAM (mW)
   * - workload
     - 379.0
     - 341.0
     - 298.9
     - 42.2
     - 38.0
   * - idle
     - 53.2
     - 15.2
     - 9.3
     - 5.9
     - 38.0
   * - half
     - 224.6
     - 186.5
     - 157.0
     - 29.6
     - 38.0

.. list-table::
   :header-rows: 1

   * - ratio
     - measured
     - the specification's limit
   * - idle standard cells / full-load standard cells
     - 4.5%
     - at most 15%
   * - half load / full load, total
     - 59.2%
     - at most 58%
   * - half load / full load, standard cells only
     - 54.7%
     - (for comparison)

The half-load ratio misses on total power. The seven SRAM macros draw 38 mW in every run, because the
kit's fake macro Liberty charges its internal power to the clock pin, which runs in all three runs. Those
macro figures are estimates from a typical-only abstract model. Without them the half load is 54.7% of
full load. The tiles alone go from 298.9 mW to 157.0 mW (52.5%) with six of twelve disabled.

Gated flops
-----------

.. list-table::
   :header-rows: 1

   * - level
     - flops
     - behind a clock gate
     - share
   * - ``wga_tile``, one copy
     - 3,861
     - 3,707
     - 96.0%
   * - ``wga_top``, own flops
     - 4,376
     - 4,039
     - 92.3%
   * - ``wga_top`` with twelve tiles
     - 50,708
     - 48,523
     - 95.7%

The remaining 2,185 flops take the clock straight from the tree (154 per tile, 337 in the top). The four
lockup latches of each tile are not flops and are not counted.

Failing runs on damaged inputs
------------------------------

Each check was run once on a deliberately damaged input to see it fail.

The gated-flop check on a copy of the tile netlist in which every ``ICGx1_ASAP7_75t_L`` was rewritten as an
``AND2x2_ASAP7_75t_R`` of ``CLK`` and ``ENA``:

.. code-block:: text

   $ python3 checks/sta/gated_flops.py --top-netlist build/checks/sta/standin/top_grt.v \
       --tile-netlist build/checks/sta/bad/tile_no_gates.v --report build/checks/sta/bad/gated_flops.txt
   wga_tile, one copy          3861       0    0.0%  logic 3707, ungated from port clk 154
   wga_top, own flops          4376    4039   92.3%  ungated from port clk 337
   wga_top with 12 tiles      50708    4039    8.0%  logic 44484, ungated from port clk 2185
   CHECK FAIL gated-flops: 8.0% of 50708 flops gated, at least 90% required

and on the missing routed top:

.. code-block:: text

   $ python3 checks/sta/gated_flops.py --top-netlist build/wga_top/final.v \
       --tile-netlist build/checks/sta/tile_copy/final.v --report build/checks/sta/bad/gated_flops_missing.txt
   CHECK FAIL gated-flops: build/wga_top/final.v is missing

Flat timing with the top's SPEF given as the tile SPEF. Its net names (``_00000_`` and so on) match 11,138
tile nets by accident, so each copy shows a step, and the check fails on the loaded drivers left without
parasitics:

.. code-block:: text

   $ STA_MODE=func STA_CORNER=SS STA_REPORTS=build/checks/sta/bad/reports STA_TOP_CLOCK=ideal \
       TOP_NETLIST=build/checks/sta/standin/top_grt.v TOP_SPEF=build/checks/sta/standin/top_grt.spef \
       TILE_NETLIST=build/checks/sta/tile_copy/final.v TILE_SPEF=build/checks/sta/standin/top_grt.spef \
       sta -no_splash -exit checks/sta/flat_timing.tcl
   CHECK FAIL flat-timing-func-SS: the parasitic annotation report lists 214212 of 221192 unannotated
   drivers; 751054 loaded drivers have no parasitics; the top's clock is ideal

The power step with the SAIF read under a scope that is not in the file:

.. code-block:: text

   $ POWER_ACTIVITY=build/checks/sta/standin/power/activity POWER_SCOPE=wga_power_bench/bench/dut \
       STA_REPORTS=build/checks/sta/bad/reports STA_TOP_CLOCK=ideal TOP_NETLIST=... TILE_SPEF=... \
       sta -no_splash -exit checks/sta/power.tcl
   Annotated 0 pin activities.
   CHECK FAIL power-ratios: 516 loaded drivers have no parasitics; the top's clock is ideal; the workload
   SAIF annotates 0 of 1334929 pins (scope wga_power_bench/bench/dut)

The shift run's proof of the ``scan_en`` exception, on a copy of ``checks/`` and ``flow/constraints/``
whose ``wga_top.shift.sdc`` ends with ``set_input_delay {*}$outside -max 9900 [get_ports scan_en]``, on
the route-stage top of flow 4bce1cf (``build/top_noeco``) with the tiles of flow b46edf0. It fails on that
path alone; the same run on the unchanged constraints passed (+2,445.0 ps):

.. code-block:: text

   $ cd /tmp/bad_flat && make -f checks/sta.mk flat-timing-shift-SS STA_TOP_NETLIST=.../top_noeco/final.v ...
   CHECK FAIL flat-timing-shift-SS: worst setup path from scan_en, case analysis lifted: -3455.0 ps

Its first runs stopped at once (``invalid command name "reset_path"``): sta has no ``reset_path``, so the
cut to the clock gates is now lifted with ``unset_path_exceptions``.

Runs on the final top
---------------------

On the final netlists and SPEF of both levels (top flow 2560199, tile as ``make tile-views`` builds it),
with propagated clocks:

.. code-block:: text

   CHECK FAIL flat-timing-func-SS: setup WNS -31.3 ps, TNS -534.6 ps
   CHECK FAIL flat-timing-func-FF: hold WNS -21.3 ps, TNS -30.2 ps
   setup WNS 4550.9 ps, TNS 0.0 ps
   CHECK PASS flat-timing-shift-SS
   CHECK FAIL flat-timing-shift-FF: hold WNS -21.3 ps, TNS -30.2 ps
   worst setup path from scan_en, case analysis lifted: 2481.4 ps      (shift, SS)
   worst hold path from scan_en, case analysis lifted: 35.3 ps         (shift, FF)
   CHECK FAIL power-ratios: idle standard cells 4.1% of full load (limit 15%), half load 59.3% of full load (limit 58%)

Every top driver with a load has parasitics (32 unannotated drivers are of unloaded nets). The setup
misses are ``w_valid`` into the ingress control registers: timed flat, the port budget counts from the
mean arrival of all 50,708 flops, and the top's flops sit 33 ps before the tiles' at SS. Worst paths into
a tile -8.0 ps (a ``scan_in`` input), out of a tile +22.4 ps. The hold misses are the top's own
(sign-off reads the same -21.3 ps). The gated-flop share is 95.7% (tile 96.0%, top's own flops 92.3%).

.. list-table::
   :header-rows: 1

   * - run
     - total mW
     - standard cells mW
     - tiles mW
     - top mW
     - memories mW
   * - workload
     - 383.7
     - 345.6
     - 304.2
     - 41.4
     - 38.0
   * - idle
     - 52.2
     - 14.2
     - 9.7
     - 4.5
     - 38.0
   * - half
     - 227.5
     - 189.5
     - 160.7
     - 28.8
     - 38.0

The memories' stand-in Liberty gives the same 38 mW in every run; standard cells alone are at 54.8% in
half load.

What was not run
----------------

- Shift mode is timed with the constant on the scan flops' SE pins rather than on the port, for the sta
  behaviour above.
- No power per tile copy, no glitch power and no state-dependent leakage (duty fixed at one half).
- The SRAM macros have only the kit's typical view, so their power and their timing at SS and FF are
  estimates (the sign-off SDC gives their cells a 10% derate for this).

Fourth top run
--------------

On the fourth run's final netlists and SPEF (flow 8b7f5ef, before the ECO's slew swaps), with the
power check now writing one report for the three loads (``reports/power.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - third run (flow 2560199)
     - fourth run (flow 8b7f5ef)
   * - flat timing, func SS setup
     - -31.3 ps (``w_valid`` into the ingress)
     - -35.6 ps (``scan_in[1]`` into ``u_tile_0_0/tree_beat[0]`` SI)
   * - flat timing, func FF hold
     - -21.3 ps
     - -3.4 ps (into ``u_ingress.blocks_left_q[1]``)
   * - flat timing, shift SS and FF
     - pass
     - pass
   * - power, full / idle / half load
     - 383.7 / 52.2 / 227.5 mW
     - 357.4 / 15.4 / 196.1 mW
   * - memories' estimate in those runs
     - 38.0 mW in each
     - 10.0 / 0.9 / 5.4 mW
   * - idle and half ratios, gated flops
     - 4.1%, 59.3% (fail), 95.7%
     - 4.2%, 54.9%, 95.7%
   * - summed IR drop
     - 6.12% (fail)
     - 2.92% (top 2.49% VDD, tile 0.43% VSS)

The flat setup miss is the port budget of ``scan_in``: flat, the budget counts from the mean arrival of
all 50,721 flops (683.0 ps at SS), and the capturing flop inside the tile is clocked at 634.4 ps. The
tile's own sign-off budget for that port starts from the tile's flops. The memory clock gating took the
memories from 38 mW in every run to 10.0 mW at full load and 0.9 mW idle, which brought half load from
59.3% to 54.9%.
