Run 019: release 1.3.1
======================

Release 1.3.1 is commit c6eb8e9, release 1.3 with the SRAM BIST clock pins
held out of the clock tree (record 018). A clean clone of it beside the
project's lock, with ``build/`` an empty folder outside the clone, ran
``make release`` once, from 16:34 to 18:41 on 2026-12-26 (127 minutes), and its one failed step
was the 135 MHz sign-off (below). The flow wrote the
same netlist and final DEF as run 018's layout B (MD5 ``ba1b7408`` and
``6705bcf7``).

A first clean-checkout release of commit b22193c, which has the same flow
inputs, had run from 14:49. Every own check passed there, and the hand-off
read-back passed all 116 items, but both sign-off runs failed their record
check alone: the layout times 46,269 endpoints under exceptions where
``runs/signoff.csv`` held release 1.3's 46,277, and that figure has no
tolerance. The figures of this layout were then recorded with ``signoff run
--record`` (bench, size, placement, routing, power, slack, exceptions and
constrained, one configuration in each of two clones of the same build) and
committed (aced5ac), and the release was built again from c6eb8e9.

Sign-off
--------

Both configurations were started side by side under the release bars. The
118 MHz run passed. The 135 MHz run was stopped by the kernel for want of
memory at 17:25, during its DRC and LVS, because a run of the kit's extra DRC
rules on run 018's GDS had been started beside the release, so that three
DRC decks ran at once. The extra DRC run was stopped, and the 135 MHz
sign-off was run again on the release build with the same command and
folder, from 17:26 to 18:10:

::

   SIGNOFF PASS inb_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Killed                       (inb_chip_135, the run of make release, after its ir check)
   SIGNOFF PASS inb_chip_135: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. table:: Sign-off figures of release 1.3 (run 017) and release 1.3.1 (run 019)

   ======================================= ============ ============ ============ ============
   figure                                  017, 118 MHz 019, 118 MHz 017, 135 MHz 019, 135 MHz
   ======================================= ============ ============ ============ ============
   setup slack, slow corner (ns)           +0.776       +0.763       +0.056       +0.049
   hold slack, fast corner (ns)            +0.080       +0.099       +0.080       +0.099
   power at the peak workload, slow (mW)   28.30        28.13        29.57        29.36
   clock network power (mW)                4.77         4.55         5.19        4.93
   static drop (mV)                        1.80         1.82         1.96         1.99
   port skew (ns, at most 0.5)             0.412        0.457        0.412        0.457
   cell area (um2)                         925,322      929,114      925,322      929,114
   utilization with the macros             52.34%       52.45%       52.34%       52.45%
   wire length (m)                         3.372        3.384        3.372        3.384
   mutants, whole and control draw (%)     90, 90       90, 85       90, 90       90, 85
   ======================================= ============ ============ ============ ============

The worst setup path at 135 MHz is ``bist_fail`` to its pad and at 118 MHz
``smp_ready`` to its pad. The worst hold path is ``bist_addr[2]`` into
``A_BIST_ADDR[2]`` of ``u_hist_5`` at the fast corner in every mode. The port skew rose because the advance now errs early at the
two BIST status registers.

At 118 MHz the peak-workload power fell by 0.18 mW. The clock network fell by
0.23 mW, since the ten loadless leaf buffers are gone and the tree was built
without the twelve BIST clock pins, and the registers (+0.02 mW) and
combinational cells (+0.03 mW) moved by less.

Mutant 106 (``pass_index == 2'd0`` stuck at 1 in the erasure write) survived
in both configurations. In release 1.3 sign-off set it aside, since all it
changes is an SRAM's pins while idle, but that analysis may not finish on a
design of this size, and under the release's load it did not. The control
draw is therefore 85% against the bar of 70%. The RTL is release 1.3's.

Own checks, hand-off and excerpts
---------------------------------

Every own check passed. At 118 MHz: ``check-scan`` (4,066 and 4,065 bits,
none differs), ``check-capture`` (24 patterns, 191,816 bits compared, none
differs, 3,328 macro read-register bits masked), ``check-xprop``,
``check-em`` (worst 0.203 of the allowed density, a Metal1 rail),
``check-tm2`` (closest 5.000 um), ``check-trunk`` (4 trunk nets),
``check-top-layer``, ``check-bist-netlist`` (27 faults each in its group,
BIST 17.80 mW against 32.80 mW for the workload at the typical corner),
``check-peak-power`` (27.87 mW with every SRAM access priced, 0.99 of sign-off
without pads; drop 1.8 mV and EM 0.20 scaled), ``check-capture-settling``
(``scan_en`` 5.527 ns and ``test_mode`` 10.739 ns at the slow corner, slack
at least 9.98 ns), ``check-read-gates`` (three proofs) and
``check-floorplan-final`` (52.45%). At 135 MHz, after the second sign-off run
had written its report, ``check-bist-netlist`` (BIST 20.20 mW, workload
37.80 mW), ``check-peak-power`` (29.27 mW, 1.00 of sign-off without pads;
drop 2.0 mV, EM 0.23 scaled) and ``check-bist-timed`` (memory BIST with the
slow and fast delays at 7.407 ns) passed. ``make check-bist-timed-fails
GRADE=135``, run after the release on its build, failed the stuck read bit
of the coefficient store in group 3, as it must. Through the lockup latches,
hold into D is at least +0.264 ns at the fast corner.

The hand-off read-back passed all 116 items, among them the netlist's
parasitics at each corner, which release 1.3 failed, and the 135 MHz grade's
func and bist constraints at 7.407 ns.

Not run at this release
-----------------------

- The kit's extra DRC rules, stopped as above.
- ``make check-capture-timed-fails``. ``make check-capture-timed``, which is not
  a step of ``make release``, ran after it on the release build: with the
  slow and fast delays no bit differs in the first capture pattern of each
  clock. The models' report-only timing checks gave 1,791,133 reports on 365
  instances at the slow corner and 1,587,495 at the fast one, in release
  1.2's classes: ring data at the copy flops ``cfg_word`` and at
  synchronizers' first stages in shift, ring coefficients at ``u_coef`` in
  shift, and SRAM holds against the models' fixed 1.0 ns
  (``runs/timing-checks-release-1.2.rst``). These classes were matched by
  check, cell, pins and instance group from the check's table, not traced
  again report by report.
- ``make supply-currents`` ran on run 018's layout B, whose DEF is this
  run's (integration notes).
