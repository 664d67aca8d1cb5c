Run 001: first route
====================

The first run took the netlist with six equalizer taps and no engine clock gates from the floorplan to GDS.
The core was sized with a cell-area growth of 1.32 over the synthesized netlist, which gave a core of
1,959.36 um and a die of 2,700.48 um.

Clock trees
-----------

With ``CTS_BUF_DISTANCE`` at 100 um the tree builder stretched the distance to 151 um and still built
very deep trees, because the clock pads sit about 370 um above the core and the registers of every domain
are spread over the whole core::

   [INFO CTS-0017]     Max level of the clock tree: 28.
   [INFO CTS-0901]  Latency 1982.9 - 2513.0 ps, skew 530.1 ps, largest slew at a register 80.7 ps
   [INFO CTS-0017]     Max level of the clock tree: 23.            (if_clk)
   [INFO CTS-0901]  Latency 1755.3 - 2294.7 ps, skew 539.4 ps    (if_clk)

The router needs no buffer distance on this kit, so the setting was dropped and the tree stage was run
again from the saved placement.

.. table:: Clock trees before and after, slow corner, before timing repair

   =========  =================  ===========  ===========  ==================
   Clock      Setting            Levels       Buffers      Latency (ns)
   =========  =================  ===========  ===========  ==================
   core_clk   100 um             28           1,581        1.98 to 2.51
   core_clk   none               11           1,265        1.83 to 2.36
   if_clk     100 um             23           136          1.76 to 2.29
   if_clk     none               9            113          1.35 to 1.92
   =========  =================  ===========  ===========  ==================

After the repair in the tree stage the mean insertion delays were 1.80 ns (core_clk), 1.34 ns (if_clk) and
1.48 ns (ring_clk).

Route
-----

Global routing ended with 29 tracks over the adjusted capacity on 25 gcell edges, all within the real
capacity, setup slack +0.789 ns and hold slack +0.100 ns at both corners. Detailed routing ended with no
violation. The standard cells took 1,072,850 um2, so the core was 49.8% full, and the measured growth
was 1.22, which the next run used.

Sign-off timing
---------------

``signoff run --only slack,electrical`` passed the electrical checks and hold (+0.008 ns at the fast
corner), and failed setup on two faults of the constraints::

   fail setup/func/slow_1p08V_125C: -4.3037 ns (at least 0), scan_in[1] to u_core.u_blk_sched.u_fse_eq.line_x[7][4]$_DFFE_PP_/SCD
   fail setup/shift/slow_1p08V_125C: -18.432 ns (at least 0), ring_update to u_core.u_cfg_ring.ring_bits[41]$_DFFE_PP0P_/D; 2127 of 17991 endpoints miss
   fail output_setup/shift/slow_1p08V_125C: -15.386 ns (at least 0), u_core.u_cfg_ring.ring_bits[0]$_DFFE_PP0P_/Q to ring_sdo

The tester's 10 ns scan input budget was timed against the 8.474 ns core clock in functional and BIST mode,
where the scan inputs reach only the scan data pins. The ring's 50 ns budget was kept in shift mode, where
the ring clock runs at 40 ns. Scan inputs are now false paths in those two modes, and the ring budget is
half the ring period in every mode (20 ns in shift mode).
