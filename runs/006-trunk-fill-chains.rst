Run 006: trunk spacing, Metal2 fill and scan chain ends
=======================================================

Run 006 took the unchanged netlist of run 005 (the RTL of ddbd79d) through the flow of 3526cd4, which
mends the three layout faults that run 005's sign-off left, and then through the whole sign-off. The
floorplan now allows for the 9.0 um core ring that run 005 already used, so the die grew from 2,573.76 um
to 2,589.12 um (6,703,542 um2) with the core unchanged at 1,848.00 um.

Trunk
-----

Run 005's trunk hook widened narrowed pieces of the core clock trunk after detailed routing without any
spacing check, which left two Metal2 spacing markers and one M2.b marker between
``clknet_4_0_0__000426_`` and ``net16779``. It also skipped pieces shorter than twice the rule width, so a
0.42 um router taper on the third trunk net stayed at 0.20 um. The trunk nets already carry a double
width and spacing rule from ``flow/clock_finish.tcl``, but the router still narrows them where they enter a
pin. The hook now widens every narrowed path at least as long as the rule width, the bound that
``check-trunk`` uses, runs the router's checker, and routes the neighbours of any marker on a trunk net
again around the wide trunk, for up to three rounds. In this run one round widened four paths and found
no marker::

   trunk: round 1, 4 narrowed paths widened, 0 of 0 markers at the trunk

``make check-trunk`` passes on the final layout (5 nets, 42 pieces, 1,461.7 um).

Metal2 fill
-----------

The own fill put its 1 by 2 um Metal2 bars only where they cleared the routed wires, so one 800 um window
in the middle of the logic stayed at 24.72%. The bars now go only into open areas where a 3 um square
fits, and the narrow gaps between routed wires are filled with the free shape itself, at least 1 um wide
and cut every 5 um. Pieces that would break a fill rule are dropped::

   fill: 529380 bars of 1 by 2 um on layer 10/22 in open areas, 1058760 um2
   fill: 41034 pieces on layer 10/22 in narrow gaps, 207842 um2, 1143 faults dropped

The lowest Metal2 window rose to 32.6% in a trial of the same flow, and sign-off's DRC of this run finds
no density window below its limit.

Scan chain ends
---------------

Stitching by location ended chain 0 on ``u_core.u_blk_sched.u_fse_eq.line_x[10][7]``, an equalizer
register without reset, so ``scan_out[0]`` was unknown in the four-state netlist runs of
``check-bist-netlist``. Each chain now ends on the nearest flip-flop of its last clock domain whose reset
pin is driven by a real reset and whose whole fan-in, through other flip-flops, reaches only pads, ties
and reset flip-flops, and that feeds no next stage. Only 30 of 2,638 reset flip-flops qualify. Chain 0 now
ends on ``u_core.u_xr_ring.b_hold_q`` and chain 1 on ``u_core.u_cfg_ring.ring_resetting``, with 4,050
and 4,049 flip-flops and two lockup latches. ``make check-scan`` flushes both chains without a differing
bit, and ``make check-bist-netlist`` passes.

Global route
------------

Setup slack +0.707 ns, no negative slack, hold +0.100 ns after 168 hold buffers, 15 tracks over the
adjusted capacity on 15 gcell edges, all with free tracks. Detailed routing ended with no violation.

Checks again on run 005
-----------------------

Before this run, two partial sign-offs judged run 005's layout with signoff 1.6d. ``--only routing``
still failed ``top_layer`` on the 52 bond-pad ports, so that ``tool:`` row stays. ``--only power,ir``,
the first with the steady-section window, gave 39.04 mW with 3.45 mW in the SRAMs (run 005's whole run:
22.60 mW and 0.21 mW) and a drop of 2.06 mV, so the power row could be judged again on this run.
``check-peak-power`` on that report failed, as expected, on the unknown ``scan_out[0]`` of run 005's
netlist.

Sign-off
--------

``signoff run signoff/inb_chip.toml --out build/signoff/full --record`` ran on 3526cd4 and took 57
minutes. Its short report is in ``006-signoff-excerpt.txt``::

   SIGNOFF FAIL inb_chip (not signed off): 27 passed; failed: routing, drc

Both failures were pending rows with nothing left under them (Metal2 spacing, M2.b and M2Fil.h), and
the ``top_layer`` item of ``routing``, which stays open as a ``tool:`` row: its 52 items are the signal
ports on the kit's bond pads, on TopMetal2, and ``make check-top-layer`` finds no routed signal above
Metal5. With the empty rows removed, a second whole run on ef7cbdc (49 minutes, same layout) ended in::

   SIGNOFF OPEN inb_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Since signoff 1.6d and the steady-section power window, sign-off's power is 37.70 mW at the slow corner,
of which the SRAMs draw 3.46 mW and the pads 3.16 mW. ``make check-peak-power`` prices every SRAM access
from the Liberty energies (7.21 mW) and gives 34.88 mW, 0.92 times sign-off's figure without the pads, so
the drop and EM that sign-off judges are not too low.

.. table:: Before and after

   ===================================  ==================  ==================
   Figure                               Run 005             Run 006
   ===================================  ==================  ==================
   Core side, die side (um)             1,848.00, 2,573.76  1,848.00, 2,589.12
   Cell area (um2)                      963,120             949,196
   Utilization                          52.8%               52.4%
   Setup, hold at global route (ns)     +0.637, +0.100      +0.707, +0.100
   Setup slack, sign-off (ns)           +0.630              +0.656
   Hold slack, sign-off (ns)            +0.041              +0.027
   Power, sign-off                      22.60 mW            37.70 mW
   Drop, sign-off                       1.46 mV (0.13%)     2.02 mV (0.19%)
   Worst EM ratio (Metal1 rail)         0.197               0.286
   Metal2 spacing markers               2 (M2.b 1)          0
   Lowest Metal2 window                 24.72%              above 25%
   Trunk pieces under twice the width   1 (0.42 um)         0
   scan_out unknown after reset         chain 0             no
   Failed checks                        mutants, routing,   routing (tool row)
                                        ir, drc
   ===================================  ==================  ==================

The hold slack fell by 14 ps and still passes. The flow's own final report reads -1.31 ns (run 005:
-2.05 ns) on recovery paths from ``test_mode`` through the reset bypass multiplexers; its constraints
leave ``test_mode`` free, while every sign-off mode holds it constant.

Paths and clocks
----------------

``make excerpts`` on this layout and its first whole sign-off run wrote ``006-paths-and-clocks.txt``,
with the worst setup and hold path of each mode and corner, each clock's arrival at its clock pins,
the drop and worst node of each rail, the worst EM ratio per layer and the trunk widths. The worst
setup path at the slow corner stays inside the reconstruction filter (``u_core.u_blk_sched.u_recon``,
``decision_position`` to ``partial_imag[0][19]``, +0.656 ns). The worst hold path of the functional
and BIST modes at the fast corner runs from the ``ring_sdi`` pad into ``u_core.u_cfg_ring``
(+0.027 ns), and at the slow corner from ``u_core.u_mbist`` into the BIST address of ``u_wb_0``
(+0.191 ns). Without derates, ``core_clk`` arrives at its 5,347 clock pins between 1.576 and
1.935 ns at the slow corner (0.360 ns apart), earliest at the SRAM ``u_wb_0``.

``make handoff`` wrote the views of this layout, each corner's timing model in a session of its own with
only that corner's Liberty loaded: ``mdm_valid`` leaves 4.85 ns after ``if_clk`` in the slow view,
2.97 ns in the typical and 2.05 ns in the fast one, at the smallest load. The kit's extra DRC rules were
not run (left out as at a release of this size).
