Shift constraints: the scan enable held at the scan flops
=========================================================

This record gives the fault in the shift-mode SDCs of release 1.2, the change, the checks seen to fail
on the old files, and the runs that signed off the release 1.2 layout under the new constraints.

The fault
---------

Both shift SDCs (``flow/constraints/wga_top.shift.sdc`` and ``flow/constraints/wga_tile.shift.sdc``)
held ``scan_en`` at 1 by ``set_case_analysis`` on the port, and ``make handoff`` copied the top's file
into the hand-off. The kit's ``ICGx1_ASAP7_75t_*`` has conditional ``CLK`` to ``GCLK`` arcs, and
OpenSTA, given SE = 1 on a gate, disables them (``report_disabled_edges`` prints ``CLK GCLK constant
SE=1``). Every flop behind a clock gate then has no clock in ``shift``, so its scan links are not timed.
The smallest case, one gate clocking one ``SDFHx1`` whose ``QN`` feeds the ``SI`` of an ungated
``SDFHx1``, printed "No paths found" for both ``SI`` pins at FF with the constant on the port, and timed
both with the constant on the two flops' SE pins.

The flat timing check had worked round it in its own session (moving the constant to the scan flops'
SE pins and cutting ``scan_en`` to the gates). The hand-off read-back ran ``check_setup`` on the shift
SDC without judging what it printed, so ``make handoff`` passed. The tile's timed endpoints at sign-off
were 15,680 with the old files (release 1.2's record) and are 15,753 with the new ones, on the same
figures otherwise; the difference is the 73 clock gates' SE pins, which the new files time from
``scan_en``. So sign-off timed the gated flops with the old files too, and did not see the fault.

The change
----------

- Commit 0e23106: each shift SDC holds the SE pins of the scan flops (cells ``SDF*``, found at every
  level of hierarchy) at 1 and leaves the port and the gates' SE pins free. Each gate is then timed as
  open, as it is while ``scan_en`` is 1, and the paths from ``scan_en`` to the gates are timed against
  the shift budget. No timing exception comes with it. The flat timing check reads the SDC as
  delivered; its separate run from ``scan_en`` with the constants lifted stays.
- Commit edd1608: the hand-off read-back judges each mode SDC (``flow/handoff/constraints.tcl``).
  ``check_setup -verbose`` must print nothing, and no clock gate's ``CLK`` to ``GCLK`` arc may be
  disabled by a constant. The tile's read-back now runs once per mode with the tile's own SDC, which
  sign-off reads; it is not part of the hand-off.
- Commit e4f5a46: the top's file holds the pins only where the netlist has scan flops. CI's early
  check of the top reads the synthesis netlist, which has none, and sign-off's ``exceptions`` check
  failed there (1 of 2 exceptions match no path: the empty ``set_case_analysis``). With the guard it
  passes, 3 of 3. The tile's early check reads the placed tile, which has its scan flops.

The check seen to fail
----------------------

On the smallest case above, ``check_constraint_coverage`` failed with the constant on the port
("check_setup reports: Warning: There is 1 unconstrained endpoint.; 1 clock gates pass no clock") and
passed with the constant on the flops' SE pins.

On the rebuilt tile's final netlist and SPEF (``flow/handoff/read_tile_netlist.tcl`` with
``TILE_SDC`` pointed at each file, 16 to 17 s each):

.. list-table::
   :header-rows: 1

   * - SDC
     - check_setup
     - clock gates passing no clock
     - verdict
   * - old ``wga_tile.shift.sdc`` (constant on the port)
     - 5,327 unconstrained endpoints
     - 73 of 73
     - fails
   * - new ``wga_tile.shift.sdc``
     - prints nothing
     - 0 of 73
     - passes
   * - ``wga_tile.func.sdc``
     - prints nothing
     - 0 of 73
     - passes

On the rebuilt top's hand-off (``make handoff``, then ``flow/handoff/read_netlist.tcl`` with
``HANDOFF_MODE=shift`` on a copy of the hand-off whose ``sdc/wga_top.shift.sdc`` is the old file; the
shared ``wga_top.sdc`` is unchanged):

.. list-table::
   :header-rows: 1

   * - SDC
     - check_setup
     - clock gates passing no clock
     - verdict
   * - old ``wga_top.shift.sdc`` (constant on the port)
     - 12,115 unconstrained endpoints
     - 129 of 129
     - fails (28.7 s)
   * - new ``wga_top.shift.sdc``, in ``make handoff``
     - prints nothing
     - 0 of 129
     - passes (30.5 s)
   * - ``wga_top.func.sdc``, in ``make handoff``
     - prints nothing
     - 0 of 129
     - passes (31.5 s)

These counts are of the top's netlist with the tiles as timing models, so the tiles' own flops are not
among them. The flat check's first shift run, with the old file and every tile copy as its netlist,
counted 75,955 unconstrained endpoints and 998 gates passing no clock (*Flat timing, power ratios and
gated-flop share*).

OpenSTA warns (STA-1521) at each spare flop that the constant 1 differs from the propagated 0 of its
tied SE pin: the SDC's cell filter takes the spare flops with the chain flops. The spare flops' D, SE
and SI are tied, so they have no timed path either way. The warnings stand in the read-back logs.

Runs
----

All runs are at commit e4f5a46, in the working checkout on a new machine, with an empty ``build/`` (a link to a
folder outside the checkout) and the locked limits beside the checkout.

- ``make signoff``: 15:57 to 20:34 UTC, 4 h 37 min, ``make signoff passed``. Stage times: tile
  detailed route 7,056 s (14.0 GB), tile ECO 1,097 s, top detailed route 3,009 s (25.4 GB), top trim
  444 s; the machine is faster than the one of the last clean run (6 h 5 min). The global route of the
  top ends with 18 and 16 wire overflows at its two repair passes and 11 at the route stage, as before.

  - SIGNOFF PASS wga_tile, 28 checks (the longest 326 s): setup +2.314 ps at SS (func), hold +2.912 ps
    at FF (func and shift), 26.211 mW, 15,753 timed endpoints (15,680 with the old files).
  - SIGNOFF PASS wga_top, 31 checks (``drc`` 2,147 s): setup +13.048 ps at SS (func), hold +3.585 ps
    at FF in both modes (``u_collect.mask_q[0]`` into ``u_collect.gen_tile[2].data_q[0]/SI``), port
    skew 23.7 ps, clock pin slew 39.4 ps, drop 1.109%, 366.05 mW, 32,339 timed endpoints (32,198
    recorded with the old files; the 141 added equal the top's 129 clock gates and 12 tile ``scan_en``
    pins, which the new files time from ``scan_en``).
  - Shift mode at the sign-off: tile setup +4,692.6 ps at SS (``scan_en`` to a clock gate's SE), hold
    +2.9 ps at FF; top setup +2,545.4 ps at SS (``scan_en`` to an ingress leaf gate's SE), hold
    +3.6 ps at FF.
  - Own checks, all pass: flat timing func (setup +4.6 ps at SS, hold +2.8 ps at FF) and shift (setup
    +2,545.4 ps at SS, hold +2.8 ps at FF; worst hold path from ``scan_en`` with the constants lifted
    +25.7 ps), 0 unconstrained endpoints and 0 stopped clock gates in all four runs; the layout check
    (balance -26.1 to +26.7 ps at SS, -7.6 to +23.7 ps at FF; SLVT 15.49% tile, 6.84% top, 14.76%
    chip); spares, scan and reset at both levels; mutant 26; gated flops 95.7%; power ratios (360.26 mW
    full load, idle 4.4%, half 55.0%); summed drop 1.523%.
  - Flat shift hold moved from +2.9 to +2.8 ps, and the worst shift hold path is now the func one
    (``u_config.register_open_q`` D, +2.8 ps). The cause was not traced. One that the files allow: the
    port budgets count from the mean clock arrival at the registers (``at_mean_arrival``), which the
    SDC takes while it is read, and with the constant on the port that mean may have left out the
    flops behind a gate.

- The layout and func-mode figures above (setup, hold, slew, skew, drop, power, overflows, balance,
  SLVT shares, power ratios) are those that release 1.2's clean ``make signoff`` of b67e7f4 reported,
  and the top's final picture is byte for byte
  ``runs/wga_top_release_1_2_clock_trades.png``. The builds of that run are not on this machine, so the
  files were not compared. SHA-256 prefixes of this build's files, for the next comparison:

  .. list-table::
     :header-rows: 1

     * - file
       - SHA-256, first 16 digits
     * - ``wga_tile/final.v``
       - 3fc18bc4763450e1
     * - ``wga_tile/final.def``
       - 8045f527a16a8609
     * - ``wga_tile/final.gds``
       - 94445ee7d5435d8c
     * - ``wga_top/final.v``
       - ff2b61f67180c0e8
     * - ``wga_top/final.def``
       - 37d8009921c36c57
     * - ``wga_top/final.gds``
       - 907b26c1d7cb4abc

- ``make handoff`` on that build: every view built and read back, the constraint checks passing in both
  modes at both levels (154 s in all).
- ``signoff run signoff/wga_tile.toml --release -j 4``: SIGNOFF PASS wga_tile, 28 checks with ``lock``
  (longest check 736 s).
- ``signoff run signoff/wga_tile.toml --record -j 4``: SIGNOFF PASS wga_tile, 27 checks; in
  ``runs/signoff.csv`` only ``timed_endpoints`` changed (15,680 to 15,753).
- ``signoff run signoff/wga_top.toml --record -j 8``: SIGNOFF PASS wga_top, 30 checks; in
  ``runs/signoff.csv`` only ``timed_endpoints`` changed (32,198 to 32,339).
- ``signoff run signoff/wga_top.toml --release -j 8``: SIGNOFF PASS wga_top, 31 checks with ``lock``
  and ``levels`` (``drc`` 2,235 s), setup +13.048 ps, hold +3.585 ps.
- CI (``.ci/run``) in fresh clones with an empty HOME: at edd1608 it failed in the top's early check
  (``exceptions``, the empty case analysis above, 858 s); at e4f5a46 it passed in 892 s, and at 7c568da
  (documents only since e4f5a46) in 854 s.

The new constraints asked for no repair, so no ECO or metal change was made.
