Run 008: release 1.0
====================

Release 1.0 is commit 26dfff4. Its build started from a clean clone of that
commit with an empty ``build/`` folder, beside the project's lock, and ran
``make release`` once, with the flow on 8 threads and the own checks on 4.
In 96 minutes it synthesized the RTL, built the layout to a sealed and filled
GDS, ran the whole sign-off under the release bars, every own check, the
hand-off views with their read-back, the report excerpts and the lockup-latch
paths. Nothing was taken from an earlier build.

Layout
------

Synthesis gave the same netlist as run 007 and the flow the same final DEF,
byte for byte, since the thread counts are pinned and no design, constraint
or layout file changed after run 007's commit dc08582. The flow's figures are
therefore run 007's: global route +0.71 ns setup and +0.10 ns hold with an
overflow of 35 tracks and no edge short of tracks, no router violation,
946,710 um2 of standard cells and a utilization of 52.2% in a die of
2,591.04 um square. The picture ``layout.png`` was made again from this run
and is unchanged.

KLayout's stream compare (``strmcmp``) finds no difference between this GDS
and the GDS of a rehearsal build of commit 879cf22 from the same clean start,
which is the GDS that the extra rules below judged. Set against the unfilled
stream of the same run, the compare reports 8,147 differences, so it does
see a change.

Sign-off
--------

``signoff run signoff/inb_chip.toml --release`` ended in SIGNOFF PASS with 30
checks passed, the lock compare among them, and nothing open or pending::

   PASS  slack        60 of 60 items passed, 219 s
   PASS  gatesim      24 of 24 items passed, 751 s
   PASS  mutants      2 of 2 items passed, 1135 s
   PASS  rtl          7 of 7 items passed, 1517 s
   PASS  drc          3 of 3 items passed, 2583 s
   PASS  lvs          25 of 25 items passed, 2711 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS inb_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

``008-signoff-excerpt.txt`` has every verdict line with its notes. The
record check found every main figure within 2% of ``signoff.csv``, which run
007 wrote, so that file is unchanged. Setup slack is +0.702 ns at the slow
corner and hold slack +0.034 ns at the fast corner. The peak workload takes
38.37 mW with 2.01 mV of drop. DRC and LVS are clean, 24 of 24 gate-level runs
pass, mutants reach 90% and 85%, and coverage 99.5% of lines and 99.8% of
branches.

Own checks and release checks
-----------------------------

.. table:: Own checks of the release run

   ====================== ==================================================================
   check                  result
   ====================== ==================================================================
   ``check-scan``         both chains shifted on the final netlist, 4,060 and 4,058
                          flip-flops, no differing bit
   ``check-xprop``        passes on the RTL and the netlist
   ``check-em``           worst 0.22 of the bound, a Metal1 rail
   ``check-tm2``          closest TopMetal2 spacing 5.00 um
   ``check-trunk``        four trunk nets at twice the minimum width
   ``check-top-layer``    no routed signal above Metal5
   ``check-bist-netlist`` fault-free BIST passes, 27 injected faults each found in their
                          group; BIST 27.5 mW against 42.3 mW for the workload
   ``check-peak-power``   35.47 mW with every SRAM access priced, 0.92 of sign-off's figure
   ``check-handoff``      104 of 104 read-back items
   ``lockup-paths``       hold into the latches +0.274 and +0.206 ns (fast), setup through
                          them at least +17.2 ns (slow)
   ====================== ==================================================================

The memory fault runs on the release netlist hold a read bit of each of the
twelve macros at 0 and another at 1, which reaches each of the 24 comparator
checks, and an address bit of ``u_hist_6``, ``u_wb_1`` and ``u_coef``. Each
run raises ``bist_done`` and ``bist_fail`` and names the faulty macro's group
in the ring status. After the release run, the same clone ran ``make
bist-faults``, ``bist-faults-fails``, ``bench-probes``, ``bench-probes-fails``,
``check-handoff-fails``, ``excerpts-fails`` and ``check-bist-faults-fails``,
and each passed. Under the first-pass comparator mutant every history
macro's read-1 case fails, as it must.

The hand-off views were written from the release database after its
sign-off. The read-back found the GDS equal to the one sign-off judged, the
LEF's 56 pins and 76 pinned bond pads where the final DEF has them, the three
clock pins marked ``USE CLOCK``, 52 bond pads in the netlist and none on a
supply or a constant, and each corner's model within 20 ps of the netlist
timed on sign-off's extraction. ``008-paths-and-clocks.txt`` holds the
report excerpts: the worst setup and hold path of each mode and corner,
clock insertion and skew, the drop of each rail with its place and power,
EM per layer and via level, and the trunk widths. They equal run 007's.

Extra DRC rules
---------------

The kit's extra rules ran once in their own configuration
(``signoff/inb_chip_extra.toml``, ``make extra-drc`` on 4 threads, 75
minutes)::

   PASS  drc          3 of 3 items passed, 4483 s
           note: not counted: 971 markers inside black boxes, where a bond pad meets its I/O cell
           (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

They found no marker in the design's own shapes. The 971 markers lie inside
the kit's pad cells, where each bond pad meets its I/O cell, and the main
rules report the same ones. They belong to the kit's pad and bond-pad cells,
so they are listed here and not fixed.

What failed or went unchecked
-----------------------------

* The flow's own final report still reads -1.28 ns on ``bist_fail``, -0.97 ns
  on ``smp_ready`` and -0.47 ns on a ``scan_en`` path, because its extraction
  puts about 1.6 pF on each net from a pad cell to its bond pad. These nets
  have no wires, so the figure comes from the pin shapes. Sign-off, with its
  own extraction (0.22 pF), meets every one of these paths (design review F3).
* The rehearsal build of 879cf22 ran in a folder without the lock beside it,
  so its lock check was not applicable. The release build ran beside the
  lock, and the check passed.
* Hold at the fast corner has 0.034 ns of slack.
* Scan capture was not simulated and is timed in no mode. No pattern
  generation was run (design review I4).
* Sign-off's RTL equivalence rests 564 of 26,379 compare points on 20,000
  random cycles.
* Six mutants survive the sign-off's draw (numbers 7, 18, 21, 90, 94 and
  101). The project's fault runs catch mutant 7. The other five have no test
  at the pins.
* The BIST power figure covers one 20 us window of group 0.
