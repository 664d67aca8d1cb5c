Run 013: clock gates for the register banks
===========================================

The RTL gained the clock gates of record 012's plan, without ``block_entry``
(design review P1), in six steps, commits 39be05a to f96e1d4. Each step was
synthesized and taken to the final database on a layout of its own with the
flow's settings of release 1.1, and the sign-off's power check ran on it with
the ``workload`` run of the locked testbench. The figures are cumulative, so
each row's gain is that step's alone.

.. table:: Sign-off power at the peak workload, slow corner, after each step (mW)

   ==== ============================================= ===== ============ ====== ===== ========== =====
   step change                                        gates synth. um2   total  gain  clock net. seq.
   ==== ============================================= ===== ============ ====== ===== ========== =====
   0    release 1.1 (run 011)                         2     766,219      38.37         7.50       19.25
   1    configuration copy ``cfg_word``               3     756,608      35.51  -2.86  6.48       17.27
   2    coefficient words ``coef_q``                  11    745,424      33.88  -1.64  6.04       15.96
   3    context samples ``context_x``                 25    738,298      32.48  -1.39  5.75       15.02
   4    SRAM read registers ``dout``                  37    740,014      30.47  -2.01  5.12       13.68
   5    ``cfg_q`` and block registers, unsent queue   39    737,617      29.67  -0.81  4.56       13.30
   6    words of both FIFOs                           63    726,889      28.43  -1.24  4.19       12.31
   ==== ============================================= ===== ============ ====== ===== ========== =====

The clock network column is sign-off's ``clock_power_mw`` (the trees and
gates), and the sequential column its ``sequential_power_mw`` (the registers,
clock pins included). Combinational logic stayed between 5.0 and 5.3 mW, the
SRAMs at 3.45 mW and the pads at 3.16 mW in every step. Each step removed hold
multiplexers, so synthesized area fell by 39,330 um2 over the six. Step 4
alone grew by 1,716 um2, for its twelve read-enable registers and gates.
Every step's layout differs from the others in placement, so a row's gain
holds that noise too. The gains were measured on the final database of each
step, not at placement, because the flow reaches it in three minutes.

Layout
------

The last step's netlist has 43,528 cells, 63 of them clock gates, and
41,588 logic cells by sign-off's count (release 1.1: 48,127 and 45,285). The
floorplan scripts sized the square core for 52% of it, 1,824.48 um, in a die
of 2,565.60 um (release 1.1: 1,849.92 um and 2,591.04 um). At global route the
flow had +0.78 ns of setup slack and no negative slack, 52 tracks over the
adjusted capacity and none over the real one, and detailed routing ended
with no violation. The layout reached the kit's seal ring and fill with
``make signoff``, in a worktree whose RTL, constraints, flow and sign-off
configuration equal commit 6c7531a. A second flow run on the same netlist
with 8 threads instead of 4 gave the same final DEF, byte for byte.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ended in SIGNOFF PASS with 28 checks
passed. The lock compare had nothing to read in that worktree, and the record
check wrote ``signoff.csv`` instead of comparing. The goals check found power
at 28.43 mW against the new goal of 34.5 mW.

.. table:: Sign-off figures, release 1.1 (run 011) and run 013

   ================================== ================== ==================
   figure                             run 011            run 013
   ================================== ================== ==================
   power, peak workload, slow corner  38.37 mW           28.43 mW
   clock network (trees and gates)    7.50 mW            4.19 mW
   registers (clock pins included)    19.25 mW           12.31 mW
   combinational                      5.01 mW            5.31 mW
   SRAMs, pads                        3.46 mW, 3.16 mW   3.45 mW, 3.16 mW
   drop                               2.01 mV (0.19%)    1.72 mV (0.16%)
   setup, slow corner                 +0.702 ns          +0.710 ns
   hold, fast corner                  +0.034 ns          +0.037 ns
   clock insertion, skew (core_clk)   1.697 ns, 0.618 ns 1.914 ns, 0.566 ns
   cell area                          946,710 um2        923,658 um2
   die area                           6,713,488 um2      6,582,303 um2
   block with three iterations        1,124 cycles       1,124 cycles
   mutants (whole draw, control)      90%, 85%           93%, 85%
   RTL points on random cycles        564 of 26,379      570 of 26,415
   ================================== ================== ==================

The worst setup path is still an SRAM read, now ``u_hist_0.u_mem`` into its
read register, which sits behind its gate. The worst hold path at the fast
corner runs from ``u_mbist.bist_addr[3]`` to a BIST address pin of
``u_wb_1``. The core clock's insertion grew by 0.22 ns at the slow corner,
since the gated banks hang below their gates.

Each of the 63 clock gates is timed for clock-gating setup and hold at its
enable pin in the four modes at the three corners. The worst are setup
+1.383 ns at the slow corner, at ``u_pass_gate`` of the engine, and hold
+0.289 ns at the fast corner, at the read gate of ``u_hist_4``. No constraint
changed and no exception was added: the gates take their checks from the
cell's Liberty, and ``test_mode``, which the shift and capture modes hold high,
keeps every gate open there as it did the engine's two.

The power breakdown of record 012 was run again on this sign-off run
(``make power-breakdown``). Both tables add up to the run's 28.427 mW.


.. table:: Power by group, runs 011 and 013 (mW)

   ==================== ======= ======= =======
   group                run 011 run 013  change
   ==================== ======= ======= =======
   clock network         22.576  11.607 -10.969
   register internal      4.168   4.890  +0.722
   combinational          5.008   5.314  +0.306
   macros                 3.458   3.453  -0.005
   pads                   3.159   3.162  +0.003
   total                 38.369  28.427  -9.942
   ==================== ======= ======= =======

.. table:: Power by unit, runs 011 and 013 (mW)

   ======================== ======= ======= =======
   unit                     run 011 run 013  change
   ======================== ======= ======= =======
   u_core.u_blk_sched        15.511  13.297  -2.214
   u_core.u_cfg_ring          3.206   1.228  -1.978
   u_core.u_wb_0              1.664   1.611  -0.053
   u_core.u_ers               1.467   1.412  -0.055
   u_core.u_hist_ctrl         1.218   0.975  -0.243
   u_core.u_fmt_tx            0.865   0.312  -0.553
   u_core.u_smp_fifo          0.782   0.351  -0.431
   u_core.u_wb_1              0.653   0.560  -0.093
   u_core.u_mbist             0.470   0.480  +0.010
   u_core.u_coef              0.239   0.010  -0.229
   u_core.u_hist_1            0.196   0.103  -0.093
   u_core.u_hist_0            0.191   0.094  -0.097
   u_core.u_hist_4            0.176   0.077  -0.099
   u_core.u_hist_5            0.175   0.073  -0.102
   u_core.u_hist_2            0.174   0.076  -0.098
   u_core.u_hist_3            0.172   0.076  -0.096
   u_core.u_hist_6            0.171   0.068  -0.103
   u_core.u_hist_7            0.168   0.068  -0.100
   u_core.u_smp_rx            0.090   0.088  -0.002
   u_core.u_xr_if             0.047   0.047  +0.000
   u_core.u_xr_ring           0.037   0.037  +0.000
   u_core.u_rst_core          0.008   0.008  +0.000
   u_core.u_sync_bist_mode    0.008   0.008  +0.000
   u_core.u_sync_port_stop    0.004   0.004  +0.000
   u_core.u_rst_if            0.003   0.004  +0.001
   u_core.u_rst_ring          0.001   0.001  +0.000
   top, other                 0.016   0.013  -0.003
   clock tree                 7.498   4.185  -3.313
   pads                       3.159   3.162  +0.003
   total                     38.369  28.427  -9.942
   ======================== ======= ======= =======


The registers' clock pins and the trees, the clock network of record 012,
fell from 22.58 to 11.61 mW. The registers' other power rose by 0.72 mW and
the combinational logic by 0.31 mW: without their hold multiplexers the
gated banks' inputs follow their sources in every cycle, and the flip-flops'
data pins draw internal power even when no edge comes. ``u_coef`` fell to
0.01 mW and each history wrapper to half, because their read registers no
longer take a clock edge in a cycle without a read.

Own checks
----------

Every own check of ``make signoff`` passed on this layout but
``check-capture``. It masked 1,472 flip-flops as having no RTL register and
found 547 captured bits that differ from the RTL in 9 of 24 patterns. The
check did not recognise registers declared inside loops of generate blocks
(the coefficient words, context samples and FIFO words), so it left them out
of the state it deposits into the RTL, and logic that reads them differed.
Commit bcdb5c5 taught it those scopes. On the same netlist it then masked no
flip-flop and found no differing bit in 191,792 compared bits, and its failing
case, a ring flip-flop with its input tied, still failed in 3 patterns.

.. table:: Own checks on run 013

   ========================== ==================================================================
   check                      result
   ========================== ==================================================================
   ``check-scan``             both chains, 4,065 flip-flops each, no differing bit
   ``check-capture``          after bcdb5c5: 24 patterns, 191,792 bits compared, none differs;
                              3,328 macro read-register bits masked
   ``check-xprop``            passes on the RTL and the netlist
   ``check-em``               passes, limit 40% of the LEF's DC current density
   ``check-tm2``              closest TopMetal2 spacing 5.000 um
   ``check-trunk``            passes
   ``check-top-layer``        no routed signal above Metal5
   ``check-bist-netlist``     fault-free BIST passes, 27 injected faults each found in their
                              group; BIST 17.60 mW against 33.20 mW for the workload (typical
                              corner, release 1.1: 27.5 and 42.0)
   ``check-peak-power``       28.17 mW with every SRAM access priced (25.01 mW without pads,
                              0.99 of sign-off's 25.27), drop 1.7 mV, worst EM ratio 0.23
   ``check-capture-settling`` ``scan_en`` 5.903 ns and ``test_mode`` 8.414 ns after their pins
                              at the slow corner, slack at least +12.583 ns
   ``check-read-gates``       the three wrappers proved (run on its own, it is not in this
                              run's ``make signoff``)
   ========================== ==================================================================

The kit's extra DRC rules ran on this GDS with ``make extra-drc`` (see run
record 014, whose GDS is the same).

Not met or not checked
----------------------

* The enable logic of the new gates is not observed in scan capture, since
  ``test_mode`` holds every gate open (design review P6).
* Each step's gain was measured on the final database of a layout of its own,
  with placement noise between the layouts. No step was measured alone on the
  same placement.
* The busy-engine and BIST supply figures of the integration notes were not
  measured again on this layout.
* The RTL comparison rests 570 of 26,415 compare points on random cycles.
