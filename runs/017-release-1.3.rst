Run 017: release 1.3
====================

Release 1.3 is commit 561b227. A clean clone of it beside the project's lock,
with ``build/`` an empty folder outside the clone, ran ``make release`` once,
from 11:33 to 13:52 on 2026-12-26 (139 minutes), and ended with three
failed steps, two of them the project's own scripts and one a fault of the
layout (below). The flow wrote the same netlist and final
DEF as run 016's layout C (MD5 ``ba1b7408`` and ``05f3bd99``), so every
figure of run 016's sign-off build that depends only on the layout holds for
this run too.

Sign-off
--------

Both configurations were run side by side under the release bars:

::

   SIGNOFF PASS inb_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS inb_chip_135: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. table:: Sign-off figures of release 1.2 (run 014) and of both grades of run 017

   ======================================= ============ ============ ============
   figure                                  run 014      017, 118 MHz 017, 135 MHz
   ======================================= ============ ============ ============
   period (ns)                             8.474        8.474        7.407
   setup slack, slow corner (ns)           +0.710       +0.776       +0.056
   hold slack, fast corner (ns)            +0.037       +0.080       +0.080
   power at the peak workload, slow (mW)   28.43        28.30        29.57
   static drop (mV)                        1.72         1.80         1.96
   cell area (um2)                         923,658      925,322      925,322
   die (um2)                               6,582,303    6,644,022    6,644,022
   logic cells                             41,588       41,962       41,962
   block cycles (workload run)             1,124        1,124        1,121
   mutants, whole and control draw (%)     93, 85       90, 90       90, 90
   ======================================= ============ ============ ============

The worst setup path at 135 MHz is ``u_core.u_mbist.bist_done`` to its pad,
whose 5 pF board load takes 3.6 ns; at 118 MHz it is ``smp_ready`` to its
pad. The worst hold path is ``wb0_addr[0]`` into ``A_ADDR[0]`` of ``u_wb_0``
at the fast corner in every mode, the same at both grades. Port skew is
0.412 ns against sign-off's 0.5 ns, from the early BIST status registers.

Own checks, hand-off and excerpts
---------------------------------

At 118 MHz every own check passed: ``check-scan`` (4,066 and 4,065 bits, none
differs), ``check-capture`` (24 patterns, 191,816 bits compared, none
differs, 3,328 macro read-register bits masked), ``check-xprop``,
``check-em`` (worst 0.263 of the allowed density, a Metal1 rail),
``check-tm2`` (closest 5.000 um), ``check-trunk`` (4 trunk nets),
``check-top-layer``, ``check-bist-netlist`` (27 faults each in its group,
BIST 18.10 mW against 33.00 mW for the workload at the typical corner),
``check-peak-power`` (28.07 mW with every SRAM access priced, 0.99 of sign-off
without pads; drop 1.8 mV and EM 0.26 scaled), ``check-capture-settling``
(``scan_en`` 5.064 ns and ``test_mode`` 9.679 ns at the slow corner, slack at
least 11.01 ns), ``check-read-gates`` (three proofs) and
``check-floorplan-final`` (52.34%). At 135 MHz ``check-bist-netlist`` and
``check-bist-timed`` passed (both corners), and ``check-peak-power`` failed:

::

   check-peak-power: dump 1097000 to 1381000 ns, steady section 1097082 to 1371882 ns
   check-peak-power: FAIL the dump does not cover the steady section of the workload run

The Makefile gave it the 118 MHz grade's window, which runs past the end of
the steady section at 7.407 ns. With each grade's window (commit 5c5986b) it
ran again on the release build and passed: 29.47 mW with every SRAM access
priced, 1.00 of sign-off's 26.31 mW without pads, drop 1.9 mV and EM 0.30
scaled.

``make handoff`` wrote every view, the 135 MHz grade's func and bist
constraints among them, and the read-back passed 113 of 116 items. Both
grades' constraints read back with their periods (``core_clk`` 8.474 and
7.407 ns). It failed one item at each corner:

::

   FAIL netlist slow/parasitics: 62 drivers without parasitics, 10 of them inside the core: clkbuf_leaf_18__00430_/X, clkbuf_leaf_19__00430_/X, clkbuf_leaf_21__00430_/X, clkbuf_leaf_22__00430_/X, clkbuf_leaf_23__00430_/X

The 52 others are the pad nets without wires, as in every release. The ten
are leaf buffers that the tree builder made for the SRAMs' ``A_BIST_CLK``
pins, which stayed on the tree while ``A_CLK`` was held out of it. The clock
advance then moved both pins to their own buffer and left these ten driving
nothing, so extraction writes no net for them. Sign-off's checks pass on
them, and they cost a little clock power. The clock script should hold
``A_BIST_CLK`` out of the tree with ``A_CLK``, or remove a leaf buffer that the
advance empties. Either changes the layout, so it is left for the next
release and stands in ``signoff/pending``.

``make excerpts`` stopped at both grades where sign-off names the cell of the
worst drop (``u_recon.merge_x[24]`` at 118 MHz) and the drop file lists the
same node under a filler cell. The script now takes sign-off's cell where its
drop equals the file's worst to the printed precision (commit 686b2e7), and
wrote both excerpts on the release build (``runs/017-paths-and-clocks.txt``
and ``-135.txt``). ``make lockup-paths`` passed: hold through the lockup
latches is +0.276 ns at the fast corner.

Timed gate-level runs
---------------------

These ran on run 016's sign-off build, whose netlist and final DEF the
release repeats, with its sign-off extraction.

``make check-capture-timed`` loads one pattern of each clock through both
chains with the slow and the fast delays, captures and unloads. No bit
differs at either corner (8,131 flops of 4,066 and 4,065 in the chains). The
models' timing checks gave 1,625,780 reports on 339 instances at the slow
corner and 3,116,573 on 468 at the fast one, in the classes of release 1.2
(``runs/timing-checks-release-1.2.rst``): setup at the D pins of the
configuration copy ``cfg_word`` and of three synchronizer first stages from
``ring_clk`` data in shift, where the flops take their scan input, and SRAM
holds against the models' fixed 1.0 ns limit, which the SDF cannot replace.
No other class appears. At the fast corner 3 of the SRAM reports came at a
capture edge (``scan_en`` low), on ``A_BIST_ADDR`` of history macros. The
failing case (``make check-capture-timed-fails``) fails twice, as it must:
with a ring flop's D tied low one captured bit differs from the RTL at the
slow corner, and the classifier rejects the tied run's report with one
malformed row added.

``make check-bist-timed GRADE=135`` runs the whole March of all twelve macros
with the slow and the fast delays at 7.407 ns: both pass, with 1,402 timing-
check reports on 548 instances (slow) and 581,550 on 96 (fast), listed and
not judged. ``make check-bist-timed-fails GRADE=135`` fails, as it must, with
the stuck read bit ``coef-read1-63`` reported in group 3. Each run took about
4.5 minutes.

Power and supply
----------------

The 118 MHz grade's power moved from 28.43 to 28.30 mW (``make
power-breakdown`` on run 014's and run 016's sign-off builds, which read the
inputs of each run's power session):

.. table:: Power by group at 118 MHz, slow corner (mW)

   ================= ======= ======= =======
   group             run 014 run 016 change
   ================= ======= ======= =======
   clock network     11.607  12.200  +0.593
   register internal 4.890   4.706   -0.184
   combinational     5.314   4.793   -0.521
   macros            3.453   3.452   -0.001
   pads              3.162   3.153   -0.009
   total             28.427  28.304  -0.123
   ================= ======= ======= =======

The clock network's rise is the tree's: its buffers, inverters and gates went
from 4.185 to 4.773 mW, 0.242 mW of it the fourteen buffers of the clock
advance, the rest a tree rebuilt around them with longer wires to its upper
levels. The registers' clock pins in the unit table moved by 0.006 mW (9.418 to 9.424 mW). Combinational cells
and repair buffers fell by 0.52 mW, 0.40 mW of it in the block engine, where
the repair at 7.407 ns sized its paths anew. The one new register, ``fmt_tx``'s
hold flag, adds under 0.01 mW. At 135 MHz the same layout takes 29.57 mW:
the clock network 13.18, register internal 4.89, combinational 4.95, macros
3.30 and pads 3.26 mW.

The busy-engine and BIST supply currents at both grades (``make
supply-currents``) are in the integration notes. The largest is the busy
engine at 135 MHz at the fast corner, 49.5 mW and 37.5 mA.

Not run
-------

The kit's extra DRC rules were not run on this layout (``make extra-drc``
takes about 90 minutes). Extraction still leaves the bond pads' own metal out.
