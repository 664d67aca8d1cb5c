Timing-check reports of the timed capture run on release 1.2
=============================================================

``make check-capture-timed`` on release 1.2's netlist (run 014) gave
2,684,304 timing-check reports on 481 instances with the slow corner's SDF and
1,663,371 on 291 with the fast one, against 16,088 on 5 and 612,081 on 12 on
release 1.1's. The simulator's report gives the instance, cell, check kind,
times and limit of each, but no pins. The check now loads a VPI plug-in
(``scripts/timing_check_sites.c``) that writes the model line of every
violated check and the value of ``scan_en`` at it, and
``scripts/timing_checks.py`` pairs the two lists and reads the pins from the
model's line. Each corner's folder then holds ``timing_checks.txt``, one row
for each report, and ``timing_checks_summary.txt``, the reports and instances
by check, cell and pin pair with the instance groups.

The run took release 1.2's final netlist and the SDF that
``scripts/write_sdf.tcl`` had written from run 014's sign-off run, and ran
``make check-capture-timed`` on commit b36c6df. The netlist runs took 2,181 s
(slow) and 2,165 s (fast) side by side, and the pairing and summary about a
minute and a half more. No captured bit differs, and the totals equal those of
the release run. ``make check-capture-timed-fails`` then ran on the same
build: the tied ring flop read 0 where the RTL gives 1 (netlist run 2,066 s),
and the classifier failed on the tied run's report with one malformed row
added, as both must.

.. table:: Timing-check reports on release 1.2's netlist by class

   ===== =============== =================== ============ ===================== ============================
   check cell            pins (reference,    instances    reports               cause
                                data)        slow / fast  slow / fast
   ===== =============== =================== ============ ===================== ============================
   setup sdfrbpq_1       CLK, D              475 / 279    2,604,208 / 1,103,300 ring data at the copy flops
                                                                                ``u_cfg_ring.cfg_word``
                                                                                in shift
   setup sdfrbpq_1       CLK, D              2 / 0        9,053 / 0             ring data at two
                                                                                synchronizers' first
                                                                                stages in shift
   hold  64x64 SRAM      A_CLK, A_DIN        1 / 1        61,822 / 112,085      ring coefficients at
                                                                                ``u_coef`` in shift
   hold  SRAMs           A_CLK, A_ADDR,      3 / 12       9,221 / 447,986       the model's fixed 1.0 ns
                         A_DIN, A_REN,                                          limit
                         A_WEN and the
                         A_BIST pins
   ===== =============== =================== ============ ===================== ============================

No class is a timing fault of release 1.2's layout. All reports but one at
the slow corner and 77 at the fast one came at a shift edge, with ``scan_en``
high. Those 78 are holds of the SRAMs' functional pins at a capture edge of
``core_clk``, 0.33 ns or longer and each at least the largest SDF hold of its
pin and instance, so only the models' own 1.0 ns finds them short.

Ring data in shift
------------------

The tester pulses all three clocks on one edge in shift, so a path from a
``ring_clk`` flop to a ``core_clk`` pin is launched and checked on the same
edge. The shift constraints leave hold untimed from ring to core, because the
flops there take their scan input while ``scan_en`` is high and the macros
belong to no chain. The copy flops ``cfg_word`` take the ring's
``config_shadow``, and since release 1.2 they are clocked through the gate
``u_copy_gate``. The gated clock reaches them about 1.95 ns after the tester's
edge at the slow corner, and the shadow's new value reaches their D pins about
0.3 ns earlier, inside the setup window, so the model reports a setup miss:

.. code-block:: text

   check  cell              reference    data        instance                               t_ref     t_event   limit
   setup  sg13g2_sdfrbpq_1  posedge CLK  posedge D   u_core.u_cfg_ring.cfg_word[387]$_DFF_PN0_ 74301948  74301614  337
   setup  sg13g2_sdfrbpq_1  posedge CLK  negedge D   u_core.u_cfg_ring.u_snapshot_ack_sync.stage$_DFF_PP0_ 83781909  83781639  364

The edge was the tester's at 74,300 ns. The limits are the SDF's, which the
simulator applied to these flops, here ``(SETUP (posedge D) (posedge CLK)
(0.3366::0.3366))`` of ``cfg_word[387]``. The first stages of
``u_snapshot_ack_sync`` and ``u_xr_ring.u_b_peer`` see the same at the slow
corner. The coefficient store's data pins take ``coef_set``, the ring's
coefficient shadow, so its 64x64 macro sees the ring's data change 0.26 ns
after its clock at the slow corner and 0.10 ns at the fast one (``u_coef``,
``t_ref`` 164,622,169 and ``t_event`` 164,622,429 ps, slow). The macro's
content is not observed in scan, since its read registers are masked in
capture.

To show that these are the paths the exception removes, the sign-off run's
layout was timed in shift mode by openroad with the shift constraints
without the line ``set_false_path -hold -from [get_clocks ring_clk] -to
[get_clocks core_clk]``. Hold then fails at 554 endpoints at the slow corner
and 556 at the fast one: the D pins of 488 ``cfg_word`` flops (worst -0.38 ns
slow and -0.17 ns fast), 62 and 64 of ``u_coef``'s ``A_DIN`` pins (worst -1.05
ns slow and -0.44 ns fast) and the first stages of four synchronizers. Every
reported instance of the three classes is among them. Release 1.1's copy flops
used the ungated clock and a hold multiplexer, but its reports were not
classified, so how its paths fell is not known.

The SRAM models' own limit
--------------------------

The SRAM models check setup and hold against a fixed 1.0 ns. The SDF holds
the kit's limits in conditional entries such as

.. code-block:: text

   (HOLD (COND A_W_ACCESS (posedge A_DIN[0])) (COND A_W_ACCESS (posedge A_CLK)) (0.8800::0.8800))

for ``u_ers`` at the slow corner, which should annotate the check
``$setuphold(posedge A_CLK &&& A_W_ACCESS, posedge A_DIN, 1.0 ,1.0, ...)`` at
line 149 of ``RM_IHPSG13_1P_256x32_c2_bm_bist.v``. The model's data event has
no condition, so the entry does not match, and the simulator's log counts
7,716 SDF entries not applied, 7,664 of them the macros' conditional checks.
The same holds for ``A_ADDR``, ``A_REN``, ``A_WEN`` and the ``A_BIST`` pins
in the three macro types. The check on the ``A_BIST`` pins fires whenever
``A_BIST_MEN`` is high, although ``A_BIST_EN`` is low and the macro then
ignores that port. Every report of this class holds at least the largest SDF
hold of its pin on its instance, for example:

.. code-block:: text

   hold  RM_IHPSG13_1P_256x32_c2_bm_bist  posedge A_BIST_CLK  negedge A_BIST_WEN  u_core.u_wb_0.u_mem  41301968  41302880  1000

where the SDF asks 0.374 to 0.399 ns. The annotation was tried on a bench of
one 64x64 macro with the data condition removed from the SDF: the simulator
then applied the entry to bit 0 alone and checked the other 63 bits one by one
against 1.0 ns, so the check does not rewrite the SDF.

Not checked
-----------

The pins of a bus are checked as one by the SRAM models, so a report names the
bus and not the bit. Two reports of one instance in one time step pair with
the plug-in's rows by check kind, and where both are of one kind their times
can swap between them, while the counts of each class stay exact. The
``u_coef`` reports mix the two limits. Of 61,822 at the slow corner, 31,669
hold less than the smallest SDF limit of ``A_DIN`` and 8,392 at least the
largest (fast: 41,127 and 47,982 of 112,085). The rest fall between the limits
of the bus's bits, where the unknown bit would decide. Release 1.1's reports
were not listed again. The check still only reports, and a new class on a pin
that the capture constraints time would show in the summary's ``scan_en``
column but would not fail it.
