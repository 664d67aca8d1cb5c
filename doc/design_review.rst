Fermo-INB design review record
==============================

The plan was reviewed against the requirements by reviewers who had no part in
it, working concrete cases through it (R1 to R12). A second reading of the
plan added cases S1 to S5, and a review of the later change in size and
floorplan (a 45,000-cell netlist in a 1,848 um core instead of 31,000 cells in
1,640 um) added C1 to C6. A reading of the landed design at layout run 006
added F1 to F4, and an independent review of the repair of case S1, who saw
only the requirements, the specification and the change, added S1-R1 to
S1-R7. A read of the integration notes against the hand-off views, with only
the views beside them, added I1 to I6 (the low-severity points of that read,
figures and wording, are grouped in I6). An independent review of the plan of
clock gates for release 1.2, made before the RTL changed, by a reviewer who saw
only the requirements, the specification, the RTL and the plan, added P1 to P9. An independent review of
the 135 MHz grade's plan (record 015), made after the plan's first trial layout and before the release
layout, by a reviewer who saw the requirements, the specification, the plan, its changes and that trial,
added G1 to G4. Rows B1 and B2 are faults that the locked testbench and a sign-off check found at the grade
on the same changes, and B3 one that the release's own hand-off read-back found. An independent review of the
plan of release 1.4's ECO (specification, section Clock gates in scan test, as of commit 0c9eb4f), by a
reviewer who saw the requirements, the plan, the patch, the constraints and a trial database of the change,
added E1 to E7. Each row gives the failing case, its severity, the
fix or the reason for none, the test or run that covers it, and whether that
test passes at the commit named in the README.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 8 27 27 25 8

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - state
   * - R1
     - high
     - With 6 taps and a centred window, symbol 0 needed sample -1 and symbols 126 and 127 samples past the block, so edge symbols used wrong data.
     - Windows end at the symbol's last sample, and each block leaves 14 repaired samples, their blanked bits and its last three decisions in words 240 to 255 for the next block.
     - Bench run ``cases`` (case ``edges``: impulses at block edges over four blocks of two channels, exact against the model).
     - passes
   * - R2
     - high
     - A modem stall of 27 us let new samples overwrite a half whose symbols were not yet sent.
     - Per-half states; FIFO writes into a half that is not free are held back, the FIFO fills and ``smp_ready`` falls.
     - Bench run ``stall`` (``mdm_ready`` low for 120 us, exact output, ``smp_ready`` seen low).
     - passes
   * - R3
     - high
     - A reset of one domain alone left the other side's FIFO pointer or ring toggle out of step.
     - Each crossing is reset as a unit through ``inb_xreset`` in the specification's four steps.
     - Bench runs ``reset_core``, ``reset_if``, ``reset_ring``, ``reset_all`` (each reset alone and together, swept over transfers, 1.0 us long); unit benches of ``inb_xreset``, ``smp_rx``, ``fmt_tx``, ``cfg_ring``.
     - passes
   * - R4
     - high
     - ``bist_mode`` in pass 0 raised ``A_BIST_EN`` with ``A_MEN`` high around the edge.
     - BIST stops intake and output, lets the block finish, gates ``A_MEN`` and keeps idle cycles around every ``A_BIST_EN`` edge.
     - Bench run ``bist``; the rule asserted in every memory wrapper; BIST on the final netlist (``make check-bist-netlist``).
     - passes
   * - R5
     - high
     - 80 um bank channels are all halo, so ``A_DOUT`` ran about 860 um (150 fF against 64 fF).
     - 10 um halos on pin edges, 40 um elsewhere, channels of about 200 um with rows, read registers fenced beside the pins.
     - Sign-off electrical check on layout run 004 (capacitance passes, e.g. 38 fF on ``u_hist_0`` bit 3); no overflow in the bank channels at global route.
     - passes
   * - R6
     - medium
     - A coefficient set written in eight ring transfers was read half old and half new.
     - The ring stages all eight words and commits them in one burst kept clear of setups.
     - Bench run ``commit`` (22 commits swept from -6 to +44 core cycles around a setup; the model's old or new set accepted).
     - passes
   * - R7
     - medium
     - ``if_rst_n`` between I and Q offset every later pair by one beat.
     - A new pair starts when the tag differs; partners reset their beat counters with the chip's resets.
     - Bench run ``beats`` (lone beats, ``if_rst_n`` between I and Q on both ports, orphan count).
     - passes
   * - R8
     - medium
     - A 2.2 mm die left 1,560 um between pad rows for a 1,640 um core.
     - The die follows the core with a 20 um gap; at most 20 pads per side.
     - Layout run 004: die 2,589.60 um, 1,949.6 um of pad row between corners, 18 to 20 pads per side.
     - passes
   * - R9
     - medium
     - The ``smp_ready`` output budget left 2.0 ns for the clock tree.
     - ``if_clk`` pad mid-north, insertion under 1.9 ns, ``smp_ready`` register beside its pad on the lowest west slot.
     - Layout run 004: ``if_clk`` insertion 1.31 to 1.40 ns at the slow corner, ``smp_ready`` +1.19 ns at its pin.
     - passes
   * - R10
     - low
     - Three buffer macros from x = 300 um ended 71 um past the core.
     - Start at x = 150 um with 40 um gaps.
     - Placement checks of every run (the buffer row ends at 1,479.9 um, inside the core).
     - passes
   * - R11
     - low
     - The shared threshold pipeline compared a block's first samples with the previous channel's statistics.
     - The pipeline is primed from the loaded statistics and its lag counts samples of the block.
     - Bench run ``cases`` (case ``quietloud``, exact against the model).
     - passes
   * - R12
     - low
     - Four history macros at once in BIST drew about four times the macro current of pass 0.
     - Eight groups of one history macro and at most two others.
     - ``make check-bist-netlist`` on layout run 006: BIST 27.2 mW against 41.5 mW for the workload on the final netlist (typical corner, an estimate).
     - passes
   * - S1
     - medium
     - The last samples of a block were reconstructed from fewer decisions and entered the next block's context partly repaired.
     - Each pass but the last reconstructs the previous block's samples 257-D to 255 again from the context's four decisions and its own first decisions, and the next pass equalizes with them (specification, Reconstruction). The block's own last symbols still use the partial repair, since their missing decisions arrive with the next block.
     - Model tests ``test_context_repair`` and ``test_fourth_decision_at_delay_zero``; bench runs ``workload`` and ``cases`` against the regenerated cases (the workload's expected symbols differ in 10 soft symbols from the design before the repair).
     - passes
   * - S1-R1
     - medium
     - The fourth context decision (symbol 124) reaches only sample 0 at D = 0, and no case used D = 0, so a wrong bit position of it would pass every run.
     - The specification says where it counts. A case with D = 0, a blanked sample 0 in a later block and a symbol-124 level unlike the others.
     - Model test ``test_fourth_decision_at_delay_zero``; bench run ``cases`` with case ``context`` (channel 0 at D = 0; the generator refuses the case unless reading symbol 124 from the bits of symbol 125, 126 or 127 changes the output).
     - passes
   * - S1-R2
     - low
     - Only samples 257-D to 255 lack decisions, not the last D: sample 256-D has all its positions in its block.
     - Specification corrected; the repair starts at context sample -D+1.
     - Model tests ``test_context_repair``, ``test_delay_one_needs_no_repair`` and ``test_delay_seven_repairs_what_windows_reach``.
     - passes
   * - S1-R3
     - low
     - After a change of D or of the coefficients between two blocks, the repair rewrites context samples with decisions placed by the new D.
     - The specification states that the context is used under the reading block's configuration and coefficients.
     - Model test ``test_delay_change_places_context_decisions_by_new_delay``; case ``context`` (channel 3 from D = 3 to 7, a commit on channel 2, both before block 2). The change from 7 to 0 is not run.
     - passes
   * - S1-R4
     - low
     - At four taps most repaired samples reach no window, and at ITER = 1 none is used.
     - The repair writes back only samples max(-D+1, 2-EQ_TAPS) to -1, those that a window of the next pass reaches; the specification says that ITER = 1 and D of 0 or 1 leave it without effect.
     - Model tests ``test_context_repair`` and ``test_single_iteration_has_no_effect``. No pin-level test can see a repair of samples that no window reads (sign-off mutants 21 and 101 survive for that reason).
     - passes
   * - S1-R5
     - low
     - A repaired context sample written to a working buffer at word 256-j would be overwritten before it was read, so no port would show it.
     - The scheduler keeps context outputs out of the working-buffer write and the pass-end count.
     - ``make bench-probes``: a probe bound into the working-buffer wrappers, in the project's own probe build, requires every write of ``u_wb_0`` and ``u_wb_1`` to follow the previous one in order 0 to 255 and the number of full passes that each block's ``ITER`` gives, in the ``cases`` and ``workload`` runs. ``make bench-probes-fails`` lets the context outputs into the working-buffer write in a copy of ``blk_sched``. The bench's ``cases`` run passes on that copy, since the pins do not show the writes, and both probe runs fail on them. The probe is not part of the sign-off's bench, which may not reach inside the design, and it checks write addresses, not data.
     - passes
   * - S1-R6
     - low
     - The specification said the context words were read in setup in one section and after pass 0 in another.
     - Corrected: they are read at the end of pass 0.
     - None: the bench cannot see when the history port is read. The RTL reads the words after pass 0, as before the repair.
     - done
   * - S1-R7
     - low
     - The workload runs every channel with ITER = 3 and D of 1 to 6, so its effect figure says nothing of other settings, and the remaining partial repair of a block's own last symbols was no longer recorded.
     - The specification states the workload's settings beside the figure and keeps the remaining limit in Reconstruction; this row and S1 record it.
     - Bench run ``cases`` with case ``context`` (D of 0 to 7, ITER of 1 to 3, both modulations, impulses on samples 248 to 255 and 0 to 7 of three blocks a channel; 12 of 3,072 soft symbols differ from the design without the repair). Eight taps are not run, since the chip has four.
     - passes
   * - S2
     - high
     - A reset of one domain changed the other domain's crossing registers asynchronously.
     - The other domain sees the reset through its own synchronizer; pointers and toggles clear only once both sides are held, from one flip-flop per side.
     - Bench reset runs; the sign-off crossing check on layout run 006.
     - passes
   * - S3
     - high
     - A queued block's half was not protected, so a burst of one channel's samples overwrote it and its context.
     - A half is writable only when free; writes to context words wait until the next block has read them.
     - Bench run ``burst`` (channel 7's block waits behind seven others while 512 of its samples arrive back to back; ``smp_ready`` falls at the context words and at the queued half, every symbol exact); unit bench ``hist_ctrl_tb``.
     - passes
   * - S4
     - medium
     - ``core_rst_n`` alone between the beats of a symbol swapped I and Q at the modem.
     - The chip restarts with an I beat after any reset, and the integration notes require the partners to reset their beat counters on ``core_rst_n`` too.
     - Bench reset runs check that the first modem beat after each reset is an I beat.
     - passes
   * - S5
     - medium
     - ``core_rst_n`` during a coefficient burst left a mixed set in use.
     - A coefficient-valid bit per channel, set only by a whole burst; blocks of a channel without a valid set are dropped. Every memory's contents count as lost after a core reset, so a write cut by the reset's assertion does no harm.
     - Bench run ``reset_core`` (six resets swept over a commit handshake); ``commit``.
     - passes
   * - C1
     - high
     - The sign-off power (22.08 mW) undercounts the SRAMs, so the drop and EM are judged at too low a power; at the busy engine's 36.4 mW the EM ratio on the Metal1 rails scales to 1.47 of the limit.
     - Power window set to the workload's steady section; top straps at half the pitch; the grid sized for 60 mW.
     - Sign-off power and ir on layout run 006 (37.70 mW, SRAMs 3.46 mW, drop 2.02 mV); ``make check-peak-power`` prices each SRAM access (34.88 mW with SRAMs at 7.21 mW, worst EM ratio 0.26).
     - passes
   * - C2
     - medium
     - TopMetal2 supply connections at the south-east pads were 4.95 um apart over 55 um.
     - Connections narrowed or spaced in the grid script.
     - ``make check-tm2`` on layout runs 005 and 006.
     - passes
   * - C3
     - medium
     - Global Activ 30.8% and GatPoly 12.4%, and Metal2 to Metal5 under 25% in some 800 um windows.
     - Own fill tiles before the kit's metal fill, Metal5 fill over the macros.
     - Sign-off DRC on layout run 006 (lowest Metal2 window 32.6%).
     - passes
   * - C4
     - medium
     - The north and south supply pads fed the core through up to 917 um of pad-ring rail, which the drop analysis does not model.
     - Every core supply pad joined to the core ring directly.
     - Sign-off ir on layout run 006, fed at the twelve pads.
     - passes
   * - C5
     - low
     - The trunk check followed the core clock only to the first inverter, a third of the trunk.
     - The check follows single-load buffers and inverters to the first branch.
     - ``make check-trunk`` and its failing case; passes on layout run 006.
     - passes
   * - C6
     - low
     - The floorplan figures of the change came from the six-tap netlist.
     - Figures restated from the four-tap runs in the run records.
     - ``runs/README.rst``.
     - done
   * - F1
     - high
     - Every memory BIST run passed and none injected a fault, so a BIST whose comparator never fired would pass too; the sign-off's BIST-mismatch mutant survived.
     - A testbench probe bound into the kit's SRAM model holds one read-data bit or one address bit of a named macro: a read bit stuck at 1 in ``u_hist_4``, at 0 in ``u_ers`` and at 1 in ``u_coef``, and address bit 8 of ``u_hist_6`` stuck at 0. Each must raise ``bist_fail`` and ``bist_done`` and name its group (4, 2, 3, 6) in the ring status.
     - ``make bist-faults`` on the RTL and ``make check-bist-netlist`` on the final netlist, each beside the fault-free run; ``make bist-faults-fails`` shows that the fault runs catch the mismatch stuck at 0. The design's bench may not reach inside the design, so mutant 7 survives it, and the sign-off's extra bench, which counts outside a release, catches it with the same probe. Each of the 24 comparator checks (12 macros, read 0 and read 1) has a fault case, and one address bit is stuck in a macro of each size; under the mutant every history macro's read-1 case fails.
     - passes
   * - F2
     - medium
     - Shift mode read the crossing exceptions, so hold was never timed through the lockup latches where chain 1 changes clock, though the tester pulses all three scan clocks from one edge.
     - The crossing exceptions moved to ``constraints/crossings.sdc``, read by func, bist and the flow. Shift times its three clocks as one set, with hold untimed only into the core and from the core to the ring, which no chain crosses and where no crossing is sampled while ``scan_en`` is high.
     - Sign-off slack on run 006 with these constraints (``runs/shift-hold-flow-modes.rst``) and the whole sign-off of run 007; ``make lockup-paths`` on run 007: hold into the latches +0.274 and +0.206 ns at the fast corner, setup over +17 ns at the slow corner.
     - passes
   * - F3
     - low
     - ``constraints/flow.sdc`` left ``test_mode`` free, so the flow's final report timed recovery and max-delay paths from ``test_mode`` through the reset bypass (-0.95 and -0.82 ns) that no mode has.
     - The flow holds ``test_mode`` low, as func and bist do; ``scan_en`` stays free so that shift paths are repaired. The final report then still missed on pad paths, because the router's final extraction took the bond pad's 70 um pin plates on Metal2 to TopMetal1 for wires of the net, 1.620 pF on each of the 52 port nets, where sign-off counts no wire. The flow now reads the bond pad with its pin on TopMetal2 alone, where the bond lands.
     - Flow on the run-006 netlist: the ``test_mode`` paths are gone. Run 009 on the run-008 netlist: the pad paths that missed (``bist_fail`` -1.28 ns, ``smp_ready`` -0.97 ns, ``scan_en`` -0.47 ns) meet (+0.86, +1.18, +2.55 ns), the final report has no negative slack, and the port nets carry 0.023 pF. The repairs and the routed layout are unchanged, since the earlier stages gave these nets no wire.
     - passes
   * - F4
     - low
     - Run records gave slack figures but not the paths, so the margin could not be judged from them.
     - ``make excerpts`` writes the worst setup and hold path of each mode and corner with the units and clocks it crosses, each clock's insertion and skew from a timing session per corner, the drop of each rail with its place, the worst EM ratio per layer and the trunk widths.
     - ``runs/006-paths-and-clocks.txt`` and ``runs/007-paths-and-clocks.txt``; ``make excerpts-fails``.
     - passes
   * - I1
     - high
     - The notes' BIST exit restarted bring-up without lowering ``bist_mode``. The core reset clears the synchronizer and the last level seen, so a level still high at the release of ``core_rst_n`` starts BIST again, and beats that the sample port takes before it closes again are lost.
     - Specification (Memory BIST), interface description and integration notes: ``bist_mode`` is low before ``core_rst_n`` is released. The restart is the design's behaviour and is kept.
     - Bench run ``bist`` holds ``bist_mode`` high through a core reset and expects BIST to run again and end without a failure; a copy whose synchronizer and last level reset to 1 fails that run.
     - passes
   * - I2
     - medium
     - Supply currents were given at the slow corner only, with no current during BIST and no split of the pad power.
     - Integration notes, section Supplies: peak workload, busy engine and BIST at the slow, typical and fast corners, and the modem outputs' IOVDD current into the 5 pF board loads.
     - The peak-power script run by hand at each corner on run 007's final netlist, whose DEF the release layout repeats.
     - passes
   * - I3
     - medium
     - A ring capture is ignored while the ring side is held after a reset, and the read-back then shows the bits shifted in, which read as not busy.
     - Interface description and integration notes: the host waits 1.0 us after the last release, or shifts ones into bits 1040 to 1042 before each busy poll.
     - Documentation only; the wait or the marker was not added to a bench run.
     - done
   * - I4
     - medium
     - The scan capture step gave no settling time and no statement of what is timed; chain order was not handed off.
     - Capture is the sign-off mode ``capture``: the three clocks at 40 ns in clock groups that keep the crossing bounds, ``test_mode`` high and ``scan_en`` low, the resets timed through their bypasses with recovery and removal from a 20 ns tester window. The settling of ``scan_en`` and ``test_mode`` is timed against the capture edge on the sign-off run's extraction. The hand-off adds the capture SDC and the chain list, and the integration notes give the procedure with these figures.
     - Release 1.1 (run 011): sign-off timing of ``capture`` at three corners; ``make check-capture-settling`` (``scan_en`` 5.731 ns, ``test_mode`` 7.113 ns at the slow corner) and its failing case; ``make check-capture`` (24 patterns, 191,504 bits compared with the RTL, none differs) and ``make check-capture-fails``; ``make check-handoff`` traces the chain list (114 items) and ``make check-handoff-fails`` feeds a list with two flops swapped. After the release, ``make check-capture-timed`` ran one pattern per clock with the slow and fast corners' delays on the same netlist, and no bit differed. Fault coverage is not measured.
     - passes
   * - I5
     - medium
     - The hand-off netlist tied the 24 supply bond pads to logic constants; the LEF gave the clock pins ``USE SIGNAL``; the timing models mapped ``IOVDD`` to the core voltage.
     - The hand-off leaves supply bond pads out of the netlist, marks the three clock pins ``USE CLOCK`` and takes ``IOVDD`` from the kit's I/O library of each corner.
     - ``make check-handoff`` (104 items) and ``make check-handoff-fails``, which feeds a view with each fault.
     - passes
   * - I6
     - low
     - Figures and wording: clock insertion means not traceable to a run, input load and slew, output hold, the ``smp_data[0]`` model slack, measurement windows, a run-006 comparison in the sign-off notes, the throughput margin, and the limitations list.
     - Corrected in the integration and sign-off notes; clock insertion recomputed in one timing session per corner.
     - Documentation only.
     - done
   * - P1
     - medium
     - The plan gated ``block_entry`` of ``hist_ctrl`` with ``block_full``, which is decoded from the sample FIFO's words, registers of ``if_clk`` read through the pointer multiplexer. A word from the other clock domain would then reach a clock-gate enable, against the rule that enables come from registers of the gate's own clock, and against the crossing entry written for the FIFO.
     - ``block_entry`` stays behind its hold multiplexer. Only ``unsent_entry`` is gated, by ``blk_done``, a register.
     - Sign-off ``crossings`` on layout runs 013 and 014 (19 of 19 items).
     - passes
   * - P2
     - medium
     - Without its hold multiplexer, ``cfg_word`` takes ``config_shadow`` on every edge of a forced-on gate in capture, so the 488-bit ring-to-core word could lose the qualifier that the crossing check recognises.
     - None needed: the crossing check passes with the copy behind its gate in every mode it searches. Had it failed, the hold multiplexer would have stayed beside the gate.
     - Sign-off ``crossings`` on layout runs 013 and 014, every mode (19 of 19 items).
     - passes
   * - P3
     - low
     - A reset on the SRAM wrappers' new ``macro_read`` register would drop a read in the cycle before a core reset, so ``dout`` would keep an older word than a free-running register.
     - ``macro_read`` has no reset. Every enable of a macro is low under core reset, so it is 0 from the first edge under reset.
     - ``make check-read-gates`` (proof with ``rst_n`` free).
     - passes
   * - P4
     - low
     - The equivalence proofs compare the macros at their pins, so they cannot show that a gated read register equals the free-running one. That rests on the macro model, whose output changes only after an edge with both its enable and its read enable set, writes with a read included.
     - An own proof for each wrapper, with the kit's SRAM model and full array, by k-induction: from the edge after the first read, ``dout`` equals a register that loads the macro output at every edge. The read condition keeps writes with a read.
     - ``make check-read-gates`` (three proofs) and ``make check-read-gates-fails`` (copies without the BIST read, or without reads during a write, give counterexamples).
     - passes
   * - P5
     - low
     - Each new gate adds mutants that no test at the pins kills (its test enable, and a read condition made wider, which behaves as the old register), and three of the thirty mutants of release 1.1's draw already survive against a bar of 85%.
     - The per-word and per-sample gates are one generate loop each, and every wrapper's read gate has the same form. Survivors are listed with their reason.
     - Sign-off ``mutants`` on the release RTL: 93% of the whole draw and 85% of the control draw, five survivors listed in the integration notes.
     - passes
   * - P6
     - low
     - With the test enable of each gate tied to ``test_mode``, scan capture never uses the gates' enables. The enable decoders of the coefficient words, context samples and read registers, which capture observed through the hold multiplexers, now end only at a gate pin.
     - Accepted and stated in the integration notes' Scan section. Stuck-at coverage is not measured, so no figure moves.
     - ``make check-scan`` and ``make check-capture`` on the release netlist.
     - open
   * - P7
     - low
     - The tightest enables at the gate's clock-gating setup were estimated at +1.0 to +1.6 ns, and release 1.1's worst setup path ends on a read register of ``u_hist_4``, which the change moves behind a gate.
     - None needed after the layout: over the 63 gates in every mode and corner the worst clock-gating setup is +1.383 ns and hold +0.289 ns, and the worst setup of the chip is +0.710 ns, on the read register of ``u_hist_0``.
     - Sign-off ``slack`` on layout runs 013 and 014 (81 of 81 items).
     - passes
   * - P8
     - low
     - The rule that enables come from ``core_clk`` registers does not fit gates on ``if_clk``.
     - The rule reads: registers of the gate's own clock. The sample FIFO's word gates are on ``if_clk``, with enables from the write pointer and ``smp_rx``, registers of that clock.
     - Documentation only.
     - done
   * - P9
     - low
     - The specification and the unit descriptions named two clock gates, and the SRAM wrappers gained a ``test_mode`` port.
     - Specification section Clocks, the unit descriptions and their port tables updated.
     - Documentation only.
     - done
   * - G1
     - high
     - ``check-floorplan-final`` followed the scan chains only through buffers and inverters, while hold repair puts delay cells on them, so on the trial's final DEF it reported chain 0 broken at ``hold17994`` and chain 1 at ``hold18265``, and every ``make signoff`` would fail it.
     - The check traces chains through ``sg13g2_dlygate*`` cells too, as the hand-off chain list does.
     - ``make check-floorplan-final`` on the release layout (both chains traced, 4,066 and 4,065 flops).
     - passes
   * - G2
     - medium
     - The core sizing from ``FINAL_CELL_AREA`` was not shown to land inside half a point: the trial, sized with 935,000 um2, finished at 916,296 um2 and 51.48%, which the final check fails.
     - ``FINAL_CELL_AREA`` took the trial's 916,300 um2, and the layout built with it was measured. The specification's floorplan section names the setting in place of the growth factor.
     - ``make check-floorplan-final`` on the release layouts (52.34% and 925,322 um2 of cells at release 1.3, 52.45% and 929,114 um2 at release 1.3.1).
     - passes
   * - G3
     - medium
     - The buffers that clock finish puts at soft SRAM inputs were removed or shrunk by the repair that follows (four of ten gone, three down to ``buf_1``), and ``u_hist_5`` ``A_ADDR[5]`` reached 0.541 ns at the slow corner against the macro's 0.595 ns.
     - The buffers are kept from the later repairs, and the threshold is 0.40 ns.
     - Sign-off ``electrical`` on the release layout, and the SRAM input slews of record 016.
     - passes
   * - G4
     - low
     - The plan promised 0.5 ns of advance and hold into the SRAM inputs gaining it. The trial had 0.44 to 0.67 ns at the slow corner and 0.16 to 0.32 ns at the fast one, and SRAM input hold at the fast corner stayed the thinnest on the chip (+0.079 ns).
     - Record 016 gives the advance each SRAM got at both corners and the SRAM input hold of each grade. The plan's text in record 015 is left as it was read.
     - Record 016.
     - done
   * - B1
     - high
     - At 7.407 ns the locked testbench's ``reset_if`` run failed: in trial 9 ``mdm_valid`` rose at the same ``if_clk`` edge as ``smp_ready`` after the interface reset. With the faster core the crossing clear ends before the hold, so the symbol FIFO's pointer stages already show a queued symbol when the hold falls.
     - ``fmt_tx`` pops its first symbol one ``if_clk`` edge after the hold falls.
     - Sign-off ``bench`` of both configurations (17 of 17 items each).
     - passes
   * - B2
     - high
     - On the first layout of the read module, sign-off ``crossings`` failed: the stitcher ended an ``if_clk`` segment, before the lockup latch, on ``u_fmt_tx.u_fifo.wr_gray_stage[3]``, whose next stage it did not see through the synchronous clear's gate.
     - Scan stitching looks through one gate with a single load for a flop's only successor, so such stages stay together.
     - Sign-off ``crossings`` on the release layout.
     - passes
   * - B3
     - medium
     - At release 1.3 the hand-off read-back failed its netlist parasitics item at each corner: ten leaf buffers of the core clock tree drove no load, so extraction wrote no parasitics for their nets. The tree builder had hung them on the SRAMs' ``A_BIST_CLK`` pins, which the clock advance then moved onto its own buffers.
     - The clock script holds ``A_BIST_CLK`` out of the tree with ``A_CLK``, and the flow stops if any buffer drives no load (that check fails on release 1.3's database, naming the ten buffers).
     - ``make check-handoff`` on the release layout.
     - passes
   * - E1
     - medium
     - An ECO that changed nothing would pass every check that the plan named: both ECO configurations hold ``scan_en`` and ``test_mode`` low in their equivalence checks, the frozen goals are upper bounds that an unchanged layout meets, and electrical and settling checks pass with ``SCE`` on ``test_mode``. Only the capture check tells them apart (release 1.3.1's netlist against the patched RTL differed in 14,795 bits in 16 patterns).
     - The plan names the checks that do: ``check-test-enables`` traces every ``SCE`` pin to the ``scan_en`` pad through an even number of inverters and fails at all 63 gates on release 1.3.1's layout; ``check-capture`` on the ECO's netlist against the patched RTL, with every enable seen both ways, and ``check-capture-enable-fails`` for a stuck enable decoder.
     - ``make check-test-enables VARIANT=eco`` and its failing case, ``make check-capture VARIANT=eco``, ``make check-capture-enable-fails`` (record 020).
     - passes
   * - E2
     - medium
     - The RTL patch changed no test, so 10 of the 11 unit benches and the read-register proof's wrapper did not compile against the patched RTL, and ``check-read-gates`` proved the unpatched RTL.
     - ``eco/tests_scan_en.patch`` makes the same port change in the unit benches and the proof, and both run on the patched copy.
     - ``make unit VARIANT=eco`` (11 of 11) and ``make check-read-gates VARIANT=eco`` (three wrappers proved).
     - passes
   * - E3
     - medium
     - The plan said that sign-off's electrical check judges the changed nets, but every sign-off mode holds both trees constant, and the timing engines drop slew and capacitance checks on constant pins.
     - ``check-test-trees`` frees both trees in the capture mode's session and checks slew, capacitance and fanout on each of their pins at the three corners. A slew limit of 0.5 ns must fail.
     - ``make check-test-trees VARIANT=eco`` and its failing case (record 020).
     - passes
   * - E4
     - low
     - The plan counted seven masks. A stream comparison of both releases, fill included, shows Metal1 unchanged, since each new Via1 plate lies inside its cell's Metal1 pin, so the ECO changes six (Via1 to Metal4). Sign-off's frozen check compares the DEF, which has no fill, so it cannot show that.
     - The plan says six masks. ``check-eco-stream`` compares every layer but Via1 to Metal4, fill included; Metal3 alone must differ.
     - ``make check-eco-stream VARIANT=eco`` and its failing case.
     - passes
   * - E5
     - low
     - Five of the 17 ``scan_en`` nets that the plan called leaf nets are inner nets of the tree, which take the five moved inverters ahead of the scan enables below them (worst ``SCE`` arrival 4.62 ns after ``scan_en`` at the slow corner, against the 20 ns window).
     - The plan names 12 leaf and 5 inner nets, and why the inverters need inner nets.
     - ``make check-capture-settling`` at every ``SCE`` pin (record 020).
     - done
   * - E6
     - low
     - The plan said that ``scan_en`` moves at least 20 ns from every edge, but the scan procedure lets it rise 20 ns after the capture edge, when a 25 MHz capture pulse falls. That is harmless at either clock level.
     - The plan's argument is stated for any change outside the latch's setup and hold window at the rising edge.
     - Reading of the specification, section Clock gates in scan test.
     - done
   * - E7
     - low
     - The integration notes, the sign-off notes and comments in the frozen constraints still said that ``test_mode`` forces the gates on.
     - The integration notes' scan section and the sign-off notes describe release 1.4. ``eco/constraints_comments.patch`` changes the two comments in the patched copy of the constraints, whose capture and shift files the ECO's hand-off carries. Release 1.3.1's constraints stay as they are.
     - Reading of the integration notes, section Scan, and of the hand-off's ``inb_chip_capture.sdc`` and ``inb_chip_shift.sdc``.
     - done
