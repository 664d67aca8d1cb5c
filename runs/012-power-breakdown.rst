Run 012: power breakdown of release 1.1
=======================================

Release 1.1 (commit 3328328, layout run 011) signs off at 38.37 mW at the peak
workload, slow corner. ``make power-breakdown`` split that run's instance table
by group and by unit (sign-off notes, section Power breakdown), with the
activity of every pin, clock pins included, from the sign-off's own gate-level
simulation of the ``workload`` run between 1,097 us and 1,381 us. No pin took
a default rate. Both tables add up to 38.369 mW. The command was::

   make power-breakdown BREAKDOWN_SIGNOFF=<release 1.1 build>/signoff/full

By group
--------

================= ========== =========
group             power (mW) share (%)
================= ========== =========
clock network         22.576      58.8
register internal      4.168      10.9
combinational          5.008      13.1
macros                 3.458       9.0
pads                   3.159       8.2
total                 38.369     100.0
================= ========== =========

The clock network holds 1,349 buffers and inverters of the trees (7.493 mW), 2 clock gates (0.005 mW) and the clock pins of 8,120 registers (15.078 mW). A register's clock-pin share is its power with every other pin held still at its simulated duty, without leakage. The rest of its power, leakage included, is register internal.

By unit
-------

======================= ========= =============== ====================== ================== =========== ========== =========
unit                    registers clock pins (mW) register internal (mW) combinational (mW) macros (mW) total (mW) share (%)
======================= ========= =============== ====================== ================== =========== ========== =========
u_core.u_blk_sched           3632           7.262                  3.868              4.381       0.000     15.511      40.4
u_core.u_cfg_ring            2806           3.181                  0.014              0.011       0.000      3.206       8.4
u_core.u_coef                  64           0.235                  0.003              0.001       0.001      0.239       0.6
u_core.u_ers                   32           0.129                  0.002              0.009       1.327      1.467       3.8
u_core.u_fmt_tx               268           0.761                  0.044              0.061       0.000      0.865       2.3
u_core.u_hist_0                32           0.112                  0.006              0.043       0.030      0.191       0.5
u_core.u_hist_1                32           0.113                  0.009              0.044       0.030      0.196       0.5
u_core.u_hist_2                32           0.112                  0.005              0.026       0.030      0.174       0.5
u_core.u_hist_3                32           0.113                  0.007              0.022       0.030      0.172       0.4
u_core.u_hist_4                32           0.112                  0.006              0.027       0.031      0.176       0.5
u_core.u_hist_5                32           0.116                  0.005              0.024       0.030      0.175       0.5
u_core.u_hist_6                32           0.112                  0.007              0.022       0.031      0.171       0.4
u_core.u_hist_7                32           0.114                  0.006              0.017       0.031      0.168       0.4
u_core.u_hist_ctrl            330           1.127                  0.059              0.032       0.000      1.218       3.2
u_core.u_mbist                103           0.416                  0.002              0.053       0.000      0.470       1.2
u_core.u_rst_core               2           0.008                  0.000              0.000       0.000      0.008       0.0
u_core.u_rst_if                 2           0.003                  0.000              0.000       0.000      0.003       0.0
u_core.u_rst_ring               2           0.001                  0.000              0.000       0.000      0.001       0.0
u_core.u_smp_fifo             488           0.710                  0.025              0.047       0.000      0.782       2.0
u_core.u_smp_rx                33           0.044                  0.026              0.019       0.000      0.090       0.2
u_core.u_sync_bist_mode         2           0.008                  0.000              0.000       0.000      0.008       0.0
u_core.u_sync_port_stop         2           0.003                  0.001              0.000       0.000      0.004       0.0
u_core.u_wb_0                  32           0.102                  0.045              0.081       1.437      1.664       4.3
u_core.u_wb_1                  32           0.101                  0.028              0.076       0.448      0.653       1.7
u_core.u_xr_if                 16           0.046                  0.000              0.000       0.000      0.047       0.1
u_core.u_xr_ring               16           0.036                  0.001              0.000       0.000      0.037       0.1
top, other                      2           0.002                  0.000              0.013       0.000      0.016       0.0
clock tree                                                                                                   7.498      19.5
pads                                                                                                         3.159       8.2
total                        8120                                                                           38.369     100.0
======================= ========= =============== ====================== ================== =========== ========== =========

Registers and macros are placed in a unit by their names. The clock tree row holds the buffers, inverters and gates of the clock network, while the registers' clock pins stay with their units. Of the combinational cells, 1,756 carry a unit in their names. The other 44,172 were attributed by walking forward through combinational cells to the first register, clock gate or macro inputs, and each cell's power was split equally among the distinct units reached. Of these, 1,638 reach more than one unit. Cells that reach only ports (24) or drive nothing (0) are counted in top, other, together with 122,815 fill and antenna cells.

Clock activity
--------------

======== ======================================= ==== ========= ============= ========== ==========
clock    gate                                    nets registers toggles (M/s) of pad (%) source
======== ======================================= ==== ========= ============= ========== ==========
core_clk none                                     364      2888       236.018      100.0 simulation
core_clk u_core.u_blk_sched.u_detect_gate.u_gate  138       984        45.905       19.4 simulation
core_clk u_core.u_blk_sched.u_pass_gate.u_gate    208      1482       138.401       58.6 simulation
if_clk   none                                      79       558       100.000      100.0 simulation
ring_clk none                                     276      2208        20.000      100.0 simulation
======== ======================================= ==== ========= ============= ========== ==========

The 1,065 nets that drive register clock pins are grouped by clock, by the nearest clock gate upstream and by the toggle rate of their driver pin. A rate marked simulation is the activity that the workload simulation annotated on that pin (``activity/activity.tcl`` of the run). A driver pin missing there would be marked default, and none was found.

Register banks
--------------

The registers' clock pins draw 15.08 mW, four times what their data
transitions and leakage draw, and the tree that drives them another 7.50 mW.
Most of that goes to banks that are clocked on every ``core_clk`` edge and
hold their value through a multiplexer in nearly every cycle. The table lists
the largest, from the same instance table. The toggle ratio is the output's
transitions per clock edge.

.. table:: Register banks of release 1.1 with the most power

   ============================================ ===== ========= ===== ============ ====================================
   bank                                         flops clock     mW    toggle ratio loads when
   ============================================ ===== ========= ===== ============ ====================================
   ``u_cfg_ring.cfg_word`` (configuration copy) 488   core_clk  1.981 0.0000       ``copy_take``
   ``u_blk_sched.context_x`` (14 samples)       448   core_clk  1.451 0.0003       ``en``, ``context_load``, slot i
   ``u_blk_sched.coef_q`` (8 words)             384   core_clk  1.295 0.0001       ``coef_land_second``, index i
   12 wrappers' read registers ``dout``         416   core_clk  1.598 0.001-0.064  every edge
   ``u_fmt_tx.u_fifo.entry`` (8 words)          192   core_clk  0.604 0.0025       write, pointer i
   ``u_smp_fifo.entry`` (16 words)              448   if_clk    0.636 0.0038       write, pointer i
   ``u_hist_ctrl.block_entry``                  64    core_clk  0.242 0.0000       ``block_full``
   ``u_hist_ctrl.unsent_entry``                 64    core_clk  0.237 0.0000       ``blk_done``
   ``u_blk_sched.cfg_q`` and block registers    61    core_clk  0.226 0.0001       ``take_now``
   ============================================ ===== ========= ===== ============ ====================================

The engine's units behind ``u_pass_gate`` and ``u_detect_gate`` are already
gated and are clocked on 58.6% and 19.4% of the core clock's edges. Their
registers change on about a fifth of their own edges. The SRAMs draw 3.46 mW
and are enabled only in cycles with an access (``A_MEN`` duty equals the sum
of the read and write duties on every macro). Combinational logic draws
5.01 mW, and the equalizer's operands there change only in enabled cycles.

Plan
----

Each bank above is put behind a clock gate of its own (``inb_clock_gate``,
forced on by ``test_mode``), whose enable is exactly the bank's load
condition, so that the hold multiplexer goes. A gate saves the bank's clock
pins, the tree buffers below it and the multiplexers, and costs one
``sg13g2_slgcp_1`` that is clocked on every edge.

.. table:: Planned changes and their expected savings

   = ============================================================ ==================== ===========
   # change                                                       gates                expected
   = ============================================================ ==================== ===========
   1 ``cfg_word`` on ``copy_take``                                1                    2.0-2.4 mW
   2 ``coef_q``, one gate a word                                  8                    1.3-1.6 mW
   3 ``context_x``, one gate a sample                             14                   1.4-1.8 mW
   4 SRAM read registers, clocked in the cycle after a read       12                   1.6-1.9 mW
   5 ``cfg_q`` with the block registers on ``take_now``,          2                    0.5-0.8 mW
     ``unsent_entry`` on ``blk_done``
   6 FIFO words of both FIFOs, one gate a word                    24                   1.0-1.4 mW
   = ============================================================ ==================== ===========

Change 4 rests on the macro model: its output changes only after an edge at
which it is enabled and reads, so a read register clocked only after such an
edge holds the same word as one clocked on every edge. An own proof shows it
for each wrapper (``make check-read-gates``). The plan also had
``u_hist_ctrl.block_entry`` on ``block_full``, which the review took out
(design review P1). The clock tree's buffer count was left to the tree
builder, which sizes it again for the gated sinks. The context entries that no
window reads with four taps were kept, because the next block reads all
fourteen back from the history macro.

The plan was reviewed before any change to the RTL by a reviewer who had no
part in it (design review P1 to P9).
