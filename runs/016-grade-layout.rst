Run 016: the layout at the 135 MHz grade
========================================

The plan of record 015 was built in three layouts from the same flow, each
taken from synthesis to the final database with ``make final`` (about four
minutes on eight threads) and timed by sign-off's ``slack``, ``clocks`` and
``electrical`` checks of both configurations. The third is the layout that
``make signoff`` and the release carry on.

.. table:: Layouts of run 016

   ====== ========================================== ============== ============ ===========================
   layout change                                     setup 135/118  hold         sign-off checks
   ====== ========================================== ============== ============ ===========================
   A      flow at 7.407 ns, clock advance            +0.214/+0.857  +0.064       electrical fails
   B      A, routed repair, soft SRAM inputs         +0.218/+0.859  +0.079       slack, clocks, electrical
   C      B, read module, ``fmt_tx``, stitcher, G3   +0.056/+0.776  +0.080       also crossings
   ====== ========================================== ============== ============ ===========================

Setup is the worst of every mode at the slow corner at each grade, and hold
the worst at the fast corner, which does not depend on the grade.

Layout A
--------

Synthesis at 7.407 ns met its own estimate with 0.16 ns to spare, 43,837
cells. With the SRAM clocks advanced by the clock script, the flow's repair
after the tree left only ``bist_done`` and ``bist_fail`` short (-0.35 ns),
whose pads take 3.58 ns into the board's 5 pF. The BIST status registers
were then clocked 0.4 ns early in the same way, and the tree's repair
closed. Sign-off's electrical check failed on two nets that the flow had
seen and left:

::

   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_core.u_hist_5.u_mem/A_WEN 0.6723 ns (at most 0.5952), rebuffer9309/A 2.582 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _36294_/X 396.6 fF (at most 300)

``_36294_`` is an ``and2_1`` in ``hist_ctrl`` whose net the router took
round the history macros, 0.34 pF by its own extraction. ``A_WEN`` of
``u_hist_5`` is driven by an ``o21ai_1``, for which repair finds no stronger
cell, and its pin warning (RSZ-9973) stood from the tree to detailed routing.

Layout B
--------

Two steps were added: the router's own repair on the routed design with its
extraction (``tools/routed_repair.tcl``, before the trunk is widened), which
rebuffered the long net, and a buffer beside every SRAM input whose slew
exceeded 0.45 ns when the tree was built. Electrical then passed. The core
had been sized with 935,000 um2 of cells and finished with 916,296 um2, at
51.48%, and ``FINAL_CELL_AREA`` took that figure.

Layout C
--------

Layout C has the read module of review item R3, the ``fmt_tx`` change (design
review B1), scan stitching that keeps a synchronizer stage with its next
stage through a gate (B2) and the soft-input buffers kept from later repair
(G3). On the read-module layout the routed repair's third round stopped
with an internal error (LPN-0009), so it runs one round, which is the round
that kept its repair on layout B. The flow's figures at global route were
-0.06 ns of setup and total, 75 tracks over the adjusted capacity on 64 edges
and none over the real one. Detailed routing ended without a violation and
the final database had no setup or hold miss by the router's extraction.
The core is 1,836.48 um and the die 2,577.60 um, and the cells take
925,322 um2, 52.34% with the macros.

.. table:: Worst slack by path class, layout C, sign-off extraction (ns)

   ================================================== ===== ======= ======== ======== ========
   class                                              ends  failing setup    setup    hold
                                                                    7.407 ns 8.474 ns fast
   ================================================== ===== ======= ======== ======== ========
   SRAM read data into the read registers             416   0       +0.183   +1.250   +1.515
   registers into SRAM inputs, functional             525   0       +1.084   +2.151   +0.080
   registers into SRAM inputs, BIST                   554   0       +2.048   +3.115   +0.087
   equalizer multipliers and adder tree to the slicer 2,565 0       +0.229   +1.296   +0.121
   detector accumulators                              1,876 0       +0.130   +1.197   +0.109
   reconstruction and merge                           482   0       +0.450   +1.517   +0.118
   FIFOs and crossings                                5,285 0       +0.749   +1.816   +0.102
   clock-gate enables                                 63    0       +2.076   +3.143   +0.303
   ports                                              2,197 0       +0.056   +0.776   +0.263
   other paths                                        3,464 0       +0.962   +2.029   +0.112
   ================================================== ===== ======= ======== ======== ========

Against record 015's table of release 1.2 at 7.407 ns, the read class moved
from -0.357 to +0.183 ns, the equalizer from -0.280 to +0.229, the detector
from -0.101 to +0.130 and the ports from -0.148 to +0.056 ns (``bist_done``).
The SRAM inputs kept over 1 ns of setup at 7.407 ns with the advance, and
their hold at the fast corner rose from +0.053 and +0.037 ns to +0.080 and
+0.087 ns. It is still the thinnest hold of the chip (design review G4).

.. table:: Clock advance of each SRAM over its read registers, layout C (ns)

   ========== ====== ======
   SRAM       slow   fast
   ========== ====== ======
   u_coef     0.446  0.200
   u_ers      0.601  0.256
   u_hist_0   0.542  0.242
   u_hist_1   0.542  0.246
   u_hist_2   0.733  0.306
   u_hist_3   0.574  0.277
   u_hist_4   0.589  0.238
   u_hist_5   0.498  0.205
   u_hist_6   0.550  0.226
   u_hist_7   0.613  0.252
   u_wb_0     0.521  0.215
   u_wb_1     0.556  0.227
   ========== ====== ======

The advance was read with ``scripts/path_classes.py`` from one timing session
per corner on layout C's sign-off extraction (``scripts/clock_latency.tcl``).
The script aims at 0.5 ns at the slow corner and chooses among the tree's
levels, so each SRAM lands within 0.23 ns of the aim. At the fast corner
the same buffers give about half as much. The slowest SRAM input at the slow
corner is ``u_wb_0`` ``A_BIST_EN`` at 0.354 ns, against the macros' 0.595 ns
(design review G3).

Not run on these layouts: power, drop, DRC and LVS, which the sign-off of
layout C gives in the release record.
