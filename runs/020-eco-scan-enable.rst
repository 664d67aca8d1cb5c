Run 020: the ECO of release 1.4
===============================

The ECO moves the test enable (``SCE``) of all 63 clock gates from
``test_mode`` to ``scan_en`` on release 1.3.1's routed chip, in metal only,
so that scan capture observes the gates' enable decoders (design review, P6).
Its plan is the specification's section Clock gates in scan test, and its
review rows E1 to E7 are in the design review. This run made it on the build
of release 1.3.1's clean-checkout release (run 019), whose final DEF is the
one that sign-off signed there, with the commits from 0c9eb4f to a159dda.

Trials
------

The script (``flow/eco_scan_enable.tcl``) was first tried on a scratch copy
of the database, which decided its method and layers before the plan was
written and reviewed:

- Destroying and routing again the nets that lose or gain a pin moved every
  wire of the ``test_mode`` trunk, Metal5 included, since those nets are up to
  1.8 mm long. The branches that served the moved pins are therefore cut, and
  the rest of each ``test_mode`` net keeps its wire.
- With the router free to route, it moves neighbouring wires. Every other net
  is held as fixed wiring while the 17 ``scan_en`` nets are routed, and gets
  its own wire back after the route.
- Held at Metal3, the cut left the Metal2 plate of a via stack over
  ``rebuffer7219/A`` (the branch comes straight down from a Metal4 wire), and
  the router found no way into the pin. At Metal4 the cut reached the pin, but
  left the Metal4 stub under a kept ``Via4`` of ``net13863`` below its minimum
  area (0.133 um2 against 0.144). The cut now keeps the shortest chain below
  such a stub that ends in a wire meeting the minimum area alone. The route
  then closed with no violation.

The change
----------

18 pins moved: the inputs of 9 repeaters that fed clock gates alone (54 of
the ``SCE`` pins behind them) and 9 ``SCE`` pins whose ``test_mode`` net also
reaches the test multiplexers. Each went to the nearest ``scan_en`` net of its
polarity within the fanout limit, from 4.2 to 78.8 um away. The five moved
inverters joined inner nets of the ``scan_en`` tree, because every leaf net
carries ``scan_en`` uninverted. The script's log:

::

   eco: test_mode tree of 29 nets, scan_en tree of 1753 nets
   eco: 63 clock gates, 18 pins to move
   eco: 52990 nets held, 17 nets to route
   Total wire length on LAYER Metal2 = 43 um.   (the 17 nets routed again)
   Total wire length on LAYER Metal3 = 1167 um.
   Total wire length on LAYER Metal4 = 1469 um.
   eco: 18 pins moved, 6 nets cut, 17 nets routed again

.. table:: Nets of the change, loads and wire before and after

   ============ ============ ============ ========================
   net          tree         loads        wire (um)
   ============ ============ ============ ========================
   ``net7148``  test_mode    5 to 2       1,831.6 to 1,783.2
   ``net7150``  test_mode    5 to 1       1,529.3 to 1,278.9
   ``net7217``  test_mode    3 to 1       823.1 to 576.8
   ``net7218``  test_mode    6 to 5       291.5 to 290.9
   ``net7220``  test_mode    6 to 2       1,237.8 to 1,186.3
   ``net13863`` test_mode    5 to 1       1,370.8 to 1,349.2
   17 nets      scan_en      one or two   each 2.7 to 646.4 before,
                             more, 2 to 7 6.0 to 641.9 after
                             after
   ============ ============ ============ ========================

The cut ``test_mode`` nets keep open stubs above Metal4 where their branches
came down from Metal5, so their wire shrinks less than their loads. The shapes
cut were 18 Via1 with their plates, 60 Metal2, 22 Via2, 58 Metal3, 14 Via3
and 32 Metal4 pieces. The layout figures moved by wire alone: Metal2
778,505.6 to 777,432.1 um, Metal3 1,066,926.3 to 1,066,983.0 um, Metal4
816,450.9 to 817,185.1 um, Metal5 unchanged at 722,324.9 um, and 85 more vias
(409,754 to 409,839).

Sign-off
--------

Both ECO configurations ran in full (not under the release bars) side by side
from 19:54. Each passed 30 checks and failed only its record check, because
``runs/signoff.csv`` had no rows for them yet:

::

   PASS  frozen       12 of 12 items passed, 610 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for inb_chip_eco: run once with --record, and commit it
   SIGNOFF FAIL inb_chip_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL inb_chip_eco_135 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The frozen check found 0 changes on the base layers, clock tree, ports, pins,
pin order, outline and Via4 to TopMetal2, and its figures were 0 cells added,
removed, moved and resized and 23 nets routed again. Listing Metal1 as well
failed it on seven new Via1 instances, since it counts a via on each of its
layers. The figures were then recorded with ``signoff run --record`` (bench,
size, placement, routing, power, slack, constrained and exceptions).

.. table:: Sign-off figures of release 1.3.1 (run 019) and of the ECO (run 020)

   ======================================= ============ ============ ============ ============
   figure                                  019, 118 MHz 020, 118 MHz 019, 135 MHz 020, 135 MHz
   ======================================= ============ ============ ============ ============
   setup slack, slow corner (ns)           +0.763       +0.762       +0.049       +0.048
   hold slack, fast corner (ns)            +0.099       +0.100       +0.099       +0.100
   power at the peak workload, slow (mW)   28.125       28.126       29.364       29.365
   clock network power (mW)                4.545        4.546        4.928        4.929
   static drop (mV)                        1.82         1.82         1.99         1.99
   port skew (ns, at most 0.5)             0.457        0.457        0.457        0.457
   capture setup, slow (ns)                +6.191       +6.191       +6.191       +6.191
   clock gating in capture, slow (ns)      +10.566      +10.566      +10.566      +10.566
   wire capacitance, slow (pF)             554.79       554.86       554.79       554.86
   mutants, whole and control draw (%)     90, 90       90, 90       90, 90       90, 90
   ======================================= ============ ============ ============ ============

The worst paths are those of release 1.3.1: ``smp_ready`` to its pad at
118 MHz and ``bist_fail`` to its pad at 135 MHz, whose slack fell by 0.9 ps,
within the plan's 20 ps. Hold rose by 0.2 ps. Clock-gating checks were timed
in every mode before the ECO too, ``GATE`` against the 40 ns capture period
included, and did not move.

Memory
------

A sampler summed the resident memory of each run's processes every 5 s. The
two runs peaked at 20.1 and 20.0 GB, both during DRC and LVS, and the machine
at 39.8 GB used of 47 GB. ``make signoff`` therefore gives each run 21 GB and
runs two at once on this machine.

Checks of the ECO
-----------------

- ``make check-test-enables VARIANT=eco``: 63 gates, each ``SCE`` from the
  ``scan_en`` pad through an even number of inverters, and ``test_mode`` on 14
  ``sg13g2_mux2_1`` and one ``sg13g2_mux2_2`` select alone. Its failing case,
  release 1.3.1's layout, fails at all 63 gates.
- ``make check-test-trees VARIANT=eco``: no slew, capacitance or fanout
  violation on the 9,962 pins of the ``scan_en`` tree or the 27 of the
  ``test_mode`` tree at any corner. The slowest edge at a test enable is
  1.559 ns (slow), 1.007 ns (typical) and 0.695 ns (fast), at
  ``u_wb_0``'s read gate. With a slew limit of 0.5 ns it fails with 78
  violations.
- ``make check-eco-stream``: 41 layers and datatypes of the two streams, fill
  included, are the same, and only Via1, Metal2, Via2, Metal3, Via3 and
  Metal4 were left out (390 s, 0.8 GB). Metal3 alone differs in 771 drawn and
  1,602 fill pieces, as its failing case must.
- ``make unit VARIANT=eco``: 11 of 11 unit benches pass on the patched copy.
- ``make check-read-gates VARIANT=eco``: the three read registers are proved.
- ``make handoff VARIANT=eco``: the hand-off read-back passed 115 items and
  failed one, ``gds signed_off``. The ECO's stage then followed the dates of
  its inputs, and a script newer than its database made the ECO and its
  streams again after sign-off. The DEF came out the same (the excerpts check
  its checksum against the sign-off run's), but the stream's checksum did
  not, so the hand-off's stream was not the one signed. The stage now follows
  the content of its inputs (commit 5c270c5), and the release's read-back
  covers that item.

Not run here
------------

The kit's extra DRC rules were not run in this run. Capture, its timed run
and settling at the ``SCE`` pins are in the release's record, as are the
remaining own checks.
