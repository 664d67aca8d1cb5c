Run 023: release 1.6
====================

Release 1.6 is commit 8a32e5b. Two faults came with release 1.5's
reset mends (record 022), and both needed RTL changes, so the chip was laid
out again from the RTL (commit 3cead8c). The flow and its scripts are those
of release 1.5.

A ring reset with nothing in flight
-----------------------------------

A ring reset cleared the coefficient-valid bit of the channel last committed
when the number of commits since the previous ring reset was odd, and that
channel's next block was dropped. The core side's crossing clear resets
``commit_request_seen`` at once, through its synchronizer's asynchronous
reset, but ``commit_ack`` only at the next core edge. After an odd number of
commits both toggles stand at 1, so ``coef_seen`` was 1 for that one cycle,
and ``blk_sched`` cleared the bit of the channel in ``chan_shadow``. Release
1.5 had made ``blk_sched`` read ``coef_seen`` without the hold, so that a
commit cut by a ring reset leaves its bit clear. ``coef_seen`` is now low
while the core side's clear is high.

Every other comparison of two registers that a crossing clear resets at
different edges is read behind its side's stop or hold: ``copy_busy`` and
``commit_busy`` (updates, recopies and captures take ``ring_stop``),
``snapshot_take`` (``ring_hold``), ``copy_take`` and ``coef_pending``
(``core_hold``) and ``snapshot_load`` (``core_stop``). Each FIFO clears one
side's pointers and synchronized copies at one edge.

An interface reset that lost ten symbols
----------------------------------------

An interface reset could lose 10 symbols, one more than the specification's
9. ``fmt_tx``'s pop took only the edge-only stops of release 1.5, so at the
first ``if_clk`` edge after ``if_rst_n`` fell it still moved a symbol into
the port register, whose ``mdm_valid`` the reset already held low. That
symbol was lost with the one at the port, and the freed entry let the core
read one more before its hold arrived. The pop now also takes the
interface's synchronized reset, which falls at once. A reset at the edge can
split the pop, but the read pointer crosses as Gray code, which changes one
bit, and the binary pointer and the port registers clear or reload before
the next pop.

The other ports of the crossings were read for a transfer that the
edge-only stops let through after their own reset fell. The ring's update
still sent its copy and commit toggles at the first ``ring_clk`` edge after
``ring_rst_n`` fell, so the core could take a new configuration or a commit
during a ring reset. The toggles now also take the ring's synchronized
reset. The shadows still load at that edge, whole, and the core reads them
only after a toggle. The sample port takes no beat after ``if_rst_n`` or
``core_rst_n`` falls, because ``smp_ready`` drops at once, and the core's
pops and pushes after its own reset move only data that the core reset
drops.

Tests
-----

Each test runs in the design's testbench, chained onto an existing run of
both design configurations, and fails on release 1.5's RTL (d44eeb7) and
passes on the mended RTL at both grades.

- ``reset_ring_idle`` (run ``ring+reset_ring_idle+reset_ring_update``):
  eight commits, one per channel, and a ninth of channel 3 with a new set;
  with every burst done, ``ring_rst_n`` low for 1.0 us; a capture 1.0 us
  after the release and a block of channel 3. On release 1.5's RTL the valid
  bits read ``11110111``, the block is dropped and the dropped-block counter
  reads 1 at both grades. On the mended RTL the bits read ``11111111`` and the
  block uses the new set.
- ``reset_if_full`` (run ``reset_if+reset_if_full``): the symbol FIFO filled
  behind a stalled modem, then every beat taken, and ``if_rst_n`` held 1.0 us
  from 80 offsets after the edge that took a symbol's Q beat, every 2 ns over
  two ``if_clk`` cycles and every 50 ps over the last 4 ns before the next Q
  edge. The loss is counted at the pins against the reference. On release
  1.5's RTL 39 of the 80 offsets lose 10 symbols at 118 MHz and 53 at
  135 MHz (the first at 34.35 ns); on the mended RTL every trial loses at
  most 9. A trial that finds the FIFO
  short at the reset (a loss under 8) runs again, at most twice, and an
  offset short each time fails; at 135 MHz one offset ran again.
- ``reset_ring_update`` (same run): ten trials in which ``ring_rst_n`` falls
  5, 30, 60 or 95 ns before, or 0.2 ns after the last core edge before, a
  ``ring_clk`` edge that takes an update, half of them with a new
  configuration and half with a commit of a channel whose bit is 1. On
  release 1.5's RTL every commit trial clears the bit and drops the block,
  and the configuration trials at the shortest offsets take the new
  configuration (six of ten fail at 118 MHz, seven at 135 MHz). A copy of the
  mended RTL with only the toggle change undone fails trials 0, 1, 3, 5, 7
  and 9 at both grades. On the mended RTL all ten pass.

``make bench`` passes its 12 runs at both grades on the release commit.

Layout and record
-----------------

The flow ran once, on a development build of 3cead8c. Both configurations
were signed off on it with ``--record``, one in each of two checkouts of
that build, SIGNOFF PASS with 29 checks each, and the figures were
committed (8a32e5b). The release's final DEF equals the development build's
(MD5 ``4153810d``).

Release
-------

A clean clone of 8a32e5b beside the project's lock, with ``build/`` an empty
folder in the clone, ran ``make release`` once, from 17:52 on 2026-12-27 to
19:54 (123 minutes), and passed end to end with no step run again by
hand (``rc=0``, no failed step). Beside it ran the make bench runs of both
grades and ``make bench-probes`` on the development build (the reset_commit
probe counts are 48 of 48 and 16 of 16 at both grades, as at release 1.5),
and ``make check-reset-race`` on the development build, whose netlist is the
release's, with the same counts as the release's own. Both sign-off runs under the release bars:

::

   SIGNOFF PASS inb_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS inb_chip_135: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check of ``make signoff`` passed on the release build:
``check-scan`` (chains of 4,070 and 4,070 flip-flops, no bit differs),
``check-capture`` (50 patterns, no bit differs, 63 of 63 enables seen 0 and
1), ``check-xprop``, ``check-em`` (worst 0.355 of the bound, a Metal1 rail),
``check-tm2``, ``check-trunk``, ``check-top-layer``, ``check-bist-netlist``
and ``check-peak-power`` at both grades, ``check-capture-settling`` (63 of 63
``SCE`` pins at each corner, worst setup slack +15.054 ns),
``check-read-gates``, ``check-floorplan-final`` (52.22%),
``check-test-enables``, ``check-test-trees`` (no violation, worst ``SCE`` slew
0.452 ns), ``unit`` (11 of 11), ``check-bist-timed GRADE=135`` at the slow
and fast corners, and ``check-reset-race``:

::

   race_fifo: 1167 trials from -6500 to -3000 ps by 3 ps: word written and Gray pointer moved 1167, neither 0, ... PASS   (slow)
   race_fifo: 1501 trials from -2500 to -1000 ps by 1 ps: word written and Gray pointer moved 1501, neither 0, ... PASS   (fast)
   race_ring: 117 trials from -5000 to -1500 ps by 30 ps: old frame kept 83, new frame taken 34, neither 0, shadows torn 0   (slow)
   race_ring: 127 trials from -2200 to -300 ps by 15 ps: old frame kept 80, new frame taken 47, neither 0, shadows torn 0   (fast)

On release 1.5 the ring trials kept the old frame 25 and 24 times; the
toggles now take the ring's reset at once, so more trials keep it.

The release steps passed: ``check-capture-timed`` at the slow and fast
corners (no bit differs), ``check-capture-timed-fails`` and
``check-capture-enable-fails`` (33 bits in 33 flip-flops, all behind the tied
gate), the hand-off with its read-back (116 of 116 items), the lockup-latch
paths (hold +0.250 ns into a lockup latch at the fast corner) and the
excerpts of both grades (``runs/023-paths-and-clocks.txt`` and ``-135.txt``).

The kit's extra DRC rules ran on the release build's stream after the release
had ended (``make extra-drc``, 863 rules, 20:02 to 20:44): no marker beside
the 971 inside the kit's pad cells. Beside them ran CI of the release commit
(13 of 13) and ``make bench-probes-fails`` on the development build, whose
failing copies all fail as they must.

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
   utilization with the macros             52.02%       52.22%       52.02%       52.22%
   wire length (m)                         3.233        3.336        3.233        3.336
   ======================================= ============ ============ ============ ============

The worst setup path at 135 MHz is ``bist_fail`` to its pad and at 118 MHz
``smp_ready`` to its pad. The worst hold path is ``wb1_addr[3]`` into
``A_ADDR[3]`` of ``u_wb_1`` at the fast corner in every mode, +0.087 ns. The
port skew of the core clock's two port registers, ``bist_done`` and
``bist_fail``, is 0.460 ns (``bist_done`` at 1.678 ns, mean 2.138 ns) against
0.5 ns.

Not run or not closed
---------------------

- The reset races use nominal delays without derate, and a flop caught in its
  window takes its input rather than going metastable. On this layout every
  FIFO trial pushes whole, and ``make check-reset-race-windows`` fails,
  because no path from ``if_rst_n`` reaches the FIFO's word gates or write
  pointers within a cycle.
- ``reset_if_full`` judges fullness by the loss itself (a full FIFO loses at
  least 8), since the pins do not show it, and judges each channel's blocks
  by channel, not in their order across channels.
- No test drives ``ring_update`` or ``ring_capture`` in the first ring cycle
  after a ring reset's release, and no test aims a core reset at an edge.
- The late commit toggle is tested only in the probe build.
- Stuck-at coverage of the capture patterns is not measured.
