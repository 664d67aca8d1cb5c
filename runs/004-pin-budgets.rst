Run 004: budgets at the pins, repair margins and fill
=====================================================

Run 004 took the faults of run 003 into the constraints and the flow. Port budgets now count from the
clock at the chip's pins, repair keeps a 10% margin on capacitance and slew, the growth is 1.23, and the
scan lockup latches are joined to the supply nets. Because the constraints changed, the text was
synthesized again (47,799 cells in the sign-off count). Synthesis read the working tree, which then held
an uncommitted change of ``blk_sched`` that keeps both engine clocks running under the core reset.

.. table:: Before and after

   ===================================  ==================  ==================
   Figure                               Run 003             Run 004
   ===================================  ==================  ==================
   Core side, die side (um)             1,848.96, 2,590.08  1,848.48, 2,589.60
   Cell area (um2)                      950,158             959,932
   Utilization                          52.3%               52.6%
   if_clk insertion, slow corner (ns)   1.26 to 1.33        1.31 to 1.40
   Setup slack, sign-off (ns)           +0.784              +0.627
   Hold slack, sign-off (ns)            +0.031              +0.039
   Clock latency, skew (ns)             1.752, 0.613        1.752, 0.612
   Power, IR drop                       21.65 mW, 1.19%     22.08 mW, 0.98%
   electrical                           1 pin over          pass
   sdc                                  6 items fail        pass
   ===================================  ==================  ==================

Setup slack fell by 0.16 ns at the slow corner. The path was not traced further, since it still meets the
period at every corner and in every mode.

Sign-off
--------

``signoff run signoff/inb_chip.toml --out build/signoff/full --record`` took 44 minutes and wrote the
figures to ``signoff.csv``::

   SIGNOFF FAIL inb_chip (not signed off): 25 passed; failed: rtl, crossings, routing, drc

Two of the failed checks are the layout's:

- ``routing``: ``fail top_layer: 52 nets above Metal5: bist_done on TopMetal2 at 1446.000 105.000 um, ...``.
  These are the signal ports on the bond pads, which a chip with a pad ring cannot move below TopMetal2.
- ``drc``: the density rules ``AFil.g``, ``GFil.g`` and ``M2Fil.h`` to ``M5Fil.h``, as in run 003. This run
  was streamed before the own fill tiles existed.

Fill
----

The own fill (``flow/gds_fill.py``) was then run on the sealed stream of this layout and checked with the
kit's density deck alone (``run_drc.py --density_only``), without the kit's metal fill that ``make gds``
adds after it:

.. table:: Density with the own fill alone

   ===========  ========  =====================================================
   Layer        Global    Result
   ===========  ========  =====================================================
   Activ        36.13%    passes (35 to 55%)
   GatPoly      16.03%    passes (at least 15%)
   Metal3       48.13%    passes, every window
   Metal4       49.31%    passes, every window
   Metal2       31.75%    global under 35%, two windows at 22.7 and 24.9%
   Metal5       46.51%    five windows at 18.2 to 24.6%, over the macro bank
   Metal1       27.36%    no fill of its own, three windows at 24.1 to 24.8%
   TopMetal2    23.71%    no fill of its own, global under 25%
   ===========  ========  =====================================================

The kit's metal fill, which follows in ``make gds``, fills Metal1, Metal2 and the top metals where the
squares leave room, and it brought the top metals and the global Metal1 and Metal2 densities above their
limits in run 003. The Metal5 windows over the macro bank stay low because the own fill keeps Metal2 to
Metal5 off the macros, while the macros use only Metal1 to Metal4. The combined stream was not checked by
sign-off within this session.

Not of the layout: ``rtl`` (154 of 8,009 registers of ``hist_ctrl`` and ``blk_sched`` paired differently by
synthesis, ``equiv`` passes) and ``crossings`` (the engine clock gates' enables and the engine's resets,
after the reset-clock change of ``blk_sched``).
