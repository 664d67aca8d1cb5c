Run 007: the context repair, flow modes and supply pins on the bond pads
=========================================================================

Run 007 is the first layout of the RTL with the repair of design review case S1 (each pass but the last
reconstructs the previous block's last samples again, specification section Reconstruction). Its flow
differs from run 006 in three ways. The crossing exceptions stand in their own file, read by func, bist
and the flow, so shift mode times its three clocks as one set (finding F2). The flow holds ``test_mode``
low, as func and bist do (finding F3). The core grid no longer makes block pins on its top straps, which
had moved the pin of the south-east VDD and VSS pads onto a ring strap.

Netlist and floorplan
---------------------

Synthesis gives 45,285 logic cells (48,163 with buffers and ties) and 766,219 um2 of standard cells. The
repair adds a mark per alignment-line entry in ``fse_eq``, a nine-bit sample position in ``recon``, a
fourth context decision and the write-back path into the context registers. The floorplan sizes the core
from the synthesized area as before::

   floorplan: cells 766219 um2 synthesized, 942450 um2 grown by 1.23, macros 836714 um2, core side 1849.92 um at 52%, ring 9.0 um, die side 2591.04 um, pad rows 140.0 um in

The die is 2,591.04 um square, 6,713,488 um2, inside the limit of 6,745,000 um2. ``make
check-floorplan`` on the global placement reads 52.4% and the final layout 52.2%.

Supply pins
-----------

The hand-off's read-back found that the VDD and VSS pins of ``u_pad_vdd_5`` and ``u_pad_vss_5`` had left
their bond pads for a narrowed TopMetal2 strap of the core ring. The grid builder made block pins on its
TopMetal1 and TopMetal2 straps (``define_pdn_grid -pins``) and the strap narrowing then moved one of
them. A chip's supply pins are its bond pads, so the grid now makes none. After the grid is built all
six bond pads of each rail keep their pin, in this run and in its final DEF.

Global route and routing
------------------------

.. table:: Runs 006 and 007

   =============================  =================  ===========================
   figure                         run 006            run 007
   =============================  =================  ===========================
   global route setup, hold (ns)  +0.707, +0.100     +0.708, +0.101
   overflow (tracks)              15                 35, no edge short of tracks
   router violations              0                  0
   cell area (um2)                949,196            946,710
   utilization                    52.4%              52.2%
   die (um2)                      6,703,542          6,713,488
   sign-off setup, hold (ns)      +0.656, +0.027     +0.702, +0.034
   power, drop                    37.70 mW, 2.02 mV  38.37 mW, 2.01 mV
   =============================  =================  ===========================

A trial of the same netlist with the old grid pins gave the same global-route figures (+0.71 ns, 35
tracks). It was set aside only for the pin change.

Sign-off
--------

A first whole sign-off of the layout, from a checkout of dc08582 with the layout in a folder of its own
(``-D build=FOLDER``), passed 28 checks. Its ``record`` check failed only because ``runs/signoff.csv`` still
held run 006's figures (exceptions 26 against 29, excepted endpoints, wire length), and ``lock`` could not
run from outside the project folder. The whole sign-off of 8bb3f2d, which adds only the testbench's fault
runs outside the design's bench, then ran from the project folder with ``--record``::

   PASS  slack        60 of 60 items passed, 370 s
   PASS  routing      6 of 6 items passed, 1027 s
   PASS  mutants      2 of 2 items passed, 2087 s
   PASS  lvs          25 of 25 items passed, 2465 s
   PASS  drc          3 of 3 items passed, 2568 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS inb_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/007-signoff-excerpt.txt`` has every verdict line. The routing check now takes the specification's
layers, Metal1 to TopMetal2, so the 52 ports on the bond pads pass it, and ``make check-top-layer`` still
finds no routed signal above Metal5. Every own check passes on this layout: ``check-scan`` (4,060 and 4,058
flip-flops, no differing bit), ``check-xprop``, ``check-em`` (worst 0.22 of the bound, a Metal1 rail),
``check-tm2`` (5.00 um), ``check-trunk`` (four trunk nets), ``check-top-layer``, ``check-bist-netlist``
(four injected faults each found in their group; BIST 27.5 mW against 42.3 mW for the workload) and
``check-peak-power`` (35.47 mW with every SRAM access priced, 0.92 of sign-off's figure).

Paths and clocks
----------------

``runs/007-paths-and-clocks.txt`` is written by ``make excerpts`` from this layout and its whole sign-off.

The worst setup path at the slow corner is a history macro's read data into its output register
(``u_hist_4.u_mem/A_DOUT[7]`` to ``u_hist_4.dout[7]``, +0.702 ns), as the SRAM read paths were in run 006
as well. The worst hold in every mode is at the fast corner, from ``u_blk_sched.buffer_din[13]`` into
``u_wb_0.u_mem/A_DIN[13]`` (+0.034 ns). The core clock reaches its 5,366 pins between 1.253 and 1.815 ns at
the slow corner (skew 0.563 ns; sign-off's own skew figure is 0.618 ns), the interface clock with a skew
of 0.087 ns and the ring clock with 0.046 ns.

In shift mode, ``make lockup-paths`` reads the same sign-off run. Hold into ``scan_lockup_0`` is
+0.274 ns and into ``scan_lockup_1`` +0.206 ns at the fast corner; the paths out of the latches have
more than 20 ns of hold, and setup through them is at least +17.2 ns at the slow corner.

Hand-off views
--------------

``make handoff`` wrote every view from this layout and its whole sign-off, and ``check-handoff`` read them
back: the GDS is the one sign-off judged (same SHA-256), the LEF is 2,591.04 um square with all 52 signal
pins at the final DEF's positions and a pin of its net on each of the 76 bond pads, including the
south-east supply pads, and the port slacks of the netlist and of each corner's Liberty model agree with
sign-off to the picosecond for the netlist and within 6.2 ps for the models::

   pass lef bond_pads: 76 bond pads in the final DEF, 0 without a pin of their net in the LEF
   pass liberty fast ring_sdo min: slack 1.9877 against 1.9897, -2.0 ps apart
   check-handoff: PASS

The kit's extra DRC rules
-------------------------

Sign-off leaves the kit's extra rules out at this size. They ran once, on the layout of run 006 (the
release layout is not yet built), in a configuration of their own, ``signoff/inb_chip_extra.toml``, with
``signoff run signoff/inb_chip_extra.toml --only drc`` and its own output folder. They took 86 minutes
and found no marker beyond those that sign-off does not count inside the kit's pad cells::

   PASS  drc          3 of 3 items passed, 5164 s
           note: not counted: 971 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

They were not run on run 007's layout.

Not met or not checked
----------------------

- The flow's own final report is not clean. Its misses are on pad paths, where the flow's extraction puts
  about 1.5 pF on each pad cell's ``pad`` pin and sign-off has the pin's 0.22 pF (finding F3).
- The global router's overflow rose from 15 to 35 tracks, all on edges with free tracks; routing left no
  violation.
- The kit's extra DRC rules were not run on this layout, only on run 006's.
- Hold at the fast corner is +0.034 ns, on a working-buffer data input.
- The release build from a clean checkout has not been made.
