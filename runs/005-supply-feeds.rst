Run 005: supply feeds, rail via stacks and fill over the bank
=============================================================

Run 005 took the text of ddbd79d (one kept multiplexer cell for each reset bypass) from synthesis to the
sealed and filled GDS with the fixes that an independent reading of run 004 asked for. Synthesis gave
763,271 um2 of cells, and the core came out at 1,848.00 um on a die of 2,573.76 um.

Supply grid
-----------

The grid must hold the drop under 1.6% per rail and the supply current density under 40% of the LEF DC
limit at 45 mW, which covers both the sign-off figure of run 004 (22 mW) and the 42 mW measured over a busy
window at the typical corner. The layout was built with ``PEAK_POWER_MW`` at 60 and the TopMetal1 and
TopMetal2 straps at a pitch of ten rows, a setting that entered the working tree while this run was being
prepared and that commit ff360f7 took in with the feeds, although its message speaks of 45 mW. The sizing
rules of ``flow/supply.tcl`` give a 6.5 um ring at 45 mW and 9.0 um at 60 mW, and the straps stay at their
least widths either way:

.. table:: Grid widths

   ==================================  =================  =================
   Shape                               Run 004            Run 005
   ==================================  =================  =================
   Core ring, TopMetal1 and TopMetal2  9.0 um, 5.0 apart  9.0 um, 5.0 apart
   TopMetal1 straps                    2.0 um, 75.6 um    2.0 um, 37.8 um
   TopMetal2 straps                    2.0 um, 75.6 um    2.0 um, 37.8 um
   Metal5 straps over the SRAMs        2.1 um, 30.24 um   2.1 um, 30.24 um
   West and east pad straps            13.33 um           13.33 um
   North and south VDD feeds           none               30.0 um, TopMetal2
   North and south VSS feeds           none               12.9 um, TopMetal1
   ==================================  =================  =================

The floorplan of this run was made for the 6.5 um ring, so the 9.0 um ring keeps 15 um to the pad cells
instead of 20 um.

The drop of run 004 did not come from the widths. Its worst cells (10.6 mV on VSS, against a median of
1.4 mV) sat on the first rails above the pin edges of the buffer macros and of ``u_hist_0``, ``u_hist_1``,
``u_hist_4`` and ``u_hist_5``. The grid builder had placed no via stack on those rails over 1,000 to
1,400 um, so they were fed from their far ends, and the same rails carried the worst Metal1 current
(0.152 mA, 86% of the allowed density). The new hook ``flow/pdn_finish.tcl`` copies the stack of the other
rails onto them wherever a TopMetal1 strap of their net crosses, which added 108 VDD and 109 VSS stacks, and
no rail is now left more than 61 um from a stack. The SRAMs' Metal5 straps no longer reach past the macro
edge.

The same hook joins each north and south core pad to the core ring. VDD is the outer ring and leaves its
pad on TopMetal2 over the pad's own TopMetal2 pin. VSS leaves its pad on TopMetal1, passes under the VDD
ring and goes up to its ring through TopVia2. Its feed lies between the grid's TopMetal1 straps, so that no
via meets theirs, which leaves 12.9 um between the straps at this pitch. Where two TopMetal2 pad straps of
the west and east sides run closer than 5 um over more than 50 um, the hook narrows them to 9 um. Nothing
needed it in this layout, and a trial at 60 mW with the 75.6 um pitch narrowed the south-east pair of run
004 and passed. ``make check-grid`` passed on the grid right after it was built (closest long run
5.00 um), and ``make check-tm2`` passed on the finished chip.

Fill
----

Metal5 squares now go over the SRAMs between their straps, and Metal2 takes upright 1 by 2 um bars
instead of 1 um squares. The own fill placed 528,859 Metal2 bars and 954,090 Metal3, 1,034,982 Metal4 and
1,463,395 Metal5 squares, and the kit's metal fill followed. The combined stream was checked with the kit's
density deck (``run_drc.py --density_only``, 19 minutes on two threads) while sign-off ran:

.. table:: Density of the finished chip

   ==========  ===============  ===============  ========================================
   Layer       Run 004, global  Run 005, global  Run 005, 800 um windows
   ==========  ===============  ===============  ========================================
   Activ       30.81%           36.11%           pass
   GatPoly     12.37%           15.93%           pass
   Metal1      40.37%           40.15%           pass
   Metal2      35.84%           40.92%           one window at 24.72% (1,200 to 2,000 um)
   Metal3      42.81%           48.11%           pass
   Metal4      43.04%           49.40%           pass
   Metal5      42.78%           51.02%           pass
   TopMetal1   46.46%           38.88%           pass
   TopMetal2   45.04%           39.34%           pass
   ==========  ===============  ===============  ========================================

Run 004's column is its sign-off stream, which had no own fill. The one Metal2 window left lies in the
middle of the logic, where the bars found too few gaps between the routed wires.

Global route
------------

The run was judged at global route before detailed routing: setup slack +0.637 ns, no negative slack,
hold +0.100 ns, 19 tracks over the adjusted capacity on 16 gcell edges and none over the real capacity
(the tightest gcell at 95% of what detailed routing can fill). Detailed routing ended with no violation,
and the trunk hook widened two narrowed paths.

Sign-off
--------

``signoff run signoff/inb_chip.toml --out build/signoff/full --record`` ran on an export of 279b67b and
took 42 minutes. Its short report is in ``005-signoff-excerpt.txt``::

   SIGNOFF FAIL inb_chip (not signed off): 25 passed; failed: mutants, routing, ir, drc

.. table:: Before and after

   ===================================  ==================  ==================
   Figure                               Run 004             Run 005
   ===================================  ==================  ==================
   Core side, die side (um)             1,848.48, 2,589.60  1,848.00, 2,573.76
   Cell area (um2)                      959,932             963,120
   Utilization                          52.6%               52.8%
   Setup, hold at global route (ns)     +0.923, +0.101      +0.637, +0.100
   Setup slack, sign-off (ns)           +0.627              +0.630
   Hold slack, sign-off (ns)            +0.039              +0.041
   Power, workload run                  22.08 mW            22.60 mW
   VDD drop                             7.4 mV              1.45 mV (0.13%)
   VSS drop                             10.6 mV (0.98%)     1.46 mV (0.13%)
   Worst EM ratio (Metal1 rails)        0.864               0.197
   Failed checks                        rtl, crossings,     mutants, routing,
                                        routing, drc        ir, drc
   ===================================  ==================  ==================

The ``rtl`` and ``crossings`` checks now pass. The failures are these:

- ``routing``: ``rules/Metal_Spacing/Metal2``, two markers between the trunk's branching net
  ``clknet_4_0_0__000426_`` and ``net16779`` at (1332.67, 1638.42) um, with ``rule/M2.b`` of ``drc`` at
  the same place. The trunk hook widens narrowed pieces after detailed routing without asking the router,
  and here a widened piece of the fifth trunk net came too close to its neighbour.
- ``routing``: ``top_layer``, the 52 signal ports on the bond pads, on TopMetal2 as the kit's pad
  construction puts them. ``make check-top-layer`` finds no routed signal wire or via above Metal5.
- ``drc``: ``rule/M2Fil.h``, one Metal2 window at 24.72% (1,200 to 2,000 um in both directions).
- ``ir``: the VSS feed points had been written from the layout of an earlier flow pass, whose TopMetal1
  feeds lay about 8 um away, so sign-off found one of them on no VSS wire and ran VDD alone. The points
  were written again from the final layout, on the ring where each TopMetal1 feed joins it (3ee133c), and
  ``signoff run --only ir --out build/signoff/ir5`` then passed both rails in 7 minutes: 1.455 mV (0.13%)
  on VDD and 1.46 mV on VSS. Its ``--record`` ended in an error because an ``--only ir`` run gives no
  figure to record, so ``signoff.csv`` holds the figures of the whole run.
- ``mutants``: 24 of 30 caught (80%, 85% needed) with the testbench of 279b67b. It is not of the layout,
  and d452c74 has since raised it to 26 of 30, which this run did not check.

At 45 mW the drop scales by 45 / 22.6 = 1.99, so the VDD drop of 1.45 mV becomes 2.9 mV (0.27%),
against 17.3 mV allowed, and VSS the same. ``make check-em`` on the currents of the ``ir`` run found the
worst ratio on a Metal1 rail, 0.197 of 40% of the LEF limit (0.079 mA/um), which is 0.39 at 45 mW. The grid
therefore meets both limits at 45 mW with room to spare, and the rail via stacks did most of that.

Own checks
----------

.. table:: Own checks on run 005

   ========================  ==========  ======================================================
   Check                     Result      Figure
   ========================  ==========  ======================================================
   ``check-grid``            pass        closest long TopMetal2 run 5.00 um
   ``check-tm2``             pass        closest long TopMetal2 run 5.00 um, on ``inb_chip.gds``
   ``check-top-layer``       pass        52 signal ports above Metal5, all on bond pads
   ``check-trunk``           fail        0.42 um of the third trunk net at 0.20 um
   ``check-scan``            pass        4,050 and 4,049 bits through the two chains
   ``check-xprop``           pass        no unknown control output
   ``check-bist-netlist``    fail        ``scan_out[0]`` unknown from 1,001 ns
   ``check-em``              pass        worst ratio 0.197 (Metal1), on the ``ir`` run
   ``check-peak-power``      fail        could not run, see below
   ========================  ==========  ======================================================

The trunk check now follows the five nets of the trunk and finds a router taper of 0.42 um on Metal2 at
the input of ``clkbuf_3_0_0__000426_``. The hook leaves pieces shorter than twice the rule width narrow,
while the check judges every piece longer than the rule width. Scan stitching by location ended chain 0
on ``u_core.u_blk_sched.u_fse_eq.line_x[10][7]``, a delay-line register without reset, so ``scan_out[0]``
is unknown until that register is first written, and the testbench counts it among the control outputs.
The BIST run drew 27.70 mW against 43.70 mW for the workload window (ratio 0.63). ``check-peak-power``
reads the power and the drop from one sign-off report, and the whole run's report has no drop because its
``ir`` check stopped on the feed point, so the check ended on the missing figure and gave no result.

The flow's own final report shows setup misses of up to 2.05 ns, on paths from ``core_rst_n`` and
``test_mode``, which the layout constraints bound to one core period, and on the ``bist_fail`` and
``smp_ready`` outputs. They were not traced further, because sign-off's timing and port checks passed.
