Fermo-INB release notes
=======================

Each release of Fermo-INB is one commit, built by ``make release`` from a
clean checkout with an empty ``build/``. The release run synthesizes the
design, builds the layout to GDS, runs the whole sign-off under the release
bars with every own check, and writes the hand-off views with their
read-back, the report excerpts and the lockup-latch paths. Releases 1.0 and
1.1 share one layout on a die of 2,591.04 um square, and release 1.2 has
another on a die of 2,565.60 um. Releases 1.3 and 1.3.1 are built on a die
of 2,577.60 um, and their layouts differ in the clock tree. Release 1.4 is
release 1.3.1's layout with a metal-only ECO, and its release run builds both.
Release 1.5 has a layout of its own on the same die, built from RTL that
holds the ECO's change, and release 1.6 has another, built from its mended
RTL. The newest release comes first.

Release 1.6
-----------

Release 1.6 is commit 8a32e5b. It mends two faults that release 1.5's
reset mends brought in, and it is laid out again from the RTL (run record
023).

- A ring reset with no commit in flight cleared the valid bit of the channel
  committed last, after an odd number of commits since the previous ring
  reset. The core side's crossing clear resets the commit toggle's
  synchronizer at once and the acknowledge toggle an edge later, and
  ``coef_seen``, which ``blk_sched`` reads without the hold, was 1 for that
  cycle. It is now low while the clear is high.
- An interface reset could lose 10 symbols, one more than the 9 the
  specification allows, because the symbol pop still happened at the first
  ``if_clk`` edge after ``if_rst_n`` fell, into a port register that the
  reset no longer offered, and the freed entry let the core read one more.
  The pop now stops at once on the interface's own reset.
- For the same reason the ring sends no copy or commit toggle once
  ``ring_rst_n`` has fallen, so an update at the first ``ring_clk`` edge of a
  ring reset no longer reaches the core.

``make release`` of a clean checkout of 8a32e5b with an empty ``build/``,
beside the project's lock, ran from 17:52 to 19:54 on 2026-12-27 (123
minutes) and passed end to end, with no step run again by hand. Both sign-off
runs end in **SIGNOFF PASS** under the release bars (30 checks each, the
record included), and every own check (``check-reset-race`` included), the
timed capture and its failing cases, the hand-off read-back (116 of 116) and
the excerpts pass. Its final DEF equals that of the development layout whose
figures were recorded. After it, the kit's extra DRC rules (863) ran on the
release build's stream and leave no marker beside the kit's pad cells.

.. table:: Sign-off figures of release 1.5 (run 022) and release 1.6 (run 023)

   ======================================= ============ ============ ============ ============
   figure                                  022, 118 MHz 023, 118 MHz 022, 135 MHz 023, 135 MHz
   ======================================= ============ ============ ============ ============
   setup slack, slow corner (ns)           +0.697       +0.762       +0.171       +0.147
   hold slack, fast corner (ns)            +0.046       +0.087       +0.046       +0.087
   power at the peak workload, slow (mW)   28.12        28.38        29.36        29.63
   static drop (mV)                        1.95         2.27         2.11         2.48
   port skew (ns, at most 0.5)             0.357        0.460        0.357        0.460
   cells after synthesis                   42,843       42,833       42,843       42,833
   cell area (um2)                         914,566      921,276      914,566      921,276
   wire length (m)                         3.233        3.336        3.233        3.336
   mutants, whole and control draw (%)     90, 90       90, 90       90, 90       90, 90
   ======================================= ============ ============ ============ ============

Release 1.4's ECO scripts, patches and sign-off configurations stay in the
tree outside the build and CI, and run at commit fd3e42c.

Open at this release: stuck-at coverage of the capture patterns is not
measured; the reset races use nominal delays, every FIFO trial on this layout
pushes whole, and ``make check-reset-race-windows`` fails on this layout
because no path from ``if_rst_n`` reaches the FIFO's word gates or pointers
within a cycle; the late commit toggle is tested only in the probe build; the
port skew of the two BIST status registers is 0.460 ns against 0.5 ns; the
RTL comparison rests 558 of 26,445 points on random cycles; the mutants below
survive.

Surviving mutants at release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw and its survivors are those of release 1.5, and the arguments of
Surviving mutants at release 1.5 hold for them. Mutants 6, 17 and 28 of the
whole draw and 91 and 95 of the control draw survive the design's
testbench (90% and 90%). The sign-off runs of the development layout, whose
benches hold the extra bench but not the three new tests, catch 6 and 17 with
the extra bench (96.7% and 90%).

Release 1.5
-----------

Release 1.5 is commit 22ae114. It mends two reset faults of release 1.4 in
the crossings, and it is laid out again from the RTL, which now holds
release 1.4's clock-gate change itself (run record 022).

- A ring reset that cut an unfinished coefficient commit could leave the
  channel's old set valid: ``blk_sched`` cleared the valid bit only when the
  burst started, and a commit that waited for a setup's reads and was then
  withdrawn by the ring reset left it set. The core now clears the bit as
  soon as it sees the commit, and each crossing clear rises two edges after
  its side sees the other side's stop, so that a commit toggle sent before
  that stop is seen first.
- A reset that fell just before a clock edge could reach a FIFO word's clock
  gate and the write pointers on different sides of that edge, or load a
  ring shadow with part of a frame. Every push, pop, capture, update and the
  status snapshot now take a stop that changes only at an edge, and the
  state behind them clears at the first edge of the reset.
- The two BIST status registers share one clock advance buffer. Two buffers
  chosen apart had put ``bist_fail``'s clock 0.56 ns from the pair's mean,
  over the port skew limit of 0.5 ns.

``make release`` of a clean checkout of 22ae114 with an empty ``build/``,
beside the project's lock, ran from 12:05 to 14:55 on 2026-12-27 (170
minutes) and passed end to end, with no step run again by hand. Both sign-off
runs end in **SIGNOFF PASS** under the release bars (30 checks each, the record
included), and every own check, the timed capture and its failing cases, the
hand-off read-back (116 of 116) and the excerpts pass. Beside it ran the reset race check on the development build (12:10 to 13:00), the kit's extra DRC rules on the release build's stream once both sign-off runs had ended (13:05 to 14:14) and CI of a later commit (13:52 to 14:07). The
kit's extra DRC rules (863) leave no marker beside the kit's pad cells.

.. table:: Sign-off figures of release 1.4 (run 021) and release 1.5 (run 022)

   ======================================= ============ ============ ============ ============
   figure                                  021, 118 MHz 022, 118 MHz 021, 135 MHz 022, 135 MHz
   ======================================= ============ ============ ============ ============
   setup slack, slow corner (ns)           +0.762       +0.697       +0.048       +0.171
   hold slack, fast corner (ns)            +0.100       +0.046       +0.100       +0.046
   power at the peak workload, slow (mW)   28.13        28.12        29.36        29.36
   static drop (mV)                        1.82         1.95         1.99         2.11
   port skew (ns, at most 0.5)             0.457        0.357        0.457        0.357
   cells after synthesis                   43,849       42,843       43,849       42,843
   cell area (um2)                         929,114      914,566      929,114      914,566
   wire length (m)                         3.384        3.233        3.384        3.233
   mutants, whole and control draw (%)     90, 90       90, 90       90, 90       90, 90
   ======================================= ============ ============ ============ ============

Release 1.4's ECO scripts, patches and sign-off configurations stay in the
tree outside the build and CI, and run at commit fd3e42c. After the release commit,
the probe build gained a test of the late commit toggle (``reset_commit
+commit_late=1``), which the mended RTL passes and a copy of ``inb_xreset``
with the old clear timing fails.

Open at this release: stuck-at coverage of the capture patterns is not
measured; the reset
races use nominal delays, every FIFO trial on this layout pushes whole, and
``make check-reset-race-windows`` fails on this layout because no path from
``if_rst_n`` reaches the FIFO's word gates or pointers within a cycle; hold
into an SRAM input is +0.046 ns; the RTL comparison rests 558 of 26,445
points on random cycles; the mutants below survive.

Surviving mutants at release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL changed, so the draw is new. Mutants 6, 17 and 28 of the whole draw
and 91 and 95 of the control draw survive the design's testbench, which keeps
to the pins. A mutant check with the extra bench of the design configuration
(a run of ``signoff run --only mutants`` on commit 720a83a's RTL, outside a
release) catches 6 and 17, as for their counterparts of release 1.4: 96.7% of the
whole draw and 90% of the control draw.

- Mutant 6 holds a history macro's BIST comparator at 0 in ``mbist`` and
  needs a faulty macro. The extra bench's ``bist_fault`` runs meet each
  comparator with a stuck bit.
- Mutant 17 stops the clock of context sample 8, which no window reads with
  four taps, so only its history word shows it. The context probe catches it.
- Mutant 28 keeps the first synchronizer stage of the symbol FIFO's write
  pointer from its crossing clear, as release 1.4's mutant 27 did. The stage
  takes the write pointer again at the next edge, and ``fmt_tx`` pops only an
  edge after the hold falls, so no port shows it. The probe build's FIFO clear
  probe catches it (``make bench-probes-fails``), but the mutant check
  flattens ``smp_fifo``, so no bench of the sign-off can hold that probe.
- Mutants 91 and 95 widen a condition of ``fse_eq``'s pass start and first
  sample in cycles where the units they feed are not clocked, as release
  1.4's 90 and 94 did.

Release 1.4
-----------

Release 1.4 is commit 9e191c4. It is release 1.3.1 with a metal-only
ECO: the test enable of every clock gate moves from ``test_mode`` to
``scan_en``, so that scan capture observes the gates' enable decoders
(design review P6). The ECO is a script on release 1.3.1's routed database
(``make eco``), whose RTL change is a patch that ``make`` applies to a copy
(``eco/``). Release 1.3.1's RTL, constraints and scripts are unchanged at
this release, and its ``make`` still builds their database, which the ECO's
sign-off holds against.
An independent review of its plan added rows E1 to E7 to the design review
(run records 020 and 021). The ECO's scripts, patches and sign-off
configurations stay in the tree outside the build and CI, and run at commit
fd3e42c (``make eco``).

A clean checkout of 9e191c4 with an empty ``build/``, beside the project's
lock, was built by ``make release`` from 21:25 to 23:11 on 2026-12-26 with
nothing else heavy on the machine, and failed. The ECO's two sign-off runs
waited only for the ECO's layout, not for its patched RTL's design files or
the netlist synthesized from that RTL, so both stopped at once, and every
step that reads them failed too. Commit f3b2149 makes them wait for all
three. A clean release of the fixed commit could not be run in the time left,
so the ECO's sign-off runs and the failed steps were run on the release build
by their own ``make`` targets (run record 021). The base layout's two runs of
``make release`` and the ECO's two runs after it end in **SIGNOFF PASS**
under the release bars (30, 30, 31 and 31 checks passed, none open).

Closed at this release:

- In scan capture each clock gate follows its enable. ``make check-capture``
  on the ECO's netlist, against the patched RTL, sees all 63 enables at 0 and
  at 1 (52 patterns, no bit differs), and one coefficient word's enable tied
  low is missed on release 1.3.1's netlist and caught on the ECO's
  (``make check-capture-enable-fails``).
- The ECO adds, removes, moves and resizes no cell, and routes 23 nets again
  (6 ``test_mode`` nets cut back, 17 ``scan_en`` nets routed). It changes six
  masks, Via1 to Metal4. Sign-off's frozen check finds no change on the base
  layers or Via4 to TopMetal2, and a comparison of both streams, fill
  included, finds Metal1 and every layer above Metal4 unchanged.
- Every ``SCE`` pin comes from the ``scan_en`` pad through an even number of
  inverters, and ``test_mode`` feeds the 15 test multiplexers alone. The nine
  ``test_mode`` repeaters that fed gates alone now serve the ``scan_en``
  side, so no cell drives nothing.
- ``scan_en`` settles at every ``SCE`` pin 14.645 ns before the capture
  edge at the slow corner, and both test trees have no slew, capacitance or
  fanout violation at any corner with the case analysis freed.
- The unit benches and the read-register proof have the same port change as
  a test patch and pass on the patched copy.
- The figures of release 1.3.1 hold: setup +0.762 ns at 8.474 ns and
  +0.048 ns at 7.407 ns (release 1.3.1: +0.763 and +0.049), hold +0.100 ns,
  port skew 0.457 ns, power 28.13 and 29.36 mW, drop 1.82 and 1.99 mV.
- The kit's extra DRC rules pass on the ECO's stream of the release build:
  863 rules and no marker, beside the 971 that the kit's pad cells always
  give.
- ``make signoff`` signs off the base layout and the ECO at both grades, two
  runs at a time, since one run takes up to 20.1 GB of the machine's 47 GB,
  and runs the own checks on the ECO's layout four at a time. The release
  run's memory peaked at 37.0 GB.

Open at this release:

- The release run did not run through (above), and a clean-checkout release
  of f3b2149 has not been run.
- Stuck-at fault coverage of the capture patterns is not measured, since no
  pattern generator is installed. Each decoded word's enable is true in one
  added pattern only.
- The 135 MHz grade's margin stays thin: +0.048 ns at the ``bist_fail`` pad
  and port skew 0.457 ns against 0.5 ns. Hold into the SRAM inputs is
  +0.100 ns.
- The cut ``test_mode`` nets keep open stubs above Metal4 where their
  branches came down from Metal5.
- The RTL comparison rests 549 of 26,418 points on random cycles.
- Mutants survive as argued below.

Method of the ECO
~~~~~~~~~~~~~~~~~

``flow/eco_scan_enable.tcl`` finds the gates and both repeater trees by query
on the final database. Each gate's ``SCE`` pin is traced back through the
``test_mode`` tree, and where a repeater of that tree feeds clock gates alone,
the input of the highest such repeater moves instead of the ``SCE`` pins below
it. Each moved pin joins the nearest ``scan_en`` net of its polarity that
stays within the fanout limit of 8 and has wire on the ECO's layers. Every
leaf net carries ``scan_en`` uninverted, so the five moved inverters join
inner nets. The ``test_mode`` branch that served a moved pin is cut back to
the rest of its net, stopping at the first wire above the ECO's layers and
keeping the shortest chain of cut wire that leaves no stub below its layer's
minimum area. The ``scan_en`` nets that gain a pin are then routed again with
every other net held as fixed wiring, because the router otherwise moves
neighbouring wires. On release 1.3.1's database 18 pins moved: 9 repeater
inputs, with 54 ``SCE`` pins behind them, and 9 ``SCE`` pins whose
``test_mode`` net also feeds the test multiplexers. Each new wire is 4 to
79 um.

The ECO may change Via1 to Metal4. Metal4 is needed because some
``test_mode`` branches come down to their pin by a via stack from a Metal4
wire (``rebuffer7219/A``), and a cut held at Metal3 leaves the stack's Metal2
plate over the pin.

Both ECO configurations (``signoff/inb_chip_eco.toml`` and
``signoff/inb_chip_eco_135.toml``) include the design configuration and the
locked limits, and add a ``[frozen]`` table against release 1.3.1's rebuilt
database. It holds the base layers, clock tree, ports, pins, pin order,
outline and Via4 to TopMetal2, and their goals allow no cell to be added,
removed, moved or resized and at most 23 nets to be routed again. They
compare the DEF, which
has no fill, and hold ``scan_en`` and ``test_mode`` low in their equivalence
checks, so none of their checks tells the ECO from an unchanged layout
(design review, E1). ``check-test-enables``, ``check-capture`` and
``check-eco-stream`` do. ``eco/tests_scan_en.patch`` makes the same port
change in the unit benches and the read-register proof, and
``eco/constraints_comments.patch`` changes the comments of the capture and
shift constraints in the copy that the ECO's hand-off carries.

Surviving mutants at release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants 7, 17, 27, 90 and 94 survive the design's testbench, which keeps to
the pins, and 106 is set aside by sign-off when its analysis finishes. After
release 1.4's commit the sign-off configuration gained an extra bench with
probes bound into the kit's SRAM model, which catches 7 and 17: a mutant
check of the merged configuration gave 96.7% of the whole draw and 90% of the
control draw with 106 set aside. A release counts the design's testbench
alone, so at a release all six stand as before (sign-off notes, section
Memory BIST on the final netlist).

- Mutant 7 holds the first-pass BIST comparator of ``u_hist_4`` at 0 and needs
  a faulty macro. The extra bench's two ``bist_fault`` runs meet each of the
  24 comparator checks with a stuck bit.
- Mutant 17 stops the clock of context sample 8, a sample that no window
  reads with four taps, so only its history word shows it. The context probe
  requires each context word that the last pass writes to history to hold
  the sample as that pass read it.
- Mutant 27 keeps the first synchronizer stage of the symbol FIFO's write
  pointer from its crossing clear. The stage takes the write pointer again at
  the next edge, and ``fmt_tx`` pops only an edge after the hold falls, so no
  port shows it. The probe build's FIFO clear probe catches it (``make
  bench-probes-fails``), but the mutant check flattens ``smp_fifo`` away, so
  no bench of the sign-off can hold that probe.
- Mutants 90 and 94 widen a condition (a pass start in pass 0, a first sample
  in a stall) in cycles where the units they feed are not clocked.
- Mutant 106 lets the erasure map be written outside pass 0, but the
  blanker's output is never valid there. Under 106 the erasure SRAM's pins do
  not change in any of the twelve runs, so no test or probe can see it.

Release 1.3.1
-------------

Release 1.3.1 is commit c6eb8e9. It is release 1.3 with the fault that its
hand-off read-back found mended. The clock script held each SRAM's
``A_CLK`` out of the tree while the tree was built, but not ``A_BIST_CLK``,
so the tree builder hung ten leaf buffers on those pins alone, and the clock
advance then left them without a load and their nets without parasitics.
The script now holds both clock pins out, and the flow stops on any buffer
that drives no load (design review B3, run record 018). Function, pins, RTL
and netlist are release 1.3's, and both speed grades are signed off on the
new layout.

A clean checkout of c6eb8e9 with an empty ``build/``, beside the project's
lock, was built by ``make release`` in 127 minutes on 2026-12-26. The
118 MHz sign-off under the release bars ends in **SIGNOFF PASS** (30 checks
passed, none open). The 135 MHz sign-off of that run was stopped by the
kernel for want of memory, because another DRC run had been started beside
the release. It was run again on the release build with the same command and
folder, and ends in **SIGNOFF PASS** (30 checks passed, none open). The
steps of ``make release`` that read the 135 MHz run came after it had
finished (run record 019, ``runs/019-signoff-excerpt.txt``), so
``make release`` reports only the stopped run as failed. Every own check
passes, and the hand-off read-back passes all 116 items.

Closed at this release:

- The hand-off read-back passes every item, the netlist's parasitics at each
  corner among them (``signoff/pending`` is empty).
- Both grades are met on one layout. Setup is +0.049 ns at 7.407 ns
  (``bist_fail`` to its pad) and +0.763 ns at 8.474 ns (``smp_ready`` to its
  pad), and hold is +0.099 ns at the fast corner (release 1.3: +0.080 ns).
  All 63 clock gates are timed.
- Power at the peak workload, slow corner, is 28.13 mW at 118 MHz and
  29.36 mW at 135 MHz (release 1.3: 28.30 and 29.57 mW). At 118 MHz the
  clock network fell by 0.23 mW, with the ten loadless buffers gone and the
  tree rebuilt without the BIST clock pins. The registers and combinational
  cells moved by under 0.03 mW each.
- The clock advance now takes the latest tree net that arrives no more than
  30 ps after its target, since a late clock costs the SRAM read path or the
  pad and an early one only paths with a nanosecond to spare (record 018).
- Memory BIST supply current is measured in each of the eight BIST groups at
  both grades, on this layout. It is at most 14.7 mA (135 MHz, fast corner,
  groups 0 to 2), against 37.2 mA for the busy engine (integration notes).
- Every unit bench of ``tests/unit`` builds and passes in the simulator, and
  ``make unit`` runs them in CI. The two benches that had been broken since
  release 1.2 expected behaviour from before the context repair, or changed
  their inputs on the clock edge. No design fault was found.

Open at this release:

- The 135 MHz grade's worst path is ``bist_fail`` to its pad with
  +0.049 ns, and the port registers are within 0.457 ns of the mean clock
  arrival, against sign-off's 0.5 ns, because the BIST status registers are
  clocked early.
- Hold into the SRAM inputs at the fast corner is the chip's thinnest,
  +0.099 ns.
- Scan capture cannot reach the gates' enable decoders (design review P6),
  and stuck-at coverage is not measured.
- Mutants 7, 17, 27, 90, 94 and 106 survive (see `Surviving mutants`_).
  Mutant 106 had been set aside by sign-off's analysis in release 1.3 and was
  not this time, so the control draw is 85% (bar 70%). The RTL comparison
  rests 549 of 26,418 points on random cycles.
- The BIST supply rows are 20 us averages in each group's march, so the
  current while both macros of groups 0 to 3 are accessed in the same cycle
  is not shown on its own.
- The kit's extra DRC rules were not run on this layout, because the run
  started beside the release was stopped to free memory.
- At global route the flow's estimate was -1.02 ns of setup on one long
  route, which the extracted layout did not repeat (record 018).

Testbench, RTL and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. The testbench under ``tb/`` and the cases
under ``tests/cases/`` are locked at their content of commit 0c446d2 and did
not change. Since release 1.3 the testbench runs at both periods through its
``+period_ns`` plusarg. The RTL changed twice at release 1.3. The SRAM
wrappers' read gate moved into one module (review item R3), and ``fmt_tx``
pops its first symbol after an interface reset one edge later (design review
B1), which the testbench found at 7.407 ns. The constraints take the core
period from ``CORE_PERIOD_NS``, and no uncertainty, derate, budget or
exception changed. Each bound written in core periods follows the grade
(specification, Speed grades).

SRAM clock power in sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off prices the SRAMs' clock energy from pin probabilities. It gives
3.44 mW where ``check-peak-power``, counting each access, finds 7.21 mW at
118 MHz in run 019. The sign-off total is still above the per-access
figure, but only by 1% without the pads (24.97 against 24.71 mW), so the
power and drop checks are not judged too low. The figures of release 1.2
are given in the sign-off document (Fermo-INB sign-off, Peak-workload
power).

Samples lost at an interface reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An interface reset drops every sample that the port has taken but history has
not stored, up to 15 (specification, Resets). The channel keeps its write
pointer, so its later samples move up one word for each sample lost. The
bench's ``reset_if`` run expects that loss at the last sample of channels 0
to 6 and sends the lost sample again.

Surviving mutants
~~~~~~~~~~~~~~~~~

Three mutants of the whole draw and three of the control draw survive the
sign-off's mutant check at release 1.3.1 (90% and 85%, against 85% and
70%), and each needs something that no test at the pins can give.

- The BIST mismatch (mutant 7) needs a faulty macro, which the sign-off's
  bench may not place inside the design. ``make bist-faults-fails`` shows
  that the project's own fault runs catch it.
- Mutant 17 stops the clock of context sample 8, a sample that no window
  reads with four taps.
- Mutant 27, new at this release, keeps the first synchronizer stage of the
  symbol FIFO's write pointer from its crossing clear. Since ``fmt_tx`` now
  waits an edge after the hold falls, that stage has followed the cleared
  write pointer by then, and no port shows the difference. The locked
  testbench cannot be given a test inside the FIFO.
- Mutants 90 and 94 widen a condition (a pass start in pass 0, a first
  sample in a stall) in cycles where the units they feed are not clocked or
  the added term is never high.
- Mutant 106 changes only the erasure SRAM's pins while it is idle.
  Sign-off set it aside for that reason at release 1.3, but its analysis may
  not finish on a design of this size, and at release 1.3.1 it did not, so
  106 counts as a survivor.

Release 1.3
-----------

Release 1.3 is commit 561b227. It adds a 135 MHz speed grade with the same
function, pins and layout, and with ``core_clk`` at 7.407 ns in the
functional and BIST modes (``signoff/inb_chip_135.toml``, beside
``signoff/inb_chip.toml`` at 8.474 ns). The layout is built once, at the
faster grade's clock, and both configurations are signed off on it. A clean
checkout of 561b227 with an empty ``build/``, beside the project's lock, was
built by ``make release`` in 139 minutes on 2026-12-26. Both sign-off runs
under the release bars end in **SIGNOFF PASS** (30 checks passed each, none
open, ``runs/017-signoff-excerpt.txt``), with the power goal at both grades
and the period goal of the 135 MHz grade.

The layout is not closed on every own check, and ``make release`` reported
three failed steps. Two were the project's scripts, mended after the run and
run again on the release build, where they pass. ``check-peak-power`` at
135 MHz was given the 118 MHz grade's workload window (5c5986b), and the
excerpts stopped where sign-off names a logic cell at a node that the drop
file lists under a filler (686b2e7). The third is open. The hand-off
read-back passes 113 of 116 items and fails the netlist's parasitics item at
each corner, because the clock advance leaves ten leaf buffers of the core
clock tree without a load, so extraction writes no parasitics for their nets
(``signoff/pending``, run record 017).

Closed at this release:

- Both grades are signed off on one layout (run 017). Setup is +0.056 ns at
  7.407 ns and +0.776 ns at 8.474 ns, and hold +0.080 ns at the fast corner
  in every mode (release 1.2: +0.037 ns). All 63 clock gates are timed in
  every mode and corner. Power at the peak workload, slow corner, is
  28.30 mW at 118 MHz and 29.57 mW at 135 MHz, both under the goal of
  34.5 mW.
- Measured before changing (record 015), release 1.2's layout at 7.407 ns
  failed 219 endpoints, worst -0.357 ns on the SRAM read path, because the
  clock script hung each SRAM on the nearest leaf of the register tree. The
  flow now clocks each SRAM 0.45 to 0.73 ns ahead of its read registers at
  the slow corner from a buffer of its own, clocks the two BIST status
  registers 0.4 ns early for their 5 pF pads, buffers soft SRAM inputs, and
  repairs at the grade's period and once more on the routed design (record
  016). No RTL was retimed.
- An independent review of the plan found G1 to G4, and the grade's own runs
  found B1 and B2 (design review). B1 was a real fault that the locked
  testbench found at 7.407 ns. After an interface reset ``mdm_valid`` could
  return at the same edge as ``smp_ready``, against the specification's
  order. ``fmt_tx`` now pops one edge later, and the testbench passes
  unchanged at both periods. B2 was a scan stitch that ended a segment on a
  synchronizer's first stage, which crossings failed.
- The 118 MHz grade moved from 28.43 to 28.30 mW. The clock network rose by
  0.59 mW (0.24 mW of it the fourteen advance buffers, the rest the rebuilt
  tree), register internal power fell by 0.18 mW, and combinational cells and
  repair buffers by 0.52 mW. The one new register (``fmt_tx``'s hold flag)
  adds under 0.01 mW.
- R1: every timing-check report of the timed capture check on release 1.2 is
  tied to its check and pins, and none is a timing fault of that layout
  (``runs/timing-checks-release-1.2.rst``). The check now lists and
  classifies its reports on every run. On the release 1.3 netlist it passes
  at both corners, no bit differs, and its 1,625,780 (slow) and 3,116,573
  (fast) reports fall in release 1.2's classes (run record 017).
- R2: the busy-engine and BIST supply currents are measured again on the new
  layout at both grades with every SRAM access priced (integration notes).
- R3: the three SRAM wrappers share one read module, ``inb_sram_read``. The
  read-gate proof, the chain list and ``check-capture`` follow its names.
- R4: the core is sized from a routed layout's cell area, and the final
  layout sits at 52.34% (``check-floorplan`` holds it to half a point and
  fails on release 1.2's 52.96%). The die is 2,577.60 um square,
  6,644,022 um2.
- Memory BIST on the final netlist with the sign-off run's delays at
  7.407 ns passes at the slow and fast corners, and a stuck read bit of the
  coefficient store fails it in its group (``make check-bist-timed``).
- The hand-off holds the 135 MHz grade's functional and BIST constraints
  beside the 118 MHz grade's, and each is read back with its period.

Open at this release:

- The hand-off read-back fails on the ten loadless clock buffers (above),
  mended in release 1.3.1.
- The 135 MHz grade's worst path is ``bist_done`` to its pad with
  +0.056 ns, and hold into the SRAM inputs at the fast corner is the chip's
  thinnest (+0.080 ns, design review G4).
- Scan capture cannot reach the gates' enable decoders (design review P6),
  and stuck-at coverage is not measured.
- Mutant survivors, the RTL comparison's random points (550 of 26,418) and
  the SRAM models' timing checks that the SDF cannot reach stand as in
  release 1.2 (see `Surviving mutants`_).
- The BIST supply-current window covers group 0 only.

Release 1.2
-----------

Release 1.2 is commit 0f4c0d7. A clean checkout of that commit with an empty
``build/``, beside the project's lock, was built by ``make release`` in 99
minutes on 2026-12-26. The whole sign-off under the release bars ends in
**SIGNOFF PASS** (30 checks passed, none open,
``runs/014-signoff-excerpt.txt``), with the new power goal among its goals.
Every own check passes, the new ``make check-read-gates`` among them, and the
hand-off read-back passes all 114 items (``runs/014-release-1.2.rst``).

Closed at this release:

- Power at the peak workload, slow corner, is **28.43 mW**, 25.9% below
  release 1.1's 38.37 mW and under the goal of 34.5 mW. Sixty-one clock gates
  behind ``inb_clock_gate``, forced on by ``test_mode``, now clock the
  register banks that loaded rarely but were clocked on every edge. These are
  the configuration copy, the block's channel configuration, the coefficient
  words, the context samples, the unsent queue, the SRAM wrappers' read
  registers and the FIFO words. The registers' clock pins and the clock tree
  fell from 22.58 to 11.61 mW (run records 012 and 013).
- Function is unchanged. The locked testbench passes, unchanged, in every
  run, and sign-off's gate-level runs, equivalence and RTL comparison pass. A
  proof for each SRAM wrapper shows that its gated read register holds the
  same word as the free-running one (``make check-read-gates``).
- Every figure that release 1.1 met is met again. Setup is +0.710 ns and hold
  +0.037 ns (release 1.1: +0.702 and +0.034). Each of the 63 clock gates is
  timed for clock-gating setup and hold in the four modes at three corners
  (worst +1.38 ns and +0.29 ns). A block takes 1,124 core cycles, the drop is
  0.16%, the cell area 923,658 um2 (release 1.1: 946,710) and the die
  2,565.60 um square.
- The review of the plan found nine points before the RTL changed, P1 to P9
  (design review). Its one change to the plan left ``block_entry`` behind its
  multiplexer, because its enable would come from the sample FIFO's words.

Open at this release:

- Scan capture cannot reach the gates' enable decoders, which end at a gate
  pin whose test enable is held (design review P6). Stuck-at coverage is not
  measured, as before.
- Five mutants of the sign-off's draw survive (see `Surviving mutants`_).
- The RTL comparison rests 570 of 26,415 points on 20,000 random cycles
  instead of a proof.
- After the release, ``make check-capture-timed`` ran the first capture
  pattern of each clock on the release netlist with the sign-off run's
  delays at the slow and fast corners, and no bit differs. The models' timing
  checks, which only report, gave 2,684,304 reports on 481 instances at the
  slow corner and 1,663,371 on 291 at the fast one, far more than on release
  1.1's netlist (16,088 on 5 and 612,081 on 12). After the release each was
  tied to its check and pins, and none is a timing fault of the layout.
  Nearly all come at shift edges on the paths from ``ring_clk`` to
  ``core_clk`` that the shift constraints leave untimed for hold, and the
  rest are SRAM holds against the models' fixed 1.0 ns
  (``runs/timing-checks-release-1.2.rst``).
- After the release, ``make check-bist-timed`` ran memory BIST on the release
  netlist with the sign-off run's delays at the slow and fast corners, at
  8.474 ns and at 7.407 ns. It passes in each case, and a stuck read bit of
  the coefficient store fails it. The SDF had left the SRAMs' read delay from
  the BIST clock at the model's 1.0 ns, which the simulator took for every
  read. With the read delay from ``A_CLK`` copied to it, BIST still passes at
  7.407 ns and fails at 7.0 ns. Sign-off timing at 7.407 ns gives -0.357 ns
  on the SRAM read path (``runs/timed-bist-release-1.2.rst``).
- After the release, ``make supply-currents`` measured the busy engine and
  memory BIST on the release layout with the SRAMs priced per access. At
  8.474 ns the busy engine draws 27.9 mA at the slow corner and 33.2 mA at
  the fast one, and BIST 10.7 and 12.9 mA (integration notes).
- The other open items of release 1.1 below stand, but for hold at the fast
  corner, now +0.037 ns.

Release 1.1
-----------

Release 1.1 is commit 3328328. A clean checkout of that commit with an empty
``build/`` was built by ``make release`` in 92 minutes on 2026-12-26, as for
release 1.0. The whole sign-off under the release bars ends in **SIGNOFF
PASS** (30 checks passed, none open, ``runs/011-signoff-excerpt.txt``), with
timing in the four modes ``func``, ``shift``, ``bist`` and ``capture`` at
the three corners. Every own check passes, ``make check-capture`` and
``make check-capture-settling`` among them, and the hand-off read-back passes
all 114 items, the chain list included. The layout is release 1.0's, DEF for
DEF, and the RTL is unchanged (``runs/011-release-1.1.rst``).

Closed at this release:

- Scan capture is a sign-off mode (``capture``, all three clocks at the
  tester's 40 ns), with one clock per capture, the resets timed through their
  ``test_mode`` bypasses with recovery and removal, and paths between domains
  held to their crossing bounds. ``scan_en`` and ``test_mode``, which the
  mode holds by case analysis, are timed against the capture edge on the
  sign-off run's extraction by ``make check-capture-settling`` (design review
  I4, run records 010 and 011).
- Capture patterns run on the final netlist. ``make check-capture`` loads 24
  random patterns through both chains, eight per clock, gives one capture
  edge and compares every flip-flop with the RTL register of its name from
  the same state. No bit differs, and a netlist with one flip-flop's input
  tied fails.
- The chain list of the final database is handed off
  (``inb_chip_chains.txt``) with the capture SDC, and ``make check-handoff``
  traces it again in the hand-off netlist and the final DEF.
- The flow's own final report meets every path. Its extraction had put
  1.62 pF on each net from a pad cell to its bond pad, from the bond pad's
  pin plates on Metal2 to TopMetal1. The flow now reads the bond pad pinned
  on TopMetal2 alone, and the repairs and the layout did not change (design
  review F3, run record 009).
- A dry run (``make -n signoff`` or ``make -n release``) prints the sign-off
  command instead of starting it.

Open at this release:

- Hold at the fast corner has 0.034 ns of slack, as at release 1.0.
- The capture patterns of the release run without delays, and their stuck-at
  fault coverage is not measured, since no pattern generator is installed.
  After the release, ``make check-capture-timed`` ran the first pattern of
  each clock on the release netlist with the sign-off run's delays at the
  slow and fast corners. No bit differs, and a tied input fails. The SRAM
  models' timing checks reported against their fixed 1.0 ns hold limits
  (16,088 at the slow corner, 612,081 at the fast one) and were not studied
  one by one. 2,971 flip-flops never changed at their own edge in the 24
  patterns, so only their hold value was compared. The macros' read
  registers (416 flip-flops) are masked, and the resets, the functional side
  of the bypasses and the output pads are not exercised.
- ``scan_en`` and ``test_mode`` settling is timed by an own check, not by the
  sign-off command, because the capture mode holds both pins by case
  analysis.
- A shift of both chains with the slow corner's delays (SDF) passed but
  reported 12,689 timing-check violations on five instances. The first 300
  were hold checks of four SRAM models against the models' own 1.0 ns
  limits, which the SDF did not replace, and at the one examined the macro's
  inputs were still unknown. The rest were not studied (``tools/README.rst``).
- Neither the flow's extraction nor sign-off's counts the bond pad's own
  metal on the 52 port nets (about 0.1 pF for its Metal2 plate alone, by the
  kit's extraction rules).
- A block's own last symbols, whose windows reach its samples 257-D to 255,
  are computed from a partial repair, since the decisions that complete it
  belong to the next block (specification, Reconstruction).
- Sign-off's RTL equivalence rests part of its compare points on 20,000
  random cycles instead of a proof. The count varies from run to run of the
  same design, 564 of 26,379 in the release 1.1 run and 415 in another clean
  build of release 1.0's design.
- Six mutants survive the sign-off's draw (see `Surviving mutants`_).

Release 1.0
-----------

Release 1.0 is commit 26dfff4. A clean checkout of that commit with an
empty ``build/`` was built by ``make release`` in 96 minutes on 2026-12-25.
The run covers synthesis, the layout to GDS, the whole sign-off under its
release bars (``signoff run signoff/inb_chip.toml --release``), every own
check, the hand-off views with their read-back, the report excerpts and the
lockup-latch paths. The sign-off ends in **SIGNOFF PASS** (30 checks
passed, none open, ``runs/008-signoff-excerpt.txt``), and every own check
and the read-back pass. The layout is the same as that of run 007, DEF for
DEF. The kit's extra DRC rules, which sign-off leaves out at this size,
found no marker in the design's own shapes on the same GDS. 971 markers
inside the kit's pad cells, where a bond pad meets its I/O cell, are listed
and not counted, as in sign-off (``runs/008-release-1.0.rst``).

Closed at this release:

- Every target of the requirements is met except the cell count, which is an
  estimate (45,285 logic cells at ``EQ_TAPS`` = 4, the nearest setting).
- Sign-off covers timing in the three modes at three corners, IR drop, EM,
  DRC, LVS, gate-level simulation, equivalence, coverage and mutants.
- Memory BIST passes on the final netlist, and fails with a fault in each of
  the 24 comparator checks (every macro's read data stuck at 0 and at 1) and
  with an address fault in a macro of each size. Scan shift of both chains
  passes on the final netlist.
- Hand-off views (GDS, LEF, netlist, Liberty and SPEF per corner, SDC per
  mode) are read back and compared with the sign-off run, and the
  integration notes are written.

Open at this release:

- The flow's own final timing report misses on pad paths (``bist_fail``
  -1.28 ns, ``smp_ready`` -0.97 ns, a ``scan_en`` path -0.47 ns), because its
  extraction puts about 1.6 pF on the net from a pad cell to its bond pad,
  where sign-off has 0.22 pF. The net has no wires, so the figure comes from
  the pin shapes. Sign-off meets these paths (design review F3).
- Hold at the fast corner has 0.034 ns of slack.
- Scan capture is timed in no mode and no capture pattern was simulated
  (design review I4).
- A block's own last symbols, whose windows reach its samples 257-D to 255,
  are computed from a partial repair, since the decisions that complete it
  belong to the next block (specification, Reconstruction).
- Sign-off's RTL equivalence rests 564 of 26,379 compare points on 20,000
  random cycles instead of a proof.
- Six mutants survive the sign-off's draw (see `Surviving mutants`_).

``make release`` builds the views and reports in the steps below, and each
step can run alone.

.. list-table:: Release steps
   :header-rows: 1
   :widths: 30 70

   * - command
     - writes
   * - ``make signoff`` (``SIGNOFF_FLAGS=--release`` at a release)
     - the whole sign-off in ``build/signoff/full``, with timing reports per
       mode and corner in ``timing/``, IR drop and EM in ``ir/``, DRC and LVS
       in ``drc/`` and ``lvs/``, the parasitics per corner in
       ``parasitics/``, and ``report.json``, then every own check in
       ``build/checks``
   * - ``make handoff``
     - the views in ``build/handoff``, each corner's timing model from a
       session of its own, then ``make check-handoff`` reads every view back
       into ``build/handoff/check``
   * - ``make excerpts``
     - ``build/excerpts/paths-and-clocks.txt`` with the worst paths per mode
       and corner, clock insertion and skew, drop per rail, EM per layer and
       trunk widths
   * - ``make lockup-paths``
     - shift-mode setup and hold through each lockup latch at the fast and
       slow corners, in ``build/checks``
   * - ``make extra-drc``
     - the kit's extra DRC rules on the GDS, in ``build/signoff/extra``
       (about 90 minutes)
