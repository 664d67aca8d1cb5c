Run 018: SRAM BIST clock pins held out of the tree
==================================================

Release 1.3 (run 017) failed one own check. The hand-off read-back found no
parasitics for ten nets of the core clock tree, whose leaf buffers drove no
load. The clock script had held each SRAM's ``A_CLK`` out of the tree while
it was built, but not ``A_BIST_CLK``, which the RTL ties to the same clock.
The tree builder hung ten leaf buffers on the ``A_BIST_CLK`` pins alone, and
the clock advance then moved both pins of every SRAM onto a buffer of its
own, which left those ten buffers without a load.

The clock script now holds both pins out of the tree, joins them to one
leaf net with room for two more loads, and gives them their advance buffer as
before. The flow then stops if any buffer or inverter drives no load
(``flow/buffer_loads.tcl``). Run on release 1.3's final database that check
fails and names the ten buffers:

::

   Error: 10 buffers drive no load: clkbuf_leaf_18__00430_ clkbuf_leaf_19__00430_ clkbuf_leaf_21__00430_ ...

Two layouts were built from the same netlist with ``make final`` and timed by
sign-off's ``slack``, ``clocks`` and ``electrical`` checks of both
configurations, in the project's working build folder.

.. table:: Layouts of run 018

   ====== =========================================== ============== ======== ==============
   layout change                                      setup 135/118  hold     sign-off checks
   ====== =========================================== ============== ======== ==============
   A      both clock pins held out (241a398)          -0.110/+0.747  +0.089   slack fails
   B      A, advance chooses the latest net in time   +0.049/+0.763  +0.099   all three pass
          (3aa0489)
   ====== =========================================== ============== ======== ==============

Layout A
--------

Without the twelve ``A_BIST_CLK`` pins the tree builder made another tree.
Its mean insertion delay at the registers rose from 2.219 to 2.334 ns (slow
corner, placement estimate), and the two BIST status registers lie at the end
of chains of ten and eleven buffers. The advance took, for each group of pins, the
tree net whose arrival came nearest to its target. For ``bist_done`` that net
was 0.146 ns late, because the levels of its chain lie 0.13 to 0.18 ns apart,
and its pad path failed at 7.407 ns:

::

   fail output_setup/func/slow_1p08V_125C: -0.10962 ns (at least 0), u_core.u_mbist.bist_done$_DFFE_PN0P_/Q to bist_done
   fail setup/func/slow_1p08V_125C: -0.009837 ns (at least 0), u_core.u_hist_6.u_read.dout[12]$_DFF_P_/Q to u_core.u_blk_sched.u_imp_detect.s1_envelope[12]$_DFF_P_/D

The second path runs through an ``inv_1`` that repair left driving 0.22 pF.

Layout B
--------

A late clock at an SRAM costs setup on its read path, and at a status
register it costs setup at the pad. An early one costs setup only on the
paths into the SRAM inputs and into the status registers, which kept over a
nanosecond at 7.407 ns in run 016. The advance now takes the latest tree net
that arrives no more than 30 ps after its target, and the earliest when none
does, and its log lists every candidate with its arrival. All three checks
pass at both grades:

::

   figures: period_ns=7.407 setup_slack_ns=0.04917 hold_slack_ns=0.099327
   figures: period_ns=8.474 setup_slack_ns=0.76253 hold_slack_ns=0.099327

.. table:: Worst slack by path class, layout B, sign-off extraction (ns)

   ================================================== ===== ======= ======== ======== ========
   class                                              ends  failing setup    setup    hold
                                                                    7.407 ns 8.474 ns fast
   ================================================== ===== ======= ======== ======== ========
   SRAM read data into the read registers             416   0       +0.170   +1.237   +1.504
   registers into SRAM inputs, functional             525   0       +0.789   +1.856   +0.101
   registers into SRAM inputs, BIST                   554   0       +1.493   +2.560   +0.099
   equalizer multipliers and adder tree to the slicer 2,565 0       +0.185   +1.252   +0.121
   detector accumulators                              1,876 0       +0.095   +1.162   +0.131
   reconstruction and merge                           482   0       +0.539   +1.606   +0.128
   FIFOs and crossings                                5,265 0       +0.419   +1.486   +0.129
   clock-gate enables                                 63    0       +1.554   +2.621   +0.287
   ports                                              2,196 0       +0.049   +0.763   +0.305
   other paths                                        3,484 0       +0.526   +1.593   +0.100
   ================================================== ===== ======= ======== ======== ========

The table comes from ``scripts/path_classes.py`` on the two sign-off runs
(the 118 MHz run counts 17 fewer crossing endpoints and 17 more port
endpoints, as in run 016). Against run 016 the SRAM inputs lost 0.30 ns
(functional) and 0.56 ns (BIST) of setup and gained 0.01 to 0.02 ns of hold,
because the advance now errs early. The worst path at 7.407 ns is ``bist_fail`` to its pad, and the worst
hold is ``bist_addr[2]`` into ``u_hist_5``.

At global route the flow reported -1.02 ns and -10.78 ns of setup, against
-0.06 ns in run 016. The worst path ran through an ``a21oi_1`` in the
equalizer whose estimated route carried 0.21 pF, 2.45 ns of delay. Global
routing left 267 tracks over the adjusted capacity on 177 edges and none over
the real one, and detailed routing ended without a violation. The flow's own
extraction of the final database showed +0.15 ns, and sign-off's the figures
above, so the miss was the estimate of one route. The flow runs from the tree
to the final database in under two minutes, so the layout was judged on its
extraction rather than stopped at global route.

Repair added 648 buffers more than in run 016 (5,487 against 4,839), and
the cells take 929,114 um2, 52.45% with the macros, inside
``check-floorplan-final``'s half point. The router's power estimate stayed
within 0.2%.

Not run on these layouts: power, drop, DRC, LVS and the own checks, which
the release of this layout gives (run 019).
