Pad net extraction
==================

The flow's final report of release 1.0 (run 008) missed on three paths that
sign-off meets: the ``bist_fail`` output by 1.28 ns, the ``smp_ready`` output
by 0.97 ns and ``scan_en`` into ``u_hist_4.dout[26]/SCE`` by 0.47 ns. Each of
them passes through a pad. The cause was the final extraction of the nets
between the pad cells and their bond pads, and the fix changes the bond pad
abstract that the flow reads. The layout is the same as run 008's.

Cause
-----

Each of the 52 signal ports is a net of three pins: the port on TopMetal2, the
pad cell's ``pad`` pin and the bond pad's ``pad`` pin. The bond pad abuts the
pad cell, so the net has no wire. In run 008's ``6_final.spef`` each of these
nets had 1.620 pF::

   *D_NET *36925 1.61992
   *P bist_fail O
   *I *92279:pad B *D sg13g2_IOPadOut16mA
   *I *92630:pad I *D bondpad_70x70
   1 *92279:pad 0.582018
   2 *36925:1 0.882247
   3 bist_fail 0.0533815
   4 *92630:pad 0.102278

Sign-off's extraction writes no entry for a net without wires, so sign-off
times these nets with their pins alone: 5.00 pF of board load on an output and
the 0.195 to 0.244 pF of the ``sg13g2_IOPadIn`` pin on an input.

The router's extraction takes every shape of a pin for metal of the net. The
kit's bond pad lists its pin as a 70 um square on each layer from Metal2 to
TopMetal2, and each plate was priced on its own as a wide wire, with tables
that the rules file gives for 0.2 um wires only. A timing session on run 008's
final DEF, with the bond pad's pin given one layer at a time, showed the share
of each plate:

.. table:: Extracted capacitance of the ``bist_fail`` net by bond pad pin layer (pF)

   ==============================  =====
   Pin of the bond pad             C
   ==============================  =====
   Metal2                          0.395
   Metal3                          0.373
   Metal4                          0.401
   Metal5                          0.389
   TopMetal1                       0.038
   TopMetal2                       0.000
   pad cell pin and port           0.023
   all six layers, as in the kit   1.620
   ==============================  =====

The extra load slowed every pad in the final report. The ``bist_fail`` pad
took 3.87 ns instead of 3.59 ns. The input ports drove 1.86 pF, so the
``scan_en`` pad took 2.34 ns instead of 0.87 ns behind its slow edge, and the
clock inputs reached their pads 2.14 ns after the edge instead of 0.32 ns,
which moved every clock arrival.

The repairs were not affected. At placement, after the clock tree and at
global route the estimates give these nets no wire, and a timing session on
``3_place.odb``, ``4_cts.odb`` and ``5_1_grt.odb`` read 0.0000 pF of wire on
``bist_fail`` and ``scan_en``. The global-route report shows the board load
alone (5.00 pF at ``u_pad_smp_ready/pad``). Of the six inverters between
``u_mbist.bist_fail`` and its pad, three were put in at placement and three
after the clock tree, where the path missed by 0.692 ns with that load before
the repair.

Fix
---

The Makefile writes ``build/flow/bondpad_70x70.lef`` from the kit's LEF with
the pin on TopMetal2 alone, where the bond wire lands, and stops unless exactly
that one shape is left. The plates below stay in the kit's obstructions.
``flow/config.mk`` reads this file in place of the kit's (commit fbb677b). A
kit LEF whose pin is on Metal2 alone was seen to stop the rule.

The flow ran again on the run-008 netlist with 8 threads, from the database of
the netlist through routing, the final report and the GDS.

.. table:: Run 008 and this run (slow corner, ns and pF)

   ======================================================  =============  ===========  =================
   Figure                                                  Run 008        This run     Sign-off, run 008
   ======================================================  =============  ===========  =================
   Final report WNS, TNS                                   -1.28, -19.25  +0.71, 0.00  +0.702
   ``bist_fail`` output                                    -1.28          +0.86        +0.753
   ``smp_ready`` output                                    -0.97          +1.18        +1.124
   ``scan_en`` to ``u_hist_4.dout[26]/SCE`` (max delay)    -0.47          +2.55        not reported
   Worst hold of the final report                          +0.03          +0.03        +0.034
   Extracted C of each of the 52 port nets                 1.620          0.023        none
   Least core clock period of the final report             9.75           7.76
   Buffers and inverters from registers to output pads     37             37
   The same before ``bist_fail`` and ``smp_ready``         6 and 2        6 and 2
   Buffers and inverters below the ``scan_en`` pad         1,494          1,494
   ======================================================  =============  ===========  =================

The repair tables of placement, clock tree and global route are the same line
for line. The final DEF and netlist are byte for byte those of run 008, the
chip GDS differs only in its date (strmcmp), and the hand-off LEF and netlist
written from the new database are the same as from run 008's. ``make place``
and ``make check-floorplan`` pass.

Not checked
-----------

Sign-off was not run, because the layout did not change, and its figures in
the table are run 008's. ``make handoff`` and its read-back need a sign-off
run of this build and were not run. The pad cell's own pin strip and the port
still carry 0.023 pF that sign-off does not count. Neither extraction counts
the bond pad's own metal: by the area and sidewall capacitances of the kit's
Magic extraction rules, its Metal2 plate has about 0.1 pF to the substrate.
