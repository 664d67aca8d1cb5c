Run 014: release 1.2
====================

Release 1.2 is commit 0f4c0d7. Its build started from a clean clone of that
commit with an empty ``build/`` folder, beside the project's lock, and ran
``make release`` once, with the flow on 8 threads and the own checks on 4.
In 99 minutes it synthesized the RTL, built the layout to a sealed and
filled GDS, ran the whole sign-off under the release bars with the power goal,
every own check, the hand-off views with their read-back, the report excerpts
and the lockup-latch paths. Nothing was taken from an earlier build.

The release adds 61 clock gates to the register banks that load rarely (run
records 012 and 013), the read-register proof, the power goal and the power
breakdown. The testbench and its cases are those of release 1.1.

Layout
------

Synthesis gave run 013's netlist and the flow its final DEF, byte for byte
(MD5 ``5558ffa3`` for the DEF), and the GDS is run 013's as well (MD5
``2d33649e``), so the kit's extra DRC rules of run 013 hold for it. The
picture ``layout.png`` shows this layout.

Sign-off
--------

``signoff run signoff/inb_chip.toml --release`` ended in SIGNOFF PASS with 30
checks passed, the lock compare, the goals and the record among them, and
nothing open or pending::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  slack        81 of 81 items passed, 292 s
   PASS  power        5 of 5 items passed, 1292 s
   PASS  mutants      2 of 2 items passed, 1354 s
   PASS  rtl          7 of 7 items passed, 1772 s
   PASS  drc          3 of 3 items passed, 2752 s
   PASS  lvs          23 of 23 items passed, 2854 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS inb_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

``014-signoff-excerpt.txt`` has every verdict line with its notes. Every
figure equals run 013's: power 28.43 mW against the goal of 34.5 mW, setup
+0.710 ns at the slow corner, hold +0.037 ns at the fast corner in every mode
(release 1.1: +0.702 and +0.034 ns), drop 1.72 mV (0.16%), cell area
923,658 um2 and 1,124 cycles a block. The record check found every main
figure within 2% of ``signoff.csv``, which run 013 wrote. The mutant draw
keeps the five survivors of run 013 (93% and 85%), and the RTL comparison
rests 570 of 26,415 points on random cycles.

``014-paths-and-clocks.txt`` has the worst setup and hold path of each of the
four modes at each corner, and now the worst clock-gating setup and hold of
each: 63 gates in every mode and corner, worst setup +1.383 ns at
``u_pass_gate`` (slow, func) and hold +0.289 ns at the read gate of
``u_hist_4`` (fast).

Own checks and release checks
-----------------------------

.. table:: Own checks of the release run

   ========================== ==================================================================
   check                      result
   ========================== ==================================================================
   ``check-scan``             both chains shifted on the final netlist, 4,065 flip-flops each,
                              no differing bit
   ``check-capture``          24 patterns, 191,792 bits compared against the RTL, none differs;
                              3,328 macro read-register bits masked, no flip-flop without its
                              RTL register
   ``check-xprop``            passes on the RTL and the netlist
   ``check-em``               worst 0.23 of the bound, a Metal1 rail
   ``check-tm2``              closest TopMetal2 spacing 5.000 um
   ``check-trunk``            five trunk nets at twice the minimum width
   ``check-top-layer``        no routed signal above Metal5
   ``check-bist-netlist``     fault-free BIST passes, 27 injected faults each found in their
                              group; BIST 17.6 mW against 33.2 mW for the workload
   ``check-peak-power``       28.17 mW with every SRAM access priced, 0.99 of sign-off's figure
                              without the pads
   ``check-capture-settling`` ``scan_en`` 5.903 ns and ``test_mode`` 8.414 ns after their pins
                              at the slow corner, slack at least +12.583 ns
   ``check-read-gates``       the read registers of the three wrappers proved equal to
                              free-running ones
   ``check-handoff``          114 of 114 read-back items, the chain list and the capture SDC
                              among them
   ``lockup-paths``           hold into the latches +0.255 and +0.220 ns (fast), setup through
                              them at least +17.35 ns (slow)
   ========================== ==================================================================

On the release commit's RTL, in a build folder of their own, ``make
bist-faults``, ``bist-faults-fails``, ``bench-probes``, ``bench-probes-fails``,
``check-read-gates`` and ``check-read-gates-fails`` passed. ``make
check-capture-fails`` and ``power-breakdown`` ran on run 013's layout, which
is this one: the tied ring flip-flop failed in 3 patterns, and the breakdown
of this run's sign-off gives the tables of record 013 to the last digit.

After the release
-----------------

``make check-capture-timed`` ran on the release clone after ``make release``.
It wrote SDF at the slow and fast corners from the sign-off run's layout and
extraction and ran the first capture pattern of each clock with those delays,
the two corners side by side, in 30 minutes:

.. table:: Capture patterns with delays on the release netlist

   ====== ========================== ============ ================================
   corner bits compared (own, other)  netlist run  timing-check reports of models
   ====== ========================== ============ ================================
   slow   7,714 and 16,260            1,662 s      2,684,304 on 481 instances
   fast   7,714 and 16,260            1,802 s      1,663,371 on 291 instances
   ====== ========================== ============ ================================

No bit differed at either corner. The timing-check reports, which only report,
grew from release 1.1's 16,088 on 5 instances and 612,081 on 12. The run
gives no list of them, and they were not studied, so their cause is not
known. Its failing case was not run on this netlist.

What failed or went unchecked
-----------------------------

* The enable logic of the clock gates is not observed in scan capture
  (design review P6), and no pattern generator was run.
* ``make check-capture-timed`` ran after the release and passed, but its
  models' timing-check reports rose to millions on hundreds of instances and
  were not studied.
* The busy-engine and BIST supply currents of the integration notes were not
  measured again.
* The other open items of release 1.1 stand (run record 011), but for hold
  at the fast corner, now +0.037 ns.
