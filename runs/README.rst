Layout runs
===========

Every run of the layout flow that decided something is listed here and has a record of its own beside this
file. Setup and hold slack and total negative slack (in ns) and overflow are the flow's figures at global route, with
both corners loaded. Overflow counts tracks over the global router's adjusted capacity, and none of these
runs went over the real capacity. Router violations are those left after detailed routing, and none marks a figure of a stage that the run did not reach. Area is that of
the standard cells without fill, and utilization counts standard cells and macros over the core.

.. table:: Runs

   ====  ==========  =======  =============  ======  =====  ======  ========  ====  =========  ===========
   Run   Date        Commit   Stage reached  WNS     TNS    Hold    Overflow  DRC   Area um2   Utilization
   ====  ==========  =======  =============  ======  =====  ======  ========  ====  =========  ===========
   001a  2026-12-25  c225807  clock trees    none    none   none    none      none  1,067,810  49.6%
   001b  2026-12-25  c225807  GDS            +0.789  0.0    +0.100  29        0     1,072,850  49.8%
   002   2026-12-25  3fc592d  GDS            +0.863  0.0    +0.100  5         0     1,064,050  51.9%
   003   2026-12-25  e66e3e6  GDS, sign-off  +0.746  0.0    +0.100  17        0     950,141    52.3%
   004   2026-12-25  5024d2f  GDS, sign-off  +0.923  0.0    +0.101  27        0     959,916    52.6%
   005   2026-12-25  279b67b  GDS, sign-off  +0.637  0.0    +0.100  19        0     963,120    52.8%
   006   2026-12-25  3526cd4  GDS, sign-off  +0.707  0.0    +0.100  15        0     949,196    52.4%
   007   2026-12-25  dc08582  GDS, sign-off  +0.708  0.0    +0.101  35        0     946,710    52.2%
   008   2026-12-25  26dfff4  GDS, release   +0.708  0.0    +0.101  35        0     946,710    52.2%
   009   2026-12-26  fbb677b  GDS            +0.708  0.0    +0.101  35        0     946,710    52.2%
   011   2026-12-26  3328328  GDS, release   +0.708  0.0    +0.101  35        0     946,710    52.2%
   013   2026-12-26  6c7531a  GDS, sign-off  +0.777  0.0    +0.100  52        0     923,658    53.0%
   014   2026-12-26  0f4c0d7  GDS, release   +0.777  0.0    +0.100  52        0     923,658    53.0%
   016   2026-12-26  1146f33  GDS, sign-off  -0.060  -0.1   +0.101  75        0     925,322    52.3%
   017   2026-12-26  561b227  GDS, release   -0.060  -0.1   +0.101  75        0     925,322    52.3%
   018   2026-12-26  3aa0489  GDS, timing    -1.024  -10.8  +0.101  267       0     929,114    52.4%
   019   2026-12-26  c6eb8e9  GDS, release   -1.024  -10.8  +0.101  267       0     929,114    52.4%
   020   2026-12-26  a159dda  ECO, sign-off  none    none   none    none      0     929,114    52.4%
   021   2026-12-26  9e191c4  ECO, release   -1.024  -10.8  +0.101  267       0     929,114    52.4%
   022   2026-12-27  22ae114  GDS, release   +0.100  0.0    +0.101  33        0     914,566    52.0%
   023   2026-12-27  8a32e5b  GDS, release   +0.065  0.0    +0.100  23        0     921,276    52.2%
   ====  ==========  =======  =============  ======  =====  ======  ========  ====  =========  ===========

Runs 001 and 002 were made from the netlist with six equalizer taps and no engine clock gates, with flow
settings not yet committed at the time. Run 001 was made on c225807 with a growth of 1.32, and run 002 with
the settings that 3fc592d then committed. Run 003 was synthesized again from the text with four taps and the
gated engine. The DRC column counts the router's markers after detailed routing; run 005's sign-off found
two more Metal2 spacing markers, which the trunk hook made after routing (record 005). Run 006 kept the
netlist of run 005. Run 007 was synthesized again from the RTL with the context repair. Run 008 is release
1.0, built from a clean checkout by ``make release``; it repeats run 007's netlist and final DEF byte for byte.
Run 009 ran the flow again on run 008's netlist with the bond pad pinned on TopMetal2 for the flow's
extraction; its final DEF is run 008's.
Run 010 timed run 008's layout in the new capture mode and ran no flow, so it has no row, and neither has run 012, which split run 011's sign-off power. Run 011 is
release 1.1, built from a clean checkout by ``make release``; its netlist and final DEF are run 008's.
Run 013 was synthesized again from the RTL with the clock gates, in a worktree whose RTL, constraints, flow and
sign-off configuration equal commit 6c7531a. Run 014 is release 1.2, built from a clean checkout by
``make release``; its netlist, final DEF and GDS are run 013's.
Run 015 timed run 014's layout at the 135 MHz grade and ran no flow, so it has no row. Run 016 is the layout of
the 135 MHz grade, built at 7.407 ns and signed off at both grades; its row gives layout C of its record,
whose flow inputs equal commit 1146f33. Run 017 is release 1.3, built from a clean checkout by
``make release``; its netlist and final DEF are run 016's.
Run 018 held the SRAMs' BIST clock pins out of the tree; its row gives layout B of its record, which was
timed by sign-off's slack, clocks and electrical checks alone, and whose flow inputs equal commit 3aa0489.
Its global-route figures are an estimate that the extracted layout did not repeat (record 018). Run 019 is
release 1.3.1, built from a clean checkout by ``make release``; its netlist and final DEF are run 018's.
Run 020 is the ECO of release 1.4 on run 019's build: it ran no flow, and its router figure counts the
violations left after the ECO's route of 17 nets. Run 021 is release 1.4 from a clean checkout; its base
netlist and final DEF are run 019's, and its ECO's final DEF is run 020's. Run 022 is release 1.5, laid out again from
RTL that mends two reset faults and holds the ECO's change; its flow inputs, netlist and final DEF equal those of
the development layout of commit d4c6435, which was signed off to record its figures. Run 023 is release
1.6, laid out again from RTL that mends two faults of release 1.5's reset mends; its netlist and final DEF equal
those of the development layout of commit 3cead8c, which was signed off to record its figures.

Records:

- ``001-first-route.rst``: clock trees without a buffer distance, growth measured, constraint faults found by sign-off timing
- ``002-core-size.rst``: core sized for 52%, trunk widened at the pad
- ``003-gated-engine.rst``: new netlist, whole sign-off
- ``004-pin-budgets.rst``: budgets at the pins, repair margins, own fill tiles, whole sign-off
- ``005-supply-feeds.rst``: north and south supply feeds, rail via stacks, fill over the bank, whole sign-off
- ``006-trunk-fill-chains.rst``: trunk widened with a spacing check, Metal2 fill in narrow gaps, scan chains ending on reset flip-flops, whole sign-off
- ``shift-hold-flow-modes.rst``: shift mode timed as one set of clocks, lockup-latch paths on run 006, the flow's constraints
- ``007-context-repair.rst``: netlist with the context repair, supply pins on the bond pads, whole sign-off, the kit's extra DRC rules on run 006
- ``008-release-1.0.rst``: release 1.0 from a clean checkout, sign-off under the release bars, own checks, hand-off read-back, the kit's extra DRC rules
- ``009-pad-net-extraction.rst``: the flow's final extraction of the pad nets, bond pad pinned on TopMetal2, final report without a miss, layout unchanged
- ``010-capture-mode.rst``: the capture mode's first timing on run 008's layout, its worst paths, the settling of ``scan_en`` and ``test_mode``, timing figures recorded
- ``011-release-1.1.rst``: release 1.1 from a clean checkout, sign-off under the release bars with the capture mode, own checks with the capture patterns and settling, hand-off with the chain list
- ``012-power-breakdown.rst``: release 1.1's sign-off power by group, by unit and by register bank, the activity of every register clock net, and the plan of clock gates for release 1.2
- ``013-clock-gates.rst``: the clock gates in six steps, each with its sign-off power on a layout of its own, the whole sign-off and own checks of the last, power by group and unit before and after
- ``014-release-1.2.rst``: release 1.2 from a clean checkout, sign-off under the release bars with the power goal, own checks with the read-register proof, hand-off
- ``015-grade-timing.rst``: release 1.2's layout timed at 7.407 ns by path class, SRAM clock arrivals against their read registers, and the plan of the 135 MHz grade
- ``016-grade-layout.rst``: three layouts at the 135 MHz grade, slack by path class at both grades, the SRAM clock advance at both corners
- ``017-release-1.3.rst``: release 1.3 from a clean checkout, both grades signed off under the release bars on one layout, own checks, hand-off with the grade's constraints, the timed gate-level runs, power by group before and after
- ``018-clock-pins.rst``: the SRAM BIST clock pins held out of the tree, two trial layouts, the advance's choice of tree net, path classes at both grades
- ``019-release-1.3.1.rst``: release 1.3.1 from a clean checkout, the record renewed after a first release run, both grades signed off, the 135 MHz sign-off run again after the kernel stopped it, own checks and the whole hand-off read-back
- ``020-eco-scan-enable.rst``: the ECO of release 1.4 on release 1.3.1's build, its trials, the nets and layers it changed, sign-off of both ECO configurations against run 019, the memory of one sign-off run, the ECO's own checks
- ``021-release-1.4.rst``: release 1.4 from a clean checkout, its failed start of the ECO's sign-off runs, the four sign-off runs under the release bars, own checks, hand-off and the kit's extra DRC rules on the ECO's stream
- ``022-release-1.5.rst``: release 1.5 from a clean checkout, the two reset faults and their tests, the port skew miss of its first layout, both sign-off runs under the release bars, own checks and hand-off
- ``023-release-1.6.rst``: release 1.6 from a clean checkout, the two faults of release 1.5's reset mends and their tests, the other crossing ports read, both sign-off runs under the release bars, own checks and hand-off
- ``reset-races-release-1.4.rst``: the timed reset races on release 1.4's netlist, which fail there
- ``timed-bist-release-1.2.rst``: memory BIST with the sign-off delays on run 014 at both speed grades, the SRAMs' read delay from the BIST clock, sign-off timing at 7.407 ns, supply currents of the busy engine and of BIST at both grades
- ``timing-checks-release-1.2.rst``: the timing-check reports of the timed capture check on release 1.2, each tied to its check and pins, in four classes, none a fault of the layout
- ``006-paths-and-clocks.txt`` to ``008-paths-and-clocks.txt``, ``011-paths-and-clocks.txt``, ``014-paths-and-clocks.txt``, ``017-paths-and-clocks.txt``, ``019-paths-and-clocks.txt`` ``021-paths-and-clocks.txt`` (the ECO's layout), ``022-paths-and-clocks.txt`` and ``023-paths-and-clocks.txt``, each with ``-135.txt`` for the 135 MHz grade: worst paths of each mode and corner, clock arrivals, drop, EM and trunk widths, written by ``make excerpts``
- ``006-signoff-excerpt.txt`` to ``008-signoff-excerpt.txt``, ``011-signoff-excerpt.txt``, ``014-signoff-excerpt.txt``, ``017-signoff-excerpt.txt``, ``019-signoff-excerpt.txt`` (both grades) ``021-signoff-excerpt.txt`` (the base layout and the ECO at both grades), ``022-signoff-excerpt.txt`` and ``023-signoff-excerpt.txt`` (both grades): the verdict lines of the whole sign-off runs

The picture ``layout.png`` shows the layout of run 023 (release 1.6), and ``make picture`` draws
it from the layout flow's final DEF. ``eco-nets.png`` shows the nets that the ECO changed, drawn by ``make picture-eco``
at commit fd3e42c: the cut ``test_mode`` nets in orange and the ``scan_en`` nets routed again in blue. The figures of the
last whole sign-off are in ``signoff.csv``, which ``signoff run --record`` writes.
