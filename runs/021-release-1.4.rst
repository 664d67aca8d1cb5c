Run 021: release 1.4
====================

Release 1.4 was built from a clean clone of commit 9e191c4 beside the
project's lock, with ``build/`` an empty folder in the clone. ``make
release`` ran from 21:25 to 23:11 on 2026-12-26 (106 minutes) with nothing
else heavy on the machine, and failed. Both sign-off runs of the ECO stopped
at once:

::

   ERROR design       0 of 1 items passed, 0 s
           error run: design: there is no file build/eco/design.json
   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/eco/synth/inb_chip.v
   SIGNOFF FAIL inb_chip_eco (not signed off): 1 passed; failed: design, bench, coverage, ...
   make release: failed: signoff check-capture-timed lockup-paths_eco check-capture-timed-fails_eco handoff_eco excerpts excerpts

The ECO's sign-off runs waited only for its layout (``make eco``), not for
its patched RTL's design files (``make eco-rtl``) or the netlist synthesized
from that RTL (``make eco-synth``). In the development build of run 020 both
had been made by hand before, so the fault did not show there. Commit
f3b2149 makes the runs wait for all three. Every step that reads the ECO's
sign-off runs failed with them: ``check-em``, ``check-peak-power`` at both
grades, ``check-capture-settling``, ``check-test-trees``,
``check-bist-timed GRADE=135``, the timed capture and its failing case, the
lockup paths, the hand-off and the ECO's excerpts.

What the release run built and passed
-------------------------------------

- The flow wrote the netlist and final DEF of release 1.3.1 (MD5
  ``ba1b7408`` and ``6705bcf7``), and the ECO the final DEF of run 020
  (``95eb21bc``), with the same 18 moved pins and 23 nets.
- Both sign-off runs of the base layout under the release bars:

  ::

     SIGNOFF PASS inb_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
     SIGNOFF PASS inb_chip_135: 30 passed; not applicable: frozen, rebuilt, levels, faults

- Own checks on the ECO's layout that read no sign-off run, all passed:
  ``check-scan``, ``check-capture`` (52 patterns, no bit differs, 63 of 63
  enables seen 0 and 1), ``check-xprop``, ``check-tm2``, ``check-trunk``,
  ``check-top-layer``, ``check-bist-netlist`` at both grades,
  ``check-read-gates`` (patched copy), ``check-floorplan-final``,
  ``check-test-enables``, ``check-eco-stream`` and ``unit`` (patched copy,
  11 of 11).
- ``check-capture-enable-fails``: the coefficient word 3 enable tied low
  passes capture on release 1.3.1's netlist and fails it on the ECO's, with
  34 bits in one pattern, all behind that gate.
- The excerpts of the base layout at both grades.

The memory of the machine, sampled every 10 s, peaked at 36.97 GB of 47 GB
while both base sign-off runs were in DRC and LVS.

Steps run on the release build afterwards
-----------------------------------------

A clean release of the fixed commit could not be run in the time that was
left. The two ECO sign-off runs were therefore started on the release build by
``make``'s own targets (``make -j 2 signoff-run-eco-118 signoff-run-eco-135
SIGNOFF_FLAGS=--release``) after ``make eco-rtl eco-synth`` there, and the
failed steps after them, each by its own target with ``VARIANT=eco``. They are
steps run again by hand, which the release was meant to avoid.

The ECO's sign-off runs went side by side from 23:11 to 00:05 and peaked at
39.0 GB of memory together:

::

   SIGNOFF PASS inb_chip_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS inb_chip_eco_135: 31 passed; not applicable: rebuilt, levels, faults

Their record check passed against the rows that run 020 recorded, and their
frozen check found the 0 cells and 23 nets of run 020. The steps after them
ran from 00:05, four own checks at a time, with the kit's extra DRC rules on
the ECO's stream beside them (``make extra-drc VARIANT=eco``):

- ``check-em``: worst 0.203 of the bound, on a Metal1 rail.
- ``check-peak-power``: 27.87 mW at 118 MHz and 29.27 mW at 135 MHz with
  every SRAM access priced, 0.99 and 1.00 times the sign-off runs' power
  without pads; scaled drop 1.8 and 2.0 mV, EM ratio 0.20 and 0.23.
- ``check-capture-settling``: all 63 ``SCE`` pins reached from ``scan_en``
  at each corner. The latest ``SCE`` arrival is 4.899 ns at the slow corner
  (``u_smp_fifo`` word 10), the worst setup slack +14.645 ns and the worst
  hold slack +19.937 ns. ``scan_en`` reaches its last scan flip-flop in
  5.870 ns and ``test_mode`` its last reset pin in 10.378 ns.
- ``check-test-trees``: no violation on the 9,962 pins of the ``scan_en``
  tree or the 27 of the ``test_mode`` tree; the slowest ``SCE`` edge is
  1.559, 1.007 and 0.695 ns at the three corners.
- ``check-bist-timed GRADE=135``: BIST passes with the slow and fast delays
  at 7.407 ns.
- ``check-capture-timed``: one pattern per clock with the slow and fast
  delays, no bit differs (1,797,548 and 1,596,920 timing-check reports).
- ``lockup-paths``: hold into the lockup latches +0.264 ns at the fast
  corner, as at release 1.3.1.
- ``make handoff VARIANT=eco``: the views of the ECO's database, and all
  116 read-back items pass, the stream's checksum against the sign-off run's
  among them.
- ``check-capture-timed-fails``: a ring flop's D tied low fails the timed
  capture at the slow corner (one bit in one pattern), and the classifier
  fails on a report row that it cannot parse, as both must.
- ``make excerpts VARIANT=eco`` at both grades
  (``021-paths-and-clocks.txt`` and ``-135.txt``), whose DEF checksum matches
  the sign-off runs'.

No step of these failed. They ended at 01:21 on 2026-12-27.

The kit's extra DRC rules (``make extra-drc VARIANT=eco``) ran from 00:05 to
01:34 on the ECO's stream of this build, beside the light steps above after
both ECO sign-off runs had ended. The machine's memory stayed below 15 GB:

::

   PASS  drc          3 of 3 items passed, 5353 s
           note: not counted: 971 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   items: gds/wires 0 shapes missing, gds/cells 0 cells differ, deck: ran 863 KLayout rules, density

.. table:: Sign-off figures of release 1.3.1 (run 019) and release 1.4 (run 021, the ECO)

   ======================================= ============ ============ ============ ============
   figure                                  019, 118 MHz 021, 118 MHz 019, 135 MHz 021, 135 MHz
   ======================================= ============ ============ ============ ============
   setup slack, slow corner (ns)           +0.763       +0.762       +0.049       +0.048
   hold slack, fast corner (ns)            +0.099       +0.100       +0.099       +0.100
   power at the peak workload, slow (mW)   28.13        28.13        29.36        29.36
   static drop (mV)                        1.82         1.82         1.99         1.99
   port skew (ns, at most 0.5)             0.457        0.457        0.457        0.457
   cells added, removed, moved, resized    none         0, 0, 0, 0   none         0, 0, 0, 0
   nets routed again (at most 23)          none         23           none         23
   mutants, whole and control draw (%)     90, 85       90, 90       90, 85       90, 90
   ======================================= ============ ============ ============ ============

The base layout's own runs in this release gave release 1.3.1's figures
again (setup +0.763 and +0.049 ns, hold +0.099 ns). Run 019's mutant figures
are those of its record; here 106 was set aside by sign-off.

Not run
-------

- A clean-checkout ``make release`` of commit f3b2149, which fixes the
  prerequisites of the ECO's sign-off runs.
- The extra bench that was added after release 1.4 (record of mutants in the
  release notes) is not part of this release's sign-off.
