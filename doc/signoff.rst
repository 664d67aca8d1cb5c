Fermo-INB sign-off
==================

Fermo-INB is signed off as one flat level, ``inb_chip``, with its pad ring.
The installed sign-off command judges the testbench on the text and the
netlists, equivalence, clock-domain crossings, timing in every mode and
corner, electrical rules, placement, routing, the power grid, IR drop, DRC
and LVS, as configured for this level. The targets of the requirements that
it does not measure are covered by the project's own checks below.

The chip has one level, so sign-off timing is flat. No partition is hardened
on its own, the command times the whole routed layout at once, and no timing
budget or share of the IR-drop limit is handed between levels.

The chip has two speed grades, signed off on the same layout by two
configurations: ``signoff/inb_chip.toml`` with ``core_clk`` at 8.474 ns and
``signoff/inb_chip_135.toml`` at 7.407 ns. Both include the same design
configuration and the locked limits, so every limit binds at both. Each has
its own design file (``design.json``, ``design_135.json``), whose testbench
runs take the grade's period, and passes the period to the functional and BIST
constraints as ``CORE_PERIOD_NS``. The 135 MHz configuration adds the goal
``period_ns`` at most 7.407.

Running
-------

``make signoff`` builds the layout through the GDS and runs the sign-off
command on it at both grades, with the results in ``build/signoff/full`` and
``full_135``. One run took up to 20.1 GB of memory, so the runs go two at a
time on a machine of 47 GB (``SIGNOFF_PEAK_GB`` sets the share). Then every
own check runs on the layout (results in ``build/checks``), four at a time
with a log each in ``build/steps``. The checks that depend on the
core period (``check-bist-netlist``, ``check-peak-power`` and
``check-bist-timed``) run for the grade in ``GRADE``, and ``make signoff``
runs the first two at both grades and the timed BIST at 135 MHz. It fails if the command or any check fails, and runs
every check in any case, so that one run shows all that is missed. Each check also has its own target, and a
second target ending in ``-fails`` that feeds it a bad input and fails if the
check passes. A check that cannot run (a missing tool, file or report
section, a line it cannot read, a crash or a time-out) fails.

.. table:: Own checks

   ============================ ================================== ===========================================
   target                       measures                           limit
   ============================ ================================== ===========================================
   ``check-scan``               shift through both scan chains     every bit out equals the bit shifted in
   ``check-capture``            one capture edge per clock         every flop with a known RTL value takes it,
                                                                   every clock gate's enable seen 0 and 1
   ``check-xprop``              control outputs after reset        never unknown
   ``check-em``                 supply current density             40% of the technology LEF's DC limit
   ``check-tm2``                TopMetal2 spacing                  5 um beside lines wider than 5 um over
                                                                   runs longer than 50 um
   ``check-trunk``              core clock trunk width             twice the layer's minimum width
   ``check-top-layer``          signal wiring above Metal5         none outside the pad cells and bond pads
   ``check-bist-netlist``       memory BIST on the final netlist   BENCH PASS without faults, each fault
                                                                   reported in its own group, BIST power at
                                                                   most 1.25 times the workload's
   ``check-bist-timed``         memory BIST on the final netlist   BENCH PASS at the slow and fast corners
                                with delays, at the grade's core   with every cell timed, ``bist_done`` and
                                period                             ``bist_fail`` never unknown
   ``check-peak-power``         peak-workload power, slow corner   scaled drop at most 1.6% of 1.08 V, scaled
                                                                   EM ratio at most 1
   ``check-capture-settling``   ``scan_en`` and ``test_mode``      every path from both pins meets the
                                before a capture edge              capture edge 20 ns after the pin moves,
                                                                   ``scan_en`` reaches all 63 ``SCE`` pins
   ``check-read-gates``         gated SRAM read registers          proved equal to a free-running register
                                                                   from the edge after the first read
   ``check-floorplan-final``    utilization of the final layout    52% of the square core within half a
                                                                   point, chains traced through delay cells
   ``check-test-enables``       source of every clock gate's       ``scan_en`` pad through an even number of
                                ``SCE`` pin                        inverters, ``test_mode`` on the test
                                                                   multiplexers' selects alone
   ``check-test-trees``         slew, capacitance and fanout on    no violation of the cells' limits at any
                                the ``scan_en`` and ``test_mode``  corner, with the capture mode's case
                                trees                              analysis freed
   ``unit``                     the unit benches                   every bench passes
   ============================ ================================== ===========================================

``check-test-enables-fails`` moves the ``SCE`` pin of
``u_core.u_blk_sched.g_coef_word[3].u_gate.u_gate`` to the ``test_mode``
tree in a copy of the final database (``scripts/test_enable_fault.tcl``), and
the check must report exactly one fault. ``check-test-trees-fails`` sets
a slew limit of 0.5 ns. The sign-off command holds both test trees constant
in every mode, which is why ``check-test-trees`` frees them.

The final netlist is written by the router from the newest database of the
layout flow (``6_final`` once it exists, else the latest placed stage) into
``build/checks``. The simulations run in the four-state simulator with the
kit's cell, pad and SRAM models and without timing. The flip-flop models are
copied with 0.1 ns on Q, so that flops behind clock buffers of different
depth sample before any of them changes.

Scan shift
----------

The chains are traced in the netlist from each ``scan_in`` pad through scan
inputs, lockup latches and any buffers or inverters to the ``scan_out`` pads.
Their lengths must match the stitching report of the flow, and together they
must hold every scan flop. The testbench ``tb/scan_tb.sv`` then holds
``test_mode`` and ``scan_en`` high and the resets inactive, clocks all three
domains from their own pins at 25 MHz in phase, and shifts random bits into
both chains for twice the longer chain's length. Every bit that leaves a
chain is compared with the bit that entered it one chain length earlier.

The chain structure is the specification's (Fermo-INB specification, section
Test), and the shift clock is the scan shift mode of the requirements
(Targets, modes). ``make check-scan-fails`` ties the scan input of one flop
of chain 0 low in a copy of the netlist.

Scan capture
------------

The testbench ``tb/capture_tb.sv`` follows the capture steps of the
integration notes (section Scan) with eight random patterns for each clock,
followed by the patterns drawn for the clock gates' enables (section Clock
gate enables below). Each
pattern's seed is listed in ``scripts/check_capture.py`` and gives a random
value to every scan flop and to the functional inputs ``smp_data``,
``smp_chan``, ``smp_valid``, ``mdm_ready``, ``ring_sdi``, ``ring_capture``
and ``ring_update``. With the resets inactive, ``bist_mode`` low and
``test_mode`` high, both chains are loaded with the three clocks pulsed
together at 25 MHz. ``scan_en`` falls 40 ns after the last shift edge, the
pattern's clock alone rises 120 ns after that edge, ``scan_en`` rises 40 ns
after the capture edge, and the chains are unloaded from 20 ns later while
the next pattern is loaded. Chain order, inversions and each flop's clock
are traced in the netlist as for the shift.

The expected value of each flop comes from the RTL. The same testbench runs
the RTL with the kit's models, and a module written by the check deposits the
pattern's state into the register of each flop's name before the edge, reads
it back, and reads every register again after the edge. The flop
``\u_core.u_blk_sched.buffer_din[0]$_DFF_P_`` stands for the register
``u_core.u_blk_sched.buffer_din[0]``. The eight registers that reset to 1 sit
complemented in flops that reset to 0, and are compared as such. The shifts
write the macros in the netlist run only, so the macro outputs are held
unknown in the RTL run. A flop whose RTL value is unknown after the edge is
masked, and so is a flop whose name is no register of the RTL or whose
deposit does not read back. Those are listed. Every other flop is compared,
those of the two idle clocks too, and an unknown netlist bit where the RTL
gives 0 or 1 is a difference. The check also fails when no flop of a clock
changes at its edge.

.. table:: Capture patterns on the final netlists of release 1.3.1 (run 019) and release 1.4 (run 021)

   ======= ============ ================ ===== ======== ====== ======= =========== =============
   release clock        seeds            flops own bits masked changed flops never other clocks'
                                               compared                changed     bits compared
   ======= ============ ================ ===== ======== ====== ======= =========== =============
   1.3.1   ``core_clk`` 101-108,         5,365 108,878  9,152  43,668  611         60,852
                        1101-1114
   1.3.1   ``if_clk``   201-208,         558   12,276   0      5,792   4           166,606
                        2101-2114
   1.3.1   ``ring_clk`` 301-308          2,208 17,664   0      3,467   585         47,384
   1.4     ``core_clk`` 101-108,         5,365 113,102  4,928  13,786  1,757       60,852
                        1101-1114
   1.4     ``if_clk``   201-208,         558   12,276   0      1,052   224         166,606
                        2101-2114
   1.4     ``ring_clk`` 301-308          2,208 17,664   0      3,467   585         47,384
   ======= ============ ================ ===== ======== ====== ======= =========== =============

No bit differs on either netlist. In release 1.4 the gated banks load only
where their enable is true, as in the RTL, so far fewer flops change at the
edge, and a macro's read register is masked only in the patterns that read
the macro. The netlist run of the 52 patterns takes two and a half to three
minutes and the RTL run a second.

.. table:: Capture patterns on the final netlist of release 1.2

   ============ ======= ===== ======== ====== ======= =========== =============
   clock        seeds   flops own bits masked changed flops never other clocks'
                              compared                changed     bits compared
   ============ ======= ===== ======== ====== ======= =========== =============
   ``core_clk`` 101-108 5,365 39,592   3,328  15,898  786         22,120
   ``if_clk``   201-208 557   4,456    0      2,085   21          60,584
   ``ring_clk`` 301-308 2,208 17,664   0      4,320   375         47,376
   ============ ======= ===== ======== ====== ======= =========== =============

.. table:: Capture patterns on the final netlist of release 1.0

   ============ ======= ===== ======== ====== ======= =========== =============
   clock        seeds   flops own bits masked changed flops never other clocks'
                              compared                changed     bits compared
   ============ ======= ===== ======== ====== ======= =========== =============
   ``core_clk`` 101-108 5,353 39,496   3,328  10,745  1,729       22,120
   ``if_clk``   201-208 557   4,456    0      323     445         60,488
   ``ring_clk`` 301-308 2,208 17,664   0      3,731   797         47,280
   ============ ======= ===== ======== ====== ======= =========== =============

No bit differs in either release, and every flop's name is a register of the
RTL. The masked bits are the read registers of the twelve macros, 416 flops
in each core pattern. In release 1.2 the clock gates' enables no longer
decide which word of a bank a capture edge writes, so each gated word takes
its input at every capture edge and far fewer flops keep their value.

Clock gate enables
~~~~~~~~~~~~~~~~~~

Every clock gate follows its enable in capture (Fermo-INB specification,
section Clock gates in scan test), so each enable decoder is observed through
the registers behind its gate. The check finds the gates by their cell
(``sg13g2_slgcp_1``) and fails unless the netlist holds exactly 63. Each
gate's clock is traced as for the flops. A second top of the netlist run
prints the net on every gate's ``GATE`` pin at each capture edge. Every enable
must be seen 0 in at least one pattern of its own clock and 1 in at least
one, and the check fails otherwise, naming the gates and listing all of them
with their counts in ``enables.txt`` beside the logs.

Random states raise only the enables that are true in many states. Most
enables select one word of a bank by an index or a pointer, together with a
strobe (a sample FIFO word's is its write strobe and one of 16 pointer
values, a context sample's one of 14 slots). Such an enable is true in one
state in 32 to 256, and the 24 random patterns take only 24 of the 63 enables
both ways. Further patterns are therefore added on the clock of each enable
that is still missing a value. Each starts from a random state. For every
missing value in turn, the flops of the enable's logic cone are drawn again
until the cone, evaluated from the cell functions of the Liberty file, gives
that value, and those flops are then held for the rest of the pattern. One
word of a bank is selected per pattern, so 14 core and 14 interface patterns
are added (seeds 1101 to 1114 and 2101 to 2114), and every enable of both
netlists is then seen 0 and 1. The probe of the simulation, and not the
evaluation, decides whether an enable was reached. The ring clock has no
gate. The timed runs take one random pattern for each clock and only report
the enables.

.. table:: Enables seen 0 and 1 at their own clock's capture edges, on the netlists of runs 019 and 021

   ======= ===== =============== ================ =================
   release gates random patterns patterns added   all patterns
   ======= ===== =============== ================ =================
   1.3.1   63    24              28               63
   1.4     63    24              28               63
   ======= ===== =============== ================ =================

In release 1.3.1 ``test_mode`` held every gate open in capture, so an enable
changed no register there, but the decoders still took both values.
``make check-capture-enable-fails`` ties the ``GATE`` pin of
``u_core.u_blk_sched.g_coef_word[3].u_gate.u_gate`` low in a copy of the
final netlist, and sums the differing flops by the clock gate in front of
them. The check must fail with every differing flop behind that gate. On
release 1.4's netlist (run 021) it failed with 34 bits of coefficient word 3,
in the one pattern that selects the word, where release 1.3.1's netlist
passed it. The enables of all 63 gates are still seen both ways, because the
probe reads the decoder's net and not the tied pin.

The simulation has no delays, so the check shows the logic of each capture
and not its timing. With delays a shift of both chains took 7 to 18 minutes
against 6 s without them, so ``make check-capture-timed`` runs only
the first pattern of each clock, at the slow and the fast corner side by
side. ``scripts/write_sdf.tcl`` writes each corner's SDF from the sign-off
run's layout and extraction with the capture constraints, the netlist run
takes it, and the RTL run stays without delays. The models' timing checks
only report. The SRAM models check hold against a fixed 1.0 ns, which the
SDF's conditional checks do not replace, where the kit's Liberty asks 0.03 to
0.36 ns at the fast corner and up to 0.91 ns at the slow one. The reports
are therefore listed and classified, but not judged. The simulator's report
names no pins, so a VPI plug-in (``scripts/timing_check_sites.c``) writes the
model line of each violated check and the value of ``scan_en`` at it.
``timing_checks.txt`` beside the logs has one row for each report with its
check, cell, pin pair, instance, times and limit, and
``timing_checks_summary.txt`` sums them by check, cell and pins with the
instance groups and the reports at each value of ``scan_en``. A row that
cannot be read or paired with its check fails the check, and so does a count
that differs from the simulator's. ``make check-timing-checks-fails`` shows a
malformed row failing the classifier.
``make check-capture-timed-fails`` ties one ring flop's input low and runs
the slow corner.

.. table:: Capture patterns with delays on the final netlists of releases 1.1, 1.2 and 1.4

   ======= ====== ============= =================== ============= ===========================
   release corner own bits      other clocks' bits  netlist run   timing-check reports
                  compared      compared
   ======= ====== ============= =================== ============= ===========================
   1.1     slow   7,702         16,236              30 minutes    16,088 on 5 instances
   1.1     fast   7,702         16,236              29 minutes    612,081 on 12 instances
   1.2     slow   7,714         16,260              28 minutes    2,684,304 on 481 instances
   1.2     fast   7,714         16,260              30 minutes    1,663,371 on 291 instances
   1.4     slow   7,971         16,262              27 minutes    1,797,548 on 365 instances
   1.4     fast   7,971         16,262              27 minutes    1,596,920 on 219 instances
   ======= ====== ============= =================== ============= ===========================

No bit differs at either corner. In releases 1.1 and 1.2, 416 macro
read-register bits of the core pattern are masked, and in release 1.4 (run
021) 160, because there only the read registers of the macros that the
pattern reads are clocked. In release 1.4 five reports came at a capture edge,
all at the fast corner and on SRAM BIST-port hold checks against the models'
own 1.0 ns (four on ``A_BIST_ADDR``, one on ``A_BIST_REN``). They were not
examined further. With the ring flop tied, the slow run reads 0 where the
RTL gives 1 and fails.

On release 1.2's netlist none of the reports is a timing fault of the layout
(``runs/timing-checks-release-1.2.rst``). Most come at shift edges, on paths from ``ring_clk`` to
``core_clk`` whose hold the shift constraints leave untimed, because the
tester pulses all clocks on one edge, the flops then take their scan input and
the macros belong to no chain. The others are SRAM checks against the models'
own 1.0 ns, and 78 of them came at a capture edge, each holding at least the
SDF's limit.

.. table:: Timing-check reports on release 1.2's netlist

   ======================================== ============ ===================== ==========================
   class                                    instances    reports               cause
                                            slow / fast  slow / fast
   ======================================== ============ ===================== ==========================
   setup at the D pins of ``cfg_word``      475 / 279    2,604,208 / 1,103,300 ring data in shift, D not
                                                                               selected
   setup at two synchronizers' first stages 2 / 0        9,053 / 0             ring data in shift, D not
                                                                               selected
   hold at ``A_DIN`` of ``u_coef``          1 / 1        61,822 / 112,085      ring data in shift, macro
                                                                               content not observed
   hold at other SRAM pins                  3 / 12       9,221 / 447,986       the model's fixed limit
   ======================================== ============ ===================== ==========================

A report at a capture edge (``scan_en`` low) on a pin that the capture
constraints time can point to a fault, and the summary counts those reports
apart. The check does not fail on one.

A separate shift with the slow delays stopped after 300 reports, all hold
checks of four SRAM macros, and at the one examined the macro's inputs were
still unknown (``tools/README.rst``).

The patterns leave out what the macros take in and give
out, the resets, the ``test_mode`` bypasses and the output pads. A flop that
keeps its value at its own clock's edge in every pattern has shown only its
hold path. In release 1.0 about four in five of the 2,971 such flops were
FIFO entries, the ring's shadow words, coefficient and context words and
per-channel statistics, each written only when a random state raises its
write enable and selects its word. Release 1.2 has 1,182 such flops
(``unchanged.txt`` beside the logs lists them), because the gated words are
clocked at every capture edge with ``test_mode`` high. No pattern
generator is installed, so the stuck-at fault coverage of the patterns is not
measured.

``make check-capture-fails`` ties the D pin of ``u_core.u_cfg_ring.ring_bits[5]``
high in a copy of the netlist, and the check names that flop in the ring
patterns where the RTL gives 0, five of the eight on the netlists of releases
1.3.1 and 1.4.

Capture settling
----------------

The capture mode holds ``scan_en`` low and ``test_mode`` high by case
analysis, so the sign-off command does not time their change. The script
``scripts/capture_settling.tcl`` reads the sign-off run's layout and
extraction at each corner in a session of its own, with that corner's
Liberty files and ``constraints/capture.sdc``. It then lifts the case analysis
of both pins and gives them an input delay of half the 40 ns tester cycle on
each clock, as the resets have in that mode. Every setup, recovery and gating
check from either pin must then meet the next capture edge, and every hold
and removal check the edge before. The check prints each pin's latest and
earliest arrival after its own change, with its slack and end point, and
fails on a negative slack or a missing result.

The session also times ``scan_en`` to the test enable (``SCE``) of every
clock gate, found by its cell. Each ``SCE`` pin gets the latest and earliest
arrival after ``scan_en`` moves, with the slack of the gate's setup and hold
checks against its clock pin. ``sce.txt`` beside the logs lists every pin at
every corner, and the check prints for each corner the count of pins reached
from ``scan_en`` and the worst setup and hold slack with their pins. It fails
unless all 63 ``SCE`` pins are reached at every corner.

.. table:: ``scan_en`` at the 63 ``SCE`` pins of release 1.4's sign-off run (run 021, ns)

   ====== ======= ============ ============== ============ ======================================
   corner reached latest       worst setup    worst hold   pin of the worst setup slack
                  arrival      slack          slack
   ====== ======= ============ ============== ============ ======================================
   slow   63      4.899        14.645         20.046       ``u_core.u_wb_0.u_read.u_gate.u_gate``
   typ    63      2.976        16.723         19.988       ``u_core.u_wb_0.u_read.u_gate.u_gate``
   fast   63      1.972        17.849         19.937       ``u_core.u_wb_0.u_read.u_gate.u_gate``
   ====== ======= ============ ============== ============ ======================================

The window is that of the capture procedure in the integration notes
(section Scan). ``make check-capture-settling-fails`` moves both pins to
0.2 ns before the capture edge.

Gated read registers
--------------------

Each SRAM wrapper clocks its read register ``dout`` only in the cycle after
the macro was enabled and read (Fermo-INB unit descriptions, Memory
wrappers). The equivalence proofs take the macros at their pins, so they
cannot show that this equals the register of release 1.1, which loaded the
macro output on every edge. ``make check-read-gates`` proves it with SymbiYosys
for each of the three wrappers, with the kit's behavioural SRAM model and its
full array, by k-induction: from the edge after the first read, ``dout``
equals a register that loads the macro output on every edge, with every input
of the wrapper free, ``bist_en``, ``scan_en`` and ``rst_n`` among them. The
gate cell is a behavioural stand-in with the kit cell's function (a latch open
while the clock is low, then an AND), because the kit's model holds a
primitive that the proof's reader cannot take. The wrapper's own assertion on
the BIST enable edges is left out, which leaves the inputs wider, not
narrower. ``make check-read-gates-fails`` runs the proof on the 64x64 wrapper
with a copy of ``inb_sram_read`` that leaves out the BIST read, and on a copy
of the 256x32 wrapper that hides reads during a write from its read module.
Each must give a counterexample.

Four-state outputs
------------------

The testbench ``tb/xprop_tb.sv`` drives every input of the chip from the
start, with random sample beats, modem ready, ring bits and scan inputs,
holds all three resets for their minimum length of 1.0 us, and starts memory
BIST after 20 us. From the release of the resets to 420 us, after BIST has
finished, ``smp_ready``, ``mdm_valid``, ``ring_sdo``, ``bist_done`` and
``bist_fail`` are sampled every nanosecond and must never be X or Z.

The rule is the requirements' four-state check (Verification and sign-off).
It runs on the text and on the synthesized netlist. The text hides many
unknowns behind the branches of its ``if`` statements, so the netlist run is
the stricter one. ``make check-xprop-fails`` leaves ``bist_mode`` floating,
which the netlist shows as an unknown ``bist_done``.

Supply current density
----------------------

The sign-off command's IR analysis writes the current of every segment and
via of each supply net (``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of
the run, in amperes). Each wire segment's current is divided by the width of
the ``VDD`` or ``VSS`` wire that carries it in the final DEF, and each via's
current by its number of cuts. The density must stay under 40% of the
``DCCURRENTDENSITY`` of the technology LEF, which is the requirements' 80% of
the DC limit, halved for 125 C and 25 years (Targets, EM). The check prints
the worst ratio on each layer. The metal of a via counts as wire, and a via
takes the current of the connections that the solver places on or beside it.
Connections inside the outlines of cells, macros and pads that no supply
wire covers belong to the cells and are counted but not judged.

.. table:: Current limits

   ================ ========= ========= =======
   layer            LEF limit allowed   unit
   ================ ========= ========= =======
   Metal1           1.0       0.40      mA/um
   Metal2 to Metal5 2.0       0.80      mA/um
   TopMetal1        15        6.0       mA/um
   TopMetal2        16        6.4       mA/um
   Via1 to Via4     0.4       0.16      mA/cut
   TopVia1          1.4       0.56      mA/cut
   TopVia2          10        4.0       mA/cut
   ================ ========= ========= =======

The check fails while the current files do not exist. ``make check-em-fails``
reads a made-up grid whose TopMetal1 strap carries 10 mA/um.

TopMetal2 spacing
-----------------

On the chip's final GDS, with its seal ring and fill, the drawing, pin and
fill shapes of TopMetal2 are merged. The
parts of lines wider than 5 um are found by an opening of half that width.
Every pair of edges closer than 5 um that face each other over more than
50 um, and of which at least one borders a wide part, is a fault. Power
straps, the core ring and the pad cells are included. The check also prints
the closest such run. The rule is the kit's TM2.bR, which the requirements
ask to be measured in straps and rings too. ``make check-tm2-fails`` reads a
DEF with two 10 um straps 4 um apart over 100 um.

Clock trunk width
-----------------

The check finds the pad of ``core_clk`` in the final DEF and the net that
leaves its ``p2c`` pin. While a net has one load and that load is a buffer
or an inverter, every routed piece of the net belongs to the trunk, and the
check goes on with the net that the cell drives. The first net with more
than one load is followed from its driver to its first fork. On the current
layout the trunk is the pad net and three single-load nets of the tree
builder's buffers, and it ends at the first fork of the fifth net. Each
piece of wire must be at least twice the minimum width of its layer, taken
from the net's non-default rule, or from the layer's default width where the
router tapered it. A piece shorter than the width asked for is a wire end or
a via landing and is listed but not judged.

.. table:: Trunk widths

   ================ ============= ===========
   layer            minimum width trunk width
   ================ ============= ===========
   Metal1           0.16 um       0.32 um
   Metal2 to Metal5 0.20 um       0.40 um
   TopMetal1        1.64 um       3.28 um
   TopMetal2        2.00 um       4.00 um
   ================ ============= ===========

The rule is in the requirements (Targets, EM) and in the Fermo-INB
specification, section Clocks. ``make check-trunk-fails`` reads a trunk of
minimum-width Metal4, and a trunk of four nets whose third net has no
non-default rule and runs at the minimum width.

The layout flow gives every net of the trunk the non-default rule
``clock_trunk`` after the tree is built, the branching net included. After
detailed routing it widens every path that the router narrowed at a pin and
that is at least as long as the rule's width, the same bound as this check
uses. The router's checker then runs on the widened trunk, and a neighbour
that comes too close is routed again around it. A path that still breaks a
rule after three rounds is left narrow, so this check fails rather than the
spacing rules.

Signal layers
-------------

The locked routing limit allows signals on Metal2 to Metal5. The chip's 52
signal ports are the kit's bond pads, which carry their pins on TopMetal2,
and the sign-off routing check counts them as nets above Metal5. ``make
check-top-layer`` reads the final DEF and fails on any wire or via of a
routed signal or clock net above Metal5, any such wire of a signal net kept
as a special net, and any signal port above Metal5, unless the shape lies
inside a placed pad cell or bond pad. ``make check-top-layer-fails`` reads a
small layout with one net routed on TopMetal1 between two cells of the core.

Memory BIST on the final netlist
--------------------------------

The testbench's ``bist`` run (``+test=bist``) runs on the final netlist and
must end with BENCH PASS. A second top, ``tb/power_window.sv``, writes the
chip's activity from 20 us to 40 us after ``bist_mode`` rises, while the
first group (``u_hist_0`` and ``u_wb_0``) is tested. The ``workload`` run
on the same netlist gives a 10 us window at full rate, from 1.2 ms. The router
reads each window into the final database with its extracted parasitics at
the typical corner and reports the chip's power and the macros' share of it.
The activity must reach 95% of the pins.

The BIST figure must not exceed 1.25 times the workload figure, because the
power grid is sized for IR drop at 1.25 times the peak workload power. The
rule that BIST passes on the final netlist is the requirements' (Deliverables
and acceptance), and the power figure answers finding R12 of the Fermo-INB
design review record. Both figures are estimates, because they rest on short
windows and on the SRAMs' typical power tables. ``make
check-bist-netlist-fails`` ties the BIST write enable of ``u_hist_3`` low in
a copy of the netlist.

The same check runs the testbench's ``bist_fault`` run once for each memory
fault below, without traffic. ``tb/sram_fault.sv`` binds a probe into every
SRAM model. The probe of the named macro holds one bit of the model's read
register at its stuck value, writing it back after every read, or forces one
bit of the model's address. The probe finds its macro by the instance
name, which holds ``u_hist_4.u_mem`` in the RTL and in the netlists alike.
Each run must show ``bist_done`` and ``bist_fail`` set, name the group of the
faulty macro in the ring status, and end with BENCH PASS. The testbench
derives the expected group from the macro's name, and the check compares the
status that the run prints with the group in the table below.

Every macro has a read bit stuck at 0 and one stuck at 1, so each of the 24
comparator checks (twelve macros, reading 0 and reading 1) meets one fault.
One address bit is stuck in a macro of each size. A case is named
MACRO-KIND-BIT, such as ``hist_4-read1-17`` for read data bit 17 of
``u_hist_4`` stuck at 1, or ``hist_6-address0-8`` for address bit 8 of
``u_hist_6`` stuck at 0, so that words 256 to 511 alias words 0 to 255.

.. table:: Memory faults under BIST

   ============ ===== ========= ========= =========== ========================
   macro        group read0 bit read1 bit address bit with mutant 7
   ============ ===== ========= ========= =========== ========================
   ``u_hist_0`` 0     0         31                    read1 fails, others pass
   ``u_hist_1`` 1     5         26                    read1 fails, others pass
   ``u_hist_2`` 2     10        21                    read1 fails, others pass
   ``u_hist_3`` 3     15        16                    read1 fails, others pass
   ``u_hist_4`` 4     20        17                    read1 fails, others pass
   ``u_hist_5`` 5     25        6                     read1 fails, others pass
   ``u_hist_6`` 6     30        1         8 at 0      read1 fails, others pass
   ``u_hist_7`` 7     3         28                    read1 fails, others pass
   ``u_wb_0``   0     7         24                    all pass
   ``u_wb_1``   1     12        19        7 at 1      all pass
   ``u_ers``    2     30        2                     all pass
   ``u_coef``   3     40        63        5 at 0      all pass
   ============ ===== ========= ========= =========== ========================

The probe reaches inside the design, which the sign-off's testbench must not
do, so ``tb/sram_fault.sv`` is not among the bench files of ``design.json``.
The testbench builds its fault cases only when that file is compiled ahead of
it, and a run that asks for faults without it fails. ``make bist-faults``
builds the testbench with the probe in a folder of its own
(``build/bench_probes``) and runs the fault-free ``bist`` run and one
``bist_fault`` run for each case on the RTL. ``make check-bist-faults`` runs
the fault cases alone on the final netlist, and ``make
check-bist-faults-fails`` expects a passing BIST from ``hist_4-read1-17``,
which must fail.

Mutant 7 of the sign-off's draw holds the first-pass comparator of
``u_hist_4`` at 0 (``|hist_dout`` in ``rtl/mbist.sv``, line 228, for
history macro 4). No pin-level run gives a history macro a bit that reads 1
where 0 was written, and the design's bench may not reach inside the design
to make one, so the design's bench cannot catch it. The extra bench of the
sign-off configuration (below) catches it. ``make bist-faults-fails``
applies the change to all eight history macros in a copy of
``rtl/mbist.sv`` in ``build/bench_mutant`` and builds the fault testbench on
it. The fault-free ``bist`` run must still pass and every history macro's
read1 case must fail, so it is the fault runs that catch the mutation. The
other cases must still pass, as the last column shows, because their faults
are found by the second pass or by the comparator of another group.

The same build carries a second probe, from ``tb/wb_probe.sv``, bound into
the working-buffer wrappers ``u_wb_0`` and ``u_wb_1``. Every functional write
must take the word after the previous write of that buffer, in passes of words
0 to 255, and each case must end with the number of full passes that the
blocks' ``ITER`` values give: one pass of ``u_wb_0`` per block, a second one
for ``ITER`` = 3, and one pass of ``u_wb_1`` for ``ITER`` of 2 or 3. A context
sample written to word 256-j breaks the order, although the same pass
overwrites the word before any read, so no pin shows it. ``make bench-probes``
runs ``cases`` and ``workload`` with this check. ``make bench-probes-fails``
lets the context outputs into the working-buffer write in a copy of
``rtl/blk_sched.sv`` in ``build/bench_wb_mutant``. The bench's own build of
that copy must pass ``cases``, and both runs of the probe build must fail on a
working-buffer write.

A third probe, from ``tb/context_probe.sv``, is bound into the kit's SRAM
model and follows the functional accesses of the history macros, the working
buffers and the erasure map. A read of history word 128, which only pass 0
makes, marks its half as the block in work. Until that half's word 255 is
written, every context word that the last pass writes must hold what the
specification gives (section Context) as far as the macros show it. Word
240+i holds sample 242+i as the last pass read it from the working buffer,
and word 254 holds the blanked bits that the pass read from the erasure map.
A blanked sample is rebuilt from decisions, which the probe does not compute,
so it is counted and not compared. Each case run must end with one context
for every block. With four taps no window reads a context sample below -2,
so a context register that never loads shows only in its history word
(the sign-off's mutant 17 stops the clock of sample 8).

A fourth probe, from ``tb/crossing_probe.sv``, is bound into both FIFO
crossings. After every edge at which one side's clear is high, that side's
pointer, its Gray copy and both synchronizer stages of the other side's
pointer must read zero (specification, Resets). The sign-off's mutant 27
keeps the first stage of the symbol FIFO's write pointer out of the clear.
That stage takes the write pointer again at the next edge, and ``fmt_tx``
pops only an edge after the hold falls, so no port shows the difference. It
shows in ``reset_if``, where the core writes the symbol FIFO before the
interface side's clear has ended. Every run of the probe build reports its
cleared edges, and ``make bench-probes`` also runs ``reset_if``. ``make
bench-probes-fails`` builds two more copies. In ``build/bench_context_mutant``
context sample 8 never loads, and ``workload`` must fail on context word 248.
In ``build/bench_clear_mutant`` the symbol FIFO keeps that stage through its
clear, and ``reset_if`` must fail on that FIFO.

A fifth probe, from ``tb/commit_probe.sv``, is bound into ``blk_sched``. It
sees the cycles in which a coefficient commit is pending on the core's side,
the setup reads the coefficient store and a burst writes it. In the test
``reset_commit`` a ring reset cuts a commit of channel 7 at 48 offsets, from
0.25 to 12 ns after the ``ring_clk`` edge that takes the update, and held for
1.0 us. The last sample of a block of channel 2 is taken 63.8 ns before that
edge, so that the block's coefficient reads are under way when the core sees
the commit. After each trial channel 7's coefficient-valid bit must read 0, or
its next block must show the new set (Fermo-INB specification, sections Resets
and Coefficients). No pin shows whether the commit met the reads, so the probe
counts the trials in which the commit waited for them and was withdrawn
before any burst. ``make bench-probes`` runs the test at both grades and fails
where that count is 0, and ``make bench-probes-fails`` takes the last sample
1 us earlier, where the test must fail on the count. The design's bench runs
the test after ``reset_ring`` in one run (``+test=reset_ring+reset_commit``),
because the sign-off takes at most twelve runs.

The same file binds a second probe into ``cfg_ring`` for ``reset_commit
+commit_late=1``. Without delays the core's commit synchronizer
(``u_commit_request_sync``) takes the toggle at the second core edge after the
update edge, and the hold from a ring reset comes at the third core edge after
``ring_rst_n`` falls, so the core always sees the toggle a cycle before the
hold. The probe holds the synchronizer's first stage at its old value for one
more core edge, as a metastable stage may resolve, and ``ring_rst_n`` falls
between the update edge and the next core edge, at 16 points across that
interval. The toggle and the hold then reach the core at the same edge, and
the commit is never pending. The rule and its check are those of
``reset_commit``. The probe counts the toggles that resolved with the core's
hold already high, and the test fails where there is none. ``make
bench-probes`` runs it at both grades. ``make bench-probes-fails`` runs the
same timing with the synchronizer on time (``+commit_late=0``), which must
fail on the count. It also builds a copy of ``rtl/inb_xreset.sv`` in
``build/bench_late_mutant`` whose core side is cleared at the third core edge
after the ring reset, as before the late toggle's mend. ``reset_commit`` must
pass on that copy, and the run with the late synchronizer must fail on the old
set. The mutant check's flattened design has no ``cfg_ring``, so this probe
also stays in the probe build.

The sign-off configuration adds the testbench with ``tb/sram_fault.sv`` and
``tb/context_probe.sv`` as an extra bench, with three runs. The ``workload``
run checks the context words. Two ``bist_fault`` runs take the read1 cases
and then the read0 cases of the table above, one macro after another, so that
each of the 24 comparator checks meets its fault (about 10 s each). The
design check holds only the design's own bench to the pins. The mutant check
flattens the design but keeps the kit's SRAM model as a module, so both
probes find the mutants' macros too. An extra bench counts for coverage and
mutants, but not at a release, so mutants 7 and 17 are caught in CI and still
survive at a release. The FIFO clear probe is bound into ``smp_fifo``, which
the flattened design no longer has, so it stays in the probe build, and
mutant 27 survives the sign-off in either case.

Memory BIST with delays
-----------------------

``make check-bist-timed`` runs the testbench's ``bist`` run on the final
netlist with the delays of the sign-off run at the slow and at the fast
corner, both at once on one core each. The core period is that of the speed
grade in ``GRADE``, 7.407 ns for ``GRADE=135``, as ``make signoff`` runs it, and
8.474 ns for the 118 MHz grade. The run covers the whole March of all twelve macros twice,
once started in traffic and once at the release of ``core_rst_n``, and takes
about 5 minutes a corner, so no shortened March is needed.

The delays are written by ``scripts/write_sdf.tcl`` from the sign-off run's
database and extraction of each corner, in the constraints of the ``bist``
mode. They do not depend on the core period, so one file serves both
grades, and it equals the capture check's file but for its date. The SRAM
Liberty times ``A_DOUT`` from ``A_CLK`` only, and the SDF therefore leaves
the model's path from ``A_BIST_CLK`` at its default of 1.0 ns. The wrappers
put both clock pins on one net, and the simulator takes the shorter of the two
paths at every read, functional reads included. The check copies each
``A_CLK`` to ``A_DOUT`` row to ``A_BIST_CLK`` in its own copy of the file,
so that a read takes its 6.4 ns at the slow corner. The timed capture
check does not copy them, and its macro outputs are masked.

The cell models run as the kit gives them, without the 0.1 ns on Q of the
untimed checks. A run fails when the testbench fails, when either BIST does
not end with ``bist_done`` and without ``bist_fail``, on a time-out of one
hour, and when the simulator's summary shows a cell, an instance or a path
row left without delays. A second top, written by the check, samples
``bist_done`` and ``bist_fail`` at every core edge once the testbench checks
its control outputs, and any unknown value fails. The models' timing checks
only report, as in the timed capture check. Each run counts them and lists
them by cell and check and by instance beside its log
(``bist_checks.txt``), but does not judge them.

``make check-bist-timed-fails`` runs the fault case ``coef-read1-63`` at the
slow corner and expects a passing BIST. It must fail, because the BIST
reports the fault in group 3.

A pass shows that the March reads back what it wrote at the nominal delays
of each corner. It is not a timing sign-off, since the simulation has neither
the 5% derate nor the clock uncertainty. The setup margin of the SRAM read
path at the slow corner belongs to sign-off timing.

Reset races with delays
-----------------------

``make check-reset-race`` runs two tests of the testbench on the final
netlist with the delays of the sign-off run at the slow and fast corners, the
timed BIST's files. Each test at each corner is a simulation of its own on
one core, and the four run at once. A reset pin falls at offsets stepped
across one clock edge, each offset taken from the clock pin's edge to the
reset pin's fall, and is held for its minimum length of 1.0 us. The tests
read the netlist through ``tb/reset_race_probe.sv``, which is bound into the
kit's SRAM, clock-gate and flip-flop models and finds the registers of the
flattened netlist by instance name. The models' timing checks only report,
as in the timed BIST.

``race_fifo`` streams samples at full rate, each a value that is sent once,
and asserts ``if_rst_n`` across the ``if_clk`` edge that pushes a sample into
FIFO word n, with the core not reset. Each trial first fills the words from
word 0 with 16 to 31 samples, so that word n still holds the sample pushed 16
entries earlier. No coefficients are committed, so every block is dropped and
history takes no write but the FIFO's. A trial fails if

- before the edge, the write pointers and word enables do not show a push
  into word n, or the edge comes at another time,
- history takes a value that the port did not take, a sample in another
  channel's macro, or a sample a second time,
- the Gray write pointer, which the core sees, moves by other than zero or
  one, or moves over word n without a pulse of word n's clock gate.

``race_ring`` shifts a frame into the ring, raises ``ring_update`` with no
copy or commit busy, and asserts ``ring_rst_n`` across the update edge. The
frames alternate, differ in every configuration bit and carry no commit. A
trial fails if the ring does not hold the whole frame with ``ring_update``
high before the edge, or if, 1.0 us after the reset's release, the core's
configuration registers hold neither the old frame nor the new one. Synthesis
keeps only the configuration bits that the core uses (488 of 512 in release
1.4), and those are compared. The frame is shifted at 100 MHz in runs of 16
equal bits, which keeps a trial near 13 us of simulated time. The update
cycle, the reset and the wait after it run at 10 MHz, and 0 to 4 idle ring
cycles before each shift meet the update edge with the core clock at five
phases.

.. table:: Windows of the reset races

   ========= ====== ======================== ====== ===============================
   test      corner offsets                  trials registers reached (release 1.4)
   ========= ====== ======================== ====== ===============================
   race_fifo slow   -6.5 to -3.0 ns by 3 ps  1,167  -5.91 to -3.74 ns
   race_fifo fast   -2.5 to -1.0 ns by 1 ps  1,501  -2.08 to -1.39 ns
   race_ring slow   -5.0 to -1.5 ns by 30 ps 117    -4.57 to -1.90 ns
   race_ring fast   -2.2 to -0.3 ns by 15 ps 127    -1.75 to -0.74 ns
   ========= ====== ======================== ====== ===============================

The last column is the spread over which the reset reaches the registers that
load at the edge, less the clock's delay to them: the FIFO's word gates and
write pointers, and the ring's toggles and shadows. A copy into the core
starts only where a toggle loads, so the ring's window starts at the toggles,
though the shadows begin to see the reset from -12.49 ns (slow) and -4.73 ns
(fast). ``make check-reset-race-windows`` times these spreads on the sign-off
run's layout and fails where a window does not hold them with 0.3 ns to
spare, and ``check-reset-race-windows-fails`` narrows the slow FIFO window.

``make check-reset-race-fails`` runs a few trials on two copies of the
netlist at the slow corner. In one, FIFO word 5's gate takes word 4's enable,
so that each push into word 4 writes word 5 too and the next push passes
word 5 without writing it, and ``race_fifo`` must find a sample in history
twice. In the other, the configuration copy's gate is held on, so that the
core copies the shadows that ``ring_rst_n`` clears, and ``race_ring`` must
find a configuration that is neither frame.

A pass shows the reset races at the nominal delays of each corner. It does
not cover the 5% derate, and a flip-flop caught in its setup and hold window
takes the value at its input instead of going metastable. The four
simulations take about half an hour, and ``make signoff`` runs them with its
other own checks.

Peak-workload power
-------------------

The peak workload of the requirements has all eight channels at 2.5 MS/s
with impulses and three iterations. In the testbench's ``workload`` run this
is the steady section that the run prints as ``power_from_ns`` and
``power_to_ns`` (1,097 us to 1,381 us). The first round before it fills the
history at the full port rate while the engine waits, and the 1.0 ms before
that is power-on and configuration through the ring.

``make check-peak-power`` dumps the steady section of the ``workload`` run on
the final netlist with ``tb/power_window.sv``. The router reads the dump into
the final database with the sign-off run's slow-corner parasitics and the slow
Liberty files, and reports the chip's power. The router prices a macro's
clock edge with the ``when`` conditions on ``A_MEN``, ``A_WEN`` and ``A_REN``
as if the three pins were independent, which undercounts reads and writes by
1.5 to 8 times. The check therefore replaces the macros' internal power
with its own count of every rising ``A_CLK`` edge of each SRAM in the dump,
priced by the slow Liberty energy of the pin levels just before the edge. The
check fails if the dump lies outside the steady section.

The corrected power without the pads is compared with the sign-off run's
power without the pads (``build/signoff/full/report.json``), and the sign-off
drop and the worst ratio of ``check-em`` are scaled by the same factor. This
is an estimate, since it assumes that the current is spread over the core as
in the sign-off run. The three busiest SRAMs (``u_wb_0``, ``u_wb_1`` and
``u_ers``) lie along the south edge of the core, where the sign-off run finds
its worst drop and current density, and their share grows most, so the
scaled figures are a lower bound there. The drop limit is the requirements' 1.6% of 1.08 V
(17.3 mV), and the EM ratio must not exceed 1. ``make
check-peak-power-fails`` dumps 10 us during configuration instead.

.. table:: Peak-workload power at the slow corner on the routed layout

   ================================================ ========== ======== ========
   figure                                           total      SRAMs    pads
   ================================================ ========== ======== ========
   sign-off, run 014, steady section                28.43 mW   3.45 mW  3.16 mW
   router, run 013, steady section                  24.40 mW   3.44 mW  3.16 mW
   same, SRAMs per access                           28.17 mW   7.21 mW  3.16 mW
   sign-off, run 004, whole 1.49 ms run             22.08 mW   0.21 mW  0.75 mW
   sign-off, run 007, steady section                38.37 mW   3.46 mW  3.16 mW
   router, run 007, steady section                  31.70 mW   3.44 mW  3.16 mW
   same, SRAMs per access                           35.47 mW   7.21 mW  3.16 mW
   sign-off, run 006, steady section                37.70 mW   3.46 mW  3.16 mW
   router, run 006, steady section                  31.10 mW   3.43 mW  3.16 mW
   same, SRAMs per access                           34.88 mW   7.21 mW  3.16 mW
   router, run 004, engine busy for 10 us at 1.2 ms 33.9 mW    5.48 mW  1.04 mW
   same, SRAMs per access                           37.5 mW    9.02 mW  1.04 mW
   ================================================ ========== ======== ========

Since run 006 the sign-off figure is taken over the steady section too. It
still prices the SRAMs from pin probabilities, but its other groups come out
higher than the router's, so its total lies above the per-access figure
of the same section (the check's ratio is 0.92 in runs 006 and 007). Release
1.2's clock gates lowered the registers and trees that the router and
sign-off price alike, so the two now nearly meet: the per-access figure
without the pads is 0.99 of sign-off's on run 013 (25.01 against
25.27 mW), which still leaves sign-off's drop and EM at the higher figure.
The busy engine's 36.4 mW
without the pads, a figure of run 004, is 3.4% above run 007's sign-off
figure of 35.21 mW without the pads, which scales run 007's drop of 2.01 mV
to 2.08 mV and its worst EM ratio of 0.216 to 0.223.

The engine works through the queued blocks in bursts of about 60 us, far
longer than any on-chip decoupling holds, so the grid must carry the busy
figure as a steady current: 36.4 mW without the pads in run 004.

Power breakdown
---------------

``make power-breakdown`` splits the power of a sign-off run
(``BREAKDOWN_SIGNOFF``, by default ``build/signoff/full``) into
``build/power/breakdown.rst``. A timing session reads the libraries, layout,
parasitics, port loads and pin activities that the run's own power session
read, and writes the final netlist. Every register is evaluated as annotated
and again with all its pins but the clock held at zero transitions and at
their simulated duty. The second figure without leakage is the register's
clock-pin share.

.. table:: Groups

   ======================  ====================================================
   group                   instances
   ======================  ====================================================
   clock network           clock tree buffers and inverters, clock gates, and
                           the clock-pin share of every register
   register internal       the rest of the registers' power, leakage included
   combinational           all other standard cells, repair buffers included
   macros                  the twelve SRAMs
   pads                    the pad cells, with the corner and filler cells
   ======================  ====================================================

The clock tree is traced back from every clock pin of a register, clock gate
or SRAM through buffers, inverters and gates to its pad. The unit table takes
registers and SRAMs by their names under ``u_core``. A combinational cell
whose name carries no unit is walked forward through combinational cells to
the first register, clock gate or SRAM inputs, and its power is split equally
among the units reached. Cells that reach only ports go to "top, other", and
the clock tree and the pads have rows of their own. The clock activity table
gives, for every net that drives register clock pins, its clock, the nearest
clock gate and the toggle rate that the workload simulation annotated on its
driver pin, or "default" where the pin has none.

The script fails on a missing file or an unread line, when the netlist and
the run's instance table name different instances, when a register's
annotated power differs from that table, and when either table misses the
run's total by more than 0.01 mW. ``make power-breakdown-fails`` cuts the
instance table after 100,000 lines.

.. table:: Power by group, slow corner, steady section

   ======================  ==================  ==================
   group                   release 1.1         release 1.2
                           (run 011)           (run 014)
   ======================  ==================  ==================
   clock network           22.58 mW (58.8%)    11.61 mW (40.8%)
   register internal       4.17 mW (10.9%)     4.89 mW (17.2%)
   combinational           5.01 mW (13.1%)     5.31 mW (18.7%)
   macros                  3.46 mW (9.0%)      3.45 mW (12.1%)
   pads                    3.16 mW (8.2%)      3.16 mW (11.1%)
   total                   38.37 mW            28.43 mW
   ======================  ==================  ==================

In release 1.1 the clock network was 15.08 mW at the clock pins of the 8,120
registers and 7.50 mW in the 1,349 tree buffers and inverters and the two
clock gates. ``u_blk_sched`` took 15.51 mW of the total, and 2,465 of its
3,632 registers sat behind its two clock gates, which pass 19.4% and 58.6% of
the core clock's edges. Release 1.2's 61 further gates leave 842 registers on
the free-running core clock, and the clock network falls by 10.97 mW. The
registers' other power and the combinational logic rise by 1.03 mW together,
because without their hold multiplexers the gated banks' inputs follow their
sources in every cycle (run records 012 and 013).

Clock-tree slew
---------------

The constraints set no slew limit on clock paths
(``set_max_transition -clock_path``), so the project has no slew check of
its own. The clock-pin slew is judged by the sign-off command's clock check.
