Capture mode
============

The specification now times scan capture as a sign-off mode of its own,
``capture``, with all three clocks at the tester's 40 ns (uncertainty 0.05 ns
for hold and 0.5 ns for setup). ``constraints/capture.sdc`` holds
``test_mode`` high and ``scan_en`` low by case analysis. A capture pulses one
clock alone, so the three clocks form clock groups that keep the crossing
bounds (``-allow_paths``), and paths between domains are held to those bounds
only. The resets reach the flip-flops through their ``test_mode`` bypasses in
this mode, so they are timed as inputs that move half a tester cycle (20 ns)
after one edge and before the next, with recovery and removal checked. The
reset lines moved from ``ports.sdc`` to ``resets.sdc``, which the other modes
and the flow read in the same place, and the synthesized netlist is the same
byte for byte.

The first run timed release 1.0's layout (run 008) with the four modes, using
``signoff run --only timing,crossings`` in a folder of its own. The first try
failed three items, and each was mended before the second:

* ``crossings``: the reset pins reach 10,327 flip-flops of every domain
  through the bypasses. A ``[[crossing]]`` entry of scheme ``other`` for the
  capture mode names the three resets and gives the reason.
* ``constrained``: clock groups without ``-allow_paths`` took away the
  crossing bounds. The capture constraints now read ``crossings.sdc`` and keep
  them.
* ``sdc``: no port budget matched the resets' 20 ns window. A
  ``[[timing.port]]`` entry for ``*_rst_n`` in capture gives it.

The second run passed every item of the timing and crossing checks in all
four modes at the three corners (``slack`` 81 of 81, ``constrained`` 33 of 33).

.. table:: Worst capture slack of run 008's layout (ns)

   =========================== ======== ======== ======== ==========================================================
   check                       slow     typical  fast     worst path
   =========================== ======== ======== ======== ==========================================================
   setup (crossing bound)      +6.941   +12.144  +15.028  ``core_rst_n`` to ``u_cfg_ring.coef_shadow[439]``
   recovery                    +12.251  +15.243  +16.951  ``core_rst_n`` to ``u_cfg_ring.clipped_count[5]`` (slow)
   latch setup                 +19.221  +19.341  +19.406  ``s2_erase_threshold[26]`` to ``scan_lockup_0``
   hold                        +0.124   +0.068   +0.034   ``buffer_din[13]`` to ``u_wb_0.u_mem/A_DIN[13]``
   removal                     +20.031  +19.938  +19.897  ``ring_rst_n`` to ``u_xr_ring.u_a_reset.stage``
   output hold                 +4.634   +2.644   +1.735   ``smp_ready``
   =========================== ======== ======== ======== ==========================================================

The first recovery path of the slow corner's report, into
``u_cfg_ring.clipped_count[9]`` (+13.305 ns), runs from the pad through 9
buffers to the bypass of ``u_rst_core`` and 20 buffers of the reset tree and
arrives 7.44 ns after the pin, where 20.75 ns are allowed. Capture
hold equals that of func and bist at every corner, because the worst hold
paths are the same SRAM data inputs, and the forced clock gates and the reset
bypasses bring no shorter path. The flow therefore needs no capture hold
repair, and none was added.

``scan_en`` and ``test_mode`` stay under case analysis in the mode, so
``make check-capture-settling`` frees them in a timing session on the sign-off
run's layout and extraction at each corner, with the capture constraints and
both pins moving 20 ns before the capture edge. On run 008's extraction at the
slow corner ``scan_en`` settles 5.731 ns after its pin (at
``u_hist_4.dout[26]/SCE``, slack +13.842 ns) and ``test_mode`` 7.113 ns after
its pin (at ``u_cfg_ring.ring_bits[264]/RESET_B``, +13.263 ns). With the pins
moved 39.8 ns after the edge, 0.2 ns before the next, six of the twelve results
are negative and ``check-capture-settling-fails`` passes.

A third run of the same checks with ``--record`` renewed the timing figures
in ``runs/signoff.csv``: 79,939 timed endpoints (59,965 before), 34 exceptions
(29) and 53,274 excepted endpoints (21,627), the capture mode's share. The
slack figures did not move.

Not checked in this run: the sign-off's other groups, which the constraints do
not change. The whole sign-off with the capture mode is the release run's.
