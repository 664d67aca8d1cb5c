Run 015: release 1.2's layout timed at 135 MHz
==============================================

The 135 MHz grade runs ``core_clk`` at 7.407 ns in the functional and BIST
modes, with the same uncertainties, derates and port budgets as the 118 MHz
grade. Before any change, release 1.2's layout (run 014) was timed with the
grade's constraints: ``signoff run signoff/inb_chip_135.toml --only sdc`` on
run 014's build, which extracts afresh and times every mode at every corner.
No flow ran. The table comes from ``scripts/path_classes.py`` on that run's
``timing/MODE/CORNER/sta.tsv``, one line for each endpoint with its worst
path, setup at the slow corner and hold at the fast one, the worse of the
functional and BIST modes.

.. table:: Worst slack by path class, run 014 at 7.407 ns and at 8.474 ns (ns)

   ================================================== ===== ======= ======== ======== ========
   class                                              ends  failing setup    setup    hold
                                                                    7.407 ns 8.474 ns fast
   ================================================== ===== ======= ======== ======== ========
   SRAM read data into the read registers             416   193     -0.357   +0.710   +1.697
   registers into SRAM inputs, functional             525   0       +0.264   +1.331   +0.053
   registers into SRAM inputs, BIST                   554   0       +1.995   +3.062   +0.037
   equalizer multipliers and adder tree to the slicer 2,566 20      -0.280   +0.787   +0.113
   detector accumulators                              1,876 4       -0.101   +0.966   +0.115
   reconstruction and merge                           482   0       +0.030   +1.097   +0.146
   FIFOs and crossings                                5,254 0       +0.090   +1.157   +0.125
   clock-gate enables                                 63    0       +0.316   +1.383   +0.289
   ports                                              2,196 2       -0.148   +0.919   +0.146
   other paths                                        3,492 0       +0.059   +1.126   +0.109
   ================================================== ===== ======= ======== ======== ========

Hold does not depend on the period. In all, 219 endpoints failed, the worst
by 0.357 ns (``u_hist_0`` read data into ``dout[26]``).

.. table:: Clock arrival at each SRAM and at its own read registers, run 014, slow corner (ns)

   ========== ====== ========== =======
   SRAM       A_CLK  registers  advance
   ========== ====== ========== =======
   u_coef     2.171  1.967      -0.204
   u_ers      1.855  1.933      +0.078
   u_hist_0   2.132  2.007      -0.124
   u_hist_1   2.183  2.002      -0.181
   u_hist_2   2.030  1.959      -0.071
   u_hist_3   1.999  1.991      -0.008
   u_hist_4   2.039  2.005      -0.034
   u_hist_5   2.015  1.998      -0.018
   u_hist_6   1.650  1.961      +0.311
   u_hist_7   1.632  1.973      +0.342
   u_wb_0     1.967  1.921      -0.046
   u_wb_1     1.771  1.962      +0.191
   ========== ====== ========== =======

The registers column is the mean arrival at the wrapper's read registers,
from ``make excerpts``' arrival list of run 014. Advance is that mean less
the SRAM's own arrival. The clock script hung each SRAM on the nearest leaf
of the register tree, so eight SRAMs were clocked later than their own read
registers.

Causes
------

SRAM read data. The SRAM's clock-to-output is 6.38 ns at the slow corner,
so the read path has about 0.5 ns for wire and setup after the uncertainty.
Every failing read endpoint belongs to an SRAM with less than 0.35 ns of
advance, and ``u_hist_6``, at 0.31 ns, still failed by 0.13 ns.

Equalizer and detector. The worst path runs from ``u_hist_0``'s read
register to ``u_fse_eq.line_sum``. The read data leaves the fenced read
registers through an ``inv_1`` that drives 0.18 pF with a 0.92 ns edge, and
the read registers' gated branch arrives 0.31 ns after the equalizer's gated
branch. The detector's four endpoints are the same kind of path from
``u_wb_1``. The layout was repaired for 8.474 ns, where these paths had
0.79 ns and more to spare.

Ports. ``bist_done`` and ``bist_fail`` are timed to the pin with 1.0 ns
outside. The pad drives the 5 pF board load in 3.58 ns, and the register's
clock arrives 2.06 ns after the clock's pin, so only 0.66 ns remains for
the register and two inverters.

Plan
----

1. Clock advance at the SRAMs. The clock script feeds each SRAM's two clock
   pins through a buffer of its own from the tree net whose arrival lies
   0.5 ns before the mean of its read registers. ``A_BIST_CLK`` moves with
   ``A_CLK``, because in BIST the macro reads on it while Liberty times
   ``A_DOUT`` from ``A_CLK`` alone. The functional inputs lose the advance
   against their setup (worst +0.264 ns with 0.34 ns of advance today) and
   the BIST inputs keep over 1.4 ns. Hold into the SRAM inputs gains the
   advance, and the read path's hold (1.697 ns) keeps more than a ns.
2. The flow at the grade's period. Synthesis and every repair aim at
   7.407 ns, which is expected to close the equalizer and detector paths
   by sizing and buffering. No RTL is retimed, since no class misses by more
   than the clock advance or repair can give.
3. The BIST status registers clocked 0.4 ns early in the same way. Sign-off
   allows port registers 0.5 ns from the mean arrival, and they were within
   0.02 ns of it.
4. A repair on the routed design with the router's extraction, for limits
   and timing that global-route repair leaves, and a buffer beside every
   SRAM input whose edge is slower than 0.45 ns when the tree is built.
5. The core sized from the last routed layout's cell area (R4).

The hand-off to a fresh reviewer of this plan and its findings are in the
design review, rows G1 onwards.
