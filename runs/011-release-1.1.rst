Run 011: release 1.1
====================

Release 1.1 is commit 3328328. Its build started from a clean clone of that
commit with an empty ``build/`` folder, beside the project's lock, and ran
``make release`` once, with the flow on 8 threads and the own checks on 4.
In 92 minutes it synthesized the RTL, built the layout to a sealed and filled
GDS, ran the whole sign-off under the release bars with the new capture mode,
every own check, the hand-off views with their read-back, the report excerpts
and the lockup-latch paths. Nothing was taken from an earlier build.

The release adds scan capture as a sign-off mode, capture patterns on the
final netlist, the settling check of ``scan_en`` and ``test_mode``, the chain
list in the hand-off, and the flow's view of the bond pad (run 009). The RTL
did not change.

Layout
------

Synthesis gave run 008's netlist and the flow its final DEF, byte for byte
(MD5 ``ba05ee0c`` for the DEF). The reset constraints moved to a file of their
own with the same commands, and the bond pad view changes only the flow's
final extraction (run 009). KLayout's stream compare finds no difference
between this GDS and run 008's. The picture ``layout.png`` is therefore
unchanged.

The flow's own final report now has no negative slack: WNS and TNS 0, worst
setup +0.71 ns and worst hold +0.03 ns, where run 008's report read -1.28 ns
on ``bist_fail``, -0.97 ns on ``smp_ready`` and -0.47 ns on a ``scan_en``
path.

Sign-off
--------

``signoff run signoff/inb_chip.toml --release`` ended in SIGNOFF PASS with 30
checks passed, the lock compare among them, and nothing open or pending::

   PASS  slack        81 of 81 items passed, 222 s
   PASS  crossings    19 of 19 items passed, 256 s
   PASS  constrained  33 of 33 items passed, 347 s
   PASS  sdc          40 of 40 items passed, 349 s
   PASS  gatesim      24 of 24 items passed, 707 s
   PASS  rtl          7 of 7 items passed, 1445 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS inb_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

``011-signoff-excerpt.txt`` has every verdict line with its notes. The
record check found every main figure within 2% of ``signoff.csv``, whose
timing figures run 010 renewed for the capture mode. Setup slack is
+0.702 ns at the slow corner and hold slack +0.034 ns at the fast corner in
every mode, as in run 008, so no mode's hold fell below release 1.0's. The
RTL comparison rests 564 of 26,379 points on random cycles, as in run 008.

.. table:: Worst capture slack of the release run (ns)

   =========================== ======== ======== ======== ==========================================================
   check                       slow     typical  fast     worst path
   =========================== ======== ======== ======== ==========================================================
   setup (crossing bound)      +6.941   +12.144  +15.028  ``core_rst_n`` to ``u_cfg_ring.coef_shadow[439]``
   recovery                    +12.251  +15.243  +16.951  ``core_rst_n`` to ``u_cfg_ring.clipped_count[5]`` (slow)
   hold                        +0.124   +0.068   +0.034   ``buffer_din[13]`` to ``u_wb_0.u_mem/A_DIN[13]``
   removal                     +20.031  +19.938  +19.897  ``ring_rst_n`` to ``u_xr_ring.u_a_reset.stage``
   =========================== ======== ======== ======== ==========================================================

These equal the capture mode's first run on run 008's layout (record 010).
``011-paths-and-clocks.txt`` has the worst setup and hold path of each of the
four modes at each corner.

Own checks and release checks
-----------------------------

.. table:: Own checks of the release run

   ========================== ==================================================================
   check                      result
   ========================== ==================================================================
   ``check-scan``             both chains shifted on the final netlist, 4,060 and 4,058
                              flip-flops, no differing bit
   ``check-capture``          24 patterns, 191,504 bits compared against the RTL, none differs;
                              3,328 macro read-register bits masked
   ``check-xprop``            passes on the RTL and the netlist
   ``check-em``               worst 0.22 of the bound, a Metal1 rail
   ``check-tm2``              closest TopMetal2 spacing 5.00 um
   ``check-trunk``            four trunk nets at twice the minimum width
   ``check-top-layer``        no routed signal above Metal5
   ``check-bist-netlist``     fault-free BIST passes, 27 injected faults each found in their
                              group; BIST 27.5 mW against 42.0 mW for the workload
   ``check-peak-power``       35.47 mW with every SRAM access priced, 0.92 of sign-off's figure
   ``check-capture-settling`` ``scan_en`` 5.731 ns and ``test_mode`` 7.113 ns after their pins
                              at the slow corner, slack at least +13.263 ns
   ``check-handoff``          114 of 114 read-back items, the chain list and the capture SDC
                              among them
   ``lockup-paths``           hold into the latches +0.274 and +0.206 ns (fast), setup through
                              them at least +17.2 ns (slow)
   ========================== ==================================================================

After the release run, the same clone ran ``make check-capture-fails``,
``check-capture-settling-fails``, ``check-handoff-fails``, ``excerpts-fails``,
``check-scan-fails``, ``bist-faults``, ``bist-faults-fails``,
``check-bist-faults-fails``, ``bench-probes`` and ``bench-probes-fails``, and
each passed. The capture check found the ring flop whose input was tied in
three patterns, the settling check found six negative results with both pins
moved 0.2 ns before the edge, and the hand-off check failed the chain list with
two flops swapped and a core flop listed on ``if_clk``. A clean clone of the
documents' commit 771ad1c with an empty ``HOME`` passed ``.ci/run``, 8 of 8
steps in 8 minutes 31 seconds.

After the release
-----------------

``make check-capture-timed`` (commit 2d5a6de) ran on the release netlist and
the release sign-off run, in a build folder that links to both. It wrote SDF
at the slow and fast corners from the sign-off run's layout and extraction,
and ran the first capture pattern of each clock with those delays, the two
corners side by side:

.. table:: Capture patterns with delays on the release netlist

   ====== ========================== ============ ================================
   corner bits compared (own, other)  netlist run  timing-check reports of models
   ====== ========================== ============ ================================
   slow   7,702 and 16,236            1,800 s      16,088 on 5 instances
   fast   7,702 and 16,236            1,736 s      612,081 on 12 instances
   ====== ========================== ============ ================================

No bit differed at either corner. ``check-capture-timed-fails``, with one ring
flop's input tied low and the slow delays, read 0 where the RTL gives 1 and
failed. The reports were not listed instance by instance. The chip has 12
SRAM macros, whose models check hold against a fixed 1.0 ns that the SDF's
conditional checks do not replace, and the first 300 reports of a separate
shift with the slow delays were all such checks.

What failed or went unchecked
-----------------------------

* Hold at the fast corner has 0.034 ns of slack.
* The capture patterns ran without delays, and no pattern generator was run,
  so their stuck-at fault coverage is not known. 2,971 flip-flops never
  changed at their own edge, so only their hold value was compared.
* ``scan_en`` and ``test_mode`` are held by case analysis in the capture mode,
  so their settling is timed by the own check on the sign-off run's
  extraction, not by the sign-off command.
* Neither extraction counts the bond pad's own metal on the port nets.
* The release's capture check runs without delays; the timed check above ran
  one pattern per clock after the release. A shift with the slow corner's SDF
  (run apart from the release, on run 008's extraction) passed but reported
  12,689 timing-check violations on five instances. The first 300 were hold
  checks of four SRAM models against their own 1.0 ns limits, the one
  examined had unknown inputs, and the rest were not studied.
* The kit's extra DRC rules were not run again. The GDS equals that of runs
  008 and of the rehearsal build of 879cf22 on which they passed.
* Six mutants survive the sign-off's draw (numbers 7, 18, 21, 90, 94 and
  101). The project's fault runs catch mutant 7. The other five have no test
  at the pins.
