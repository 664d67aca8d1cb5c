Run 022: release 1.5
====================

Release 1.5 is commit 22ae114. Release 1.4 (record 021) had two faults in its
reset crossings, and both needed RTL changes, so the chip was laid out again
from the RTL rather than changed by an ECO on release 1.4's database. The RTL
now carries release 1.4's clock-gate change (every gate's ``SCE`` on
``scan_en``) itself, so release 1.4's ECO patches and script left the build;
they run at commit fd3e42c.

A ring reset that cut a commit
------------------------------

``blk_sched`` cleared a channel's coefficient-valid bit only when the commit's
burst started. A commit that the core saw while a setup read the store waited,
and a ring reset then withdrew it (``cfg_ring`` gates ``coef_pending`` with the
core's hold), so the bit stayed set and the old set stayed in use. A commit
toggle that resolved only after the core's crossing clear had reset its
synchronizer was never seen at all. The core now clears the channel's bit as
soon as it sees the commit, held or not (``coef_seen``), and each crossing
clear rises two edges after its side sees the other side's stop, so that a
toggle sent before that stop is seen before the clear.

A reset at a clock edge
-----------------------

A domain's own reset raised the crossing hold at once, and the hold reached a
FIFO word's clock gate and the write pointers, which have no reset, by paths
of different delay. An edge could then move the pointer over a word that it
did not write, and the core popped a stale sample into history. A ring update
at such an edge could load a shadow with part of a frame. The reading of every
register without reset that followed found the same hazard at the sample
FIFO's pop (history's state and the BIST stop, cleared at once by a core
reset) and at the status snapshot (loaded under the core's hold from counters,
valid bits and BIST results, all cleared at once).

Each crossing reset unit now also gives a stop, its hold taken at an edge of
the side's own clock. Pushes, pops, captures, updates and the snapshot take
the stop. The state behind them clears at the first edge of the reset: the
sample port's pairing state, the symbol port's flight stages and beat state,
the ring's shift register (through one flip-flop that also blocks the update),
history's write pointers, half states and context holds, the BIST sequencer
and result, the valid bits and the status counters. The toggles of the core
side of the ring crossing keep the hold that rises at once, so that a copy
that meets a core reset stays busy, as the bench's reset_core test requires.

Tests
-----

Each fault has a test that fails on release 1.4's RTL or netlist and passes
on the mended one.

- ``+test=reset_commit`` of the testbench (run chained after ``reset_ring``
  in the design configuration): a ring reset 0.25 to 12 ns after the edge
  that takes an update with commit of channel 7, in 48 steps, with the last
  sample of a channel 2 block timed so that its setup's coefficient reads
  cover the cycles in which the core sees the commit and then the hold. After
  the reset, channel 7's valid bit must be clear, or its next block must use
  the new set. On release 1.4's RTL all 48 trials fail at both grades
  (``its valid bit reads 1 and block 1 used the old set``); on the mended RTL
  all pass. The probe build counts the trials whose commit waited for the
  reads and was cut by the reset (48 of 48 at both grades), and its failing
  copy moves the sample 1 us early, so that the count is 0 and the run fails.
- ``make check-reset-race``: ``+test=race_fifo`` and ``+test=race_ring`` on
  the final netlist with the slow and fast corners' delays, the reset pin's
  fall stepped across a push of the sample FIFO and across a ring update
  (record reset-races-release-1.4 and the sign-off notes give the windows).
  On release 1.4's netlist ``race_fifo`` fails 43 and 49 trials (the Gray
  write pointer jumps, for example from 18 to 29) and ``race_ring`` 14 and 13
  trials (the core keeps a configuration that is neither frame, 476 bits from
  the new and 12 from the old). History received no sample twice there,
  because the word gates are clocked earlier than the pointer flops, so the
  torn pointer never passed an unwritten word at these delays.

Layout
------

The flow ran once at 7.407 ns in a development build of commit 720a83a and
missed one sign-off item: the port skew of the two BIST status registers at
both grades, 0.562 ns against 0.5 ns, because the clock advance hung each
register on a buffer of its own and the two landed 1.13 ns apart
(``bist_fail`` at 1.511 ns, mean 2.074 ns). Commit d4c6435 gives both
registers one buffer, with the mean of their targets. The same commit names
the stop flip-flops in the crossing entry of the reset units, which the
crossings check had failed as unlisted. The layout of d4c6435 was signed off
at both grades with ``--record`` (one configuration in each of two checkouts
of the same build), SIGNOFF PASS with 29 checks each, and its figures were
committed (cfbb25d).

Release
-------

A clean clone of 22ae114 beside the project's lock, with ``build/`` an empty
folder in the clone, ran ``make release`` once, from 12:05 on 2026-12-27,
to 14:55 (170 minutes), and passed end to end with no step run again by
hand (``rc=0``, no failed step). Beside it ran the reset race check on the development build (12:10 to 13:00), the kit's extra DRC rules on the release build's stream once both sign-off runs had ended (13:05 to 14:14) and CI of a later commit (13:52 to 14:07). Its final DEF equals the development build's (MD5 ``665d4621``).
Both sign-off runs under the release bars:

::

   SIGNOFF PASS inb_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS inb_chip_135: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check of ``make signoff`` passed on the release build:
``check-scan`` (chains of 4,070 and 4,070 flip-flops, no bit differs),
``check-capture`` (52 patterns, no bit differs, 63 of 63 enables seen 0 and
1), ``check-xprop``, ``check-em`` (worst 0.267 of the bound, a Metal1 rail),
``check-tm2``, ``check-trunk``, ``check-top-layer``, ``check-bist-netlist``
and ``check-peak-power`` at both grades, ``check-capture-settling`` (63 of 63
``SCE`` pins at each corner, worst setup slack +14.630 ns),
``check-read-gates``, ``check-floorplan-final`` (52.02%),
``check-test-enables``, ``check-test-trees`` (no violation, worst ``SCE`` slew
0.339 ns), ``unit`` (11 of 11), ``check-bist-timed GRADE=135`` at the slow
and fast corners, and ``check-reset-race``:

::

   race_fifo: 1167 trials from -6500 to -3000 ps by 3 ps: word written and Gray pointer moved 1167, neither 0, ... PASS   (slow)
   race_fifo: 1501 trials from -2500 to -1000 ps by 1 ps: word written and Gray pointer moved 1501, neither 0, ... PASS   (fast)
   race_ring: 117 trials from -5000 to -1500 ps by 30 ps: old frame kept 25, new frame taken 92, neither 0, shadows torn 0   (slow)
   race_ring: 127 trials from -2200 to -300 ps by 15 ps: old frame kept 24, new frame taken 103, neither 0, shadows torn 0   (fast)

The release steps passed: ``check-capture-timed`` at the slow and fast
corners (no bit differs), ``check-capture-timed-fails`` and
``check-capture-enable-fails`` (58 bits in 46 flip-flops, all behind the tied
gate), the hand-off with its read-back (116 of 116 items), the lockup-latch
paths (hold +0.166 ns into a lockup latch at the fast corner) and the
excerpts of both grades (``runs/022-paths-and-clocks.txt`` and ``-135.txt``).
The clock gates' setup slack is +2.866 ns at 118 MHz and +1.799 ns at 135 MHz
(slow), and +13.654 ns in capture at 40 ns; their hold is +0.289 ns (fast).

The kit's extra DRC rules ran on the release build's stream after both
sign-off runs had ended (``make extra-drc``, 863 rules, 68 minutes): no marker
beside the 971 inside the kit's pad cells.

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
   utilization with the macros             52.45%       52.02%       52.45%       52.02%
   wire length (m)                         3.384        3.233        3.384        3.233
   ======================================= ============ ============ ============ ============

The worst setup path at 135 MHz is ``bist_done`` to its pad and at 118 MHz
``smp_ready`` to its pad. The worst hold path is ``buffer_din[16]`` into
``A_DIN[16]`` of ``u_wb_0`` at the fast corner in every mode, +0.046 ns.

Not run or not closed
---------------------

- The late commit toggle cannot occur in a simulation without delays. After
  the release commit a probe of the probe build holds the commit
  synchronizer's first stage one more core edge (``reset_commit
  +commit_late=1``, ``make bench-probes``); the mended RTL passes it, and a
  copy of ``inb_xreset`` whose core side clears at the third core edge after
  the ring reset, as before the mend, fails it (``make bench-probes-fails``).
- The reset races use nominal delays without derate, and a flop caught in its
  window takes its input rather than going metastable. On this layout every
  FIFO trial pushes whole: the windows were sized from release 1.4's reset
  paths, and none falls where the stop or the pairing flops sample the reset.
  ``make check-reset-race-windows`` fails on this layout, because no path from
  ``if_rst_n`` reaches the FIFO's word gates or write pointers within a cycle.
- The sample FIFO's read side and the snapshot were mended by reading the
  RTL; no test aims a core reset at an edge.
- Stuck-at coverage of the capture patterns is not measured.
