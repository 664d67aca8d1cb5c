Run 003: gated engine and the whole sign-off
============================================

The text with the gated engine and four equalizer taps was synthesized again (45,136 cells, 770,808 um2
of standard cells) and taken to GDS with the settings of run 002. The core became 1,848.96 um and the die
2,590.08 um. The trunk hook widened two narrowed paths, and detailed routing ended with no violation.

.. table:: Layout figures

   ==================================  ===================
   Figure                              Run 003
   ==================================  ===================
   Core side, die side (um)            1,848.96, 2,590.08
   Cell area (um2)                     950,158
   Utilization                         52.3%
   core_clk tree                       5,348 sinks, 845 buffers, 13 levels
   if_clk insertion, slow corner (ns)  1.26 to 1.33
   Setup, hold at global route (ns)    +0.746, +0.100
   Router violations                   0
   ==================================  ===================

Sign-off
--------

``signoff run signoff/inb_chip.toml --out build/signoff/full`` took 55 minutes and ended::

   SIGNOFF FAIL inb_chip (not signed off): 22 passed; failed: mutants, rtl, crossings, routing, drc, electrical, sdc, record

Timing, clocks, power and drop passed:

.. table:: Sign-off figures

   =========================  ============================
   Figure                     Value
   =========================  ============================
   Setup slack, slow corner   +0.784 ns
   Hold slack, fast corner    +0.031 ns
   Clock latency, skew        1.752 ns, 0.613 ns
   Port skew                  0.041 ns
   Clock slew                 64 ps
   Power (workload)           21.65 mW
   IR drop                    1.19% (12.9 mV), limit 1.6%
   LVS                        25 of 25 items
   =========================  ============================

The failing items of the layout were these::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_hist_6.dout[28]$_DFF_P_/Q 305.2 fF (at most 300)
   fail input_delay/func: ... smp_chan[0], smp_chan[1], smp_chan[2] and 13 more: [3.14, 14.14] ns against the pin edge
        at slow_1p08V_125C (min at most 2, max at least 13)
   fail output_delay/func: ... smp_ready: [-1.14, 11.86] ns against the pin edge at slow_1p08V_125C
   fail top_layer: 52 nets above Metal5: bist_done on TopMetal2 at 1446.000 105.000 um, ...
   fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
   fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
   fail rule/M2Fil.h: 9 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'

The port delays were written against the mean clock arrival at the registers. Sign-off holds the pads to
pin timing, so every budget moved by the tree's insertion delay (1.14 ns on if_clk, 1.75 ns on core_clk).
The constraints now name each clock alone, which counts the insertion delay inside the budgets. The one
register over its capacitance limit was left by repair on estimated wires, so repair now keeps a 10% margin
on capacitance and slew.

Global Activ density was 30.8% and GatPoly 12.4%, because the fill left Activ and GatPoly out. Metal2 to
Metal5 covered 16 to 24% of the 800 um windows over the logic, because the kit's metal fill keeps 1.5 to
2 um between its squares and the routing there is sparse. The 971 Pad.fR markers where the bond pads meet
their pads were noted by sign-off and not counted.

The signal ports lie on the bond pads, on TopMetal2, so the locked routing limit (no signal above Metal5)
cannot be met by a chip with a pad ring as the check reads it. That needs a decision on the limit.

Not of the layout: ``mutants`` (the workload run fails on the text as Yosys reads it), ``rtl`` (204 of
8,012 registers of ``hist_ctrl`` paired differently by synthesis, while ``equiv`` passed), ``crossings``
(no ``[[crossing]]`` entries yet) and ``record`` (no ``runs/signoff.csv`` row yet).
