Shift hold across clocks and the flow's modes
=============================================

The tester pulses the three scan clocks from one edge at 40 ns, but shift mode
read the crossing exceptions of the functional mode, so hold was never timed
where chain 1 changes clock. The crossing exceptions now stand in
``constraints/crossings.sdc``, which functional mode, BIST and the flow read.
Shift mode times its three clocks as one synchronous set.

Lockup latches in shift
-----------------------

Sign-off's timing (``--only slack,sdc,exceptions,constrained,clocks``) judged
the layout of run 006 with these constraints. Both latches open on the low
phase of the launching clock, so the capturing flop sees new data half a shift
period after its own edge. The figures are sign-off's, and a separate openroad
session with ``report_checks -through`` on sign-off's parasitics gave the same
paths and slacks.

.. table:: Lockup latch paths in shift mode, run 006 (ns)

   =================  =========================================================  ==========  ===========
   Latch              Path                                                       Hold, fast  Setup, slow
   =================  =========================================================  ==========  ===========
   ``scan_lockup_0``  ``u_imp_detect.s2_erase_threshold[1]`` to ``D``            +0.279      +19.133
   ``scan_lockup_0``  ``Q`` to ``u_smp_fifo.entry[2][3]/SCD`` (``if_clk``)       +20.569     +17.284
   ``scan_lockup_1``  ``u_fmt_tx.mdm_chan[0]`` to ``D``                          +0.178      +19.596
   ``scan_lockup_1``  ``Q`` to ``u_xr_ring.u_a_reset.stage/SCD`` (``ring_clk``)  +20.391     +17.880
   =================  =========================================================  ==========  ===========

``scan_lockup_0`` is clocked by ``core_clk`` behind the clock gate
``u_blk_sched.u_detect_gate`` and ``scan_lockup_1`` by ``if_clk``. Hold through
both latches passes by more than 20 ns, so the flow needs no hold repair
across clocks for scan.

With no crossing exception at all, shift hold failed on the functional
crossings into the core domain (configuration and coefficient shadows, FIFO
words, Gray pointers and toggles into their synchronizers)::

   fail hold/shift/slow_1p08V_125C: -0.64945 ns ... coef_shadow[244] to u_coef.u_mem/A_DIN[52]; 325 of 17262 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.33518 ns ... coef_shadow[180] to u_coef.u_mem/A_DIN[52]; 579 of 17262 endpoints miss

While ``scan_en`` is high every flop takes its scan input and no macro is in a
chain, and no chain passes from interface or ring to core or from core to ring.
Shift mode therefore leaves hold untimed in those three directions only. Shift
hold then passes at every corner (+0.027 ns fast, +0.078 typical, +0.191 slow,
all on paths within one clock), and ``sdc``, ``exceptions``, ``constrained``
and ``clocks`` pass.

Flow constraints
----------------

The flow left ``test_mode`` free with a core-period bound, so its final report
timed recovery and data paths from ``test_mode`` through the reset bypass
multiplexers that no sign-off mode has. ``constraints/flow.sdc`` now holds
``test_mode`` low as functional mode and BIST do, and keeps ``scan_en`` free.
Shift mode's own paths with ``test_mode`` high run at 40 ns and are left to
sign-off (recovery there is +33.1 ns at the slow corner).

The run-006 netlist went through the flow at four threads to detailed routing
and the final report. The old constraints at four threads gave run 006's
figures again, with an identical final report, so the differences below come
from the constraints alone.

.. table:: Flow figures, run-006 netlist

   ===================================  ====================  ====================
   Figure                               Old constraints       New constraints
   ===================================  ====================  ====================
   Setup, hold at global route (ns)     +0.707, +0.100        +0.578, +0.101
   Overflow (tracks)                    15                    23
   Router violations                    0                     0
   Cell area (um2)                      949,163               955,590
   Mean insertion, core, if, ring (ns)  1.977, 1.410, 1.439   2.125, 1.630, 1.767
   Final report WNS, TNS (ns)           -1.31, -144.08        -1.41, -23.49
   Sign-off setup, hold (ns)            +0.656, +0.027        +0.505, +0.055
   ===================================  ====================  ====================

.. table:: Final report, worst path of each group (ns)

   ====================================================  =======  =======
   Path                                                  Old      New
   ====================================================  =======  =======
   ``test_mode`` to ``cfg_q[20]/RESET_B`` (recovery)     -0.95    none
   ``test_mode`` to ``cfg_q[20]/D`` (max delay)          -0.82    none
   ``scan_en`` to ``u_hist_0.dout[17]/SCE`` (max delay)  hidden   -0.40
   ``bist_fail`` output                                  -1.31    -1.41
   ``smp_ready`` output                                  -0.94    -1.20
   Worst hold (``ring_sdi``, then ``bist_addr[5]``)      -0.01    +0.06
   ====================================================  =======  =======

The final report is not clean. Its remaining misses all start or end at a pad.
The router's extraction puts 1.52 pF on the ``pad`` pin of each pad cell
(``core_clk``'s net is 1.62 pF in ``6_final.spef``), where sign-off's
extraction has 0.19 to 0.24 pF for the whole port net. At the slow corner the
input port of ``core_clk`` then takes 2.14 ns in the final report against
0.30 ns at sign-off, which passes these paths (worst output +0.613 ns at
``bist_fail``).

The new layout was judged by sign-off's ``slack`` only and passes every mode
and corner. It is worse than run 006 on global-route setup (-0.129 ns), on
overflow (8 more tracks, all with free tracks) and on sign-off setup
(-0.151 ns, ``u_hist_6`` read data). The clock trees came out longer at all
three clocks. Nothing else of sign-off was run on it, and no GDS was made.
