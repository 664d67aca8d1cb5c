Run 002: core sized from the measured growth
============================================

The same netlist was run again with a cell-area growth of 1.22, measured on run 001, and without a buffer
distance for the clock trees. The core became 1,915.68 um and the die 2,656.80 um.

.. table:: Before and after

   ======================  ==============  ==============
   Figure                  Run 001         Run 002
   ======================  ==============  ==============
   Core side (um)          1,959.36        1,915.68
   Die side (um)           2,700.48        2,656.80
   Cell area (um2)         1,072,850       1,064,050
   Utilization             49.8%           51.9%
   Setup slack (ns)        +0.789          +0.863
   Hold slack (ns)         +0.100          +0.100
   Router violations       0               0
   ======================  ==============  ==============

The interface clock reached its registers 1.35 to 1.43 ns after the pin at the slow corner, the
``smp_ready`` register at 1.43 ns, and ``smp_ready`` met its 13 ns output budget with 2.38 ns to spare.

Clock trunk
-----------

The trunk check of the routed layout found the core clock trunk narrowed where it leaves the pad::

   Metal4         1.020   0.200   0.400  (1112.160, 2335.080) to (1112.160, 2336.100) tapered narrow
   check-trunk: FAIL under 2 times the minimum width: Metal4 1.02 um at 0.20 um

The router draws a net with a non-default rule at the least width where it enters a pin. At the pad end
the whole trunk current passes there, so a hook after detailed routing writes the trunk's wires again with
every run of wire at the rule's width and leaves only pieces shorter than twice that width, which are via
landings, narrow. On this layout it widened two paths. The router's own check then found no violation and
the trunk check passed.

Power
-----

The flow's own vectorless analysis gave a worst drop of 3.6% on VDD and 5.9% on VSS. The grid's straps
reach the pad ring on the west and east sides only, so the north and south supply pads feed the core
through the pad ring's rails. This was not changed in this run.
