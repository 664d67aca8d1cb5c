Memory BIST with delays and supply currents on release 1.2
==========================================================

This record holds the first runs of ``make check-bist-timed`` and ``make
supply-currents``, on release 1.2 (run 014) at the core periods of both speed
grades, 8.474 ns and 7.407 ns. The netlist, database and sign-off run are
those of run 014, read from its build, and no layout was made. The 135 MHz
grade will be signed off on a new layout, and both targets are meant to be
run on that layout again.

SRAM read delay in the timed runs
---------------------------------

The first timed BIST runs, made by hand with the simulator command of the
check and the sign-off run's slow delays as written, passed at 8.474 ns and at
7.407 ns. Timing of the same layout at 7.407 ns misses on the SRAM read path
(below), so the pass at 7.407 ns was examined. The simulator's summary of the SDF showed 12 path rows left at the
model's default, one for each macro::

   coverage: 51043 of 51055 annotatable instances fully annotated (12 partial, 0 not, 12 path rows at default)

The SRAM Liberty has arcs to ``A_DOUT`` from ``A_CLK`` only, so the SDF
times that path (6.32 to 6.51 ns at the slow corner on ``u_hist_0``) and
leaves the model's path from ``A_BIST_CLK`` at 1.0 ns. The wrappers tie both
clock pins to one net. With one 64x64 macro alone and 6.0 ns on the
``A_CLK`` path, the simulator gave the read data 1.0 ns after the edge, and
6.0 ns once the same row was added for ``A_BIST_CLK``. So every SRAM read of
those runs, functional reads as well, came out 1.0 ns after the clock.

``check-bist-timed`` now copies each ``A_CLK`` to ``A_DOUT`` row to
``A_BIST_CLK`` (416 rows) before the run, and a path row at its default
fails the check. The copy changed neither result nor report count at
8.474 ns and 7.407 ns, because the read path keeps a margin at the nominal
delays. A run at 7.0 ns with the slow delays shows the difference.

.. table:: BIST at the slow corner, before and after the copied rows

   ============ ================== ======================================================
   core period  SDF as written     SDF with the ``A_BIST_CLK`` rows
   ============ ================== ======================================================
   8.474 ns     passes, 13,416     passes, 13,416 reports
                reports
   7.407 ns     passes, 13,527     passes, 13,527 reports
                reports
   7.0 ns       passes, BIST       fails, ``bist_fail`` 17.8 us after ``bist_mode`` in
                294.0 us           group 0, and again in the second BIST
   ============ ================== ======================================================

The timed capture check writes the same SDF and does not copy the rows. Its
macro outputs are masked there, so its compared bits do not rest on them.

Sign-off timing at 7.407 ns
---------------------------

An openroad session on run 014's sign-off database and slow extraction, with
the ``bist`` constraints at a core period of 7.407 ns, gives a worst setup
slack of -0.357 ns from ``u_hist_0.u_mem/A_DOUT[26]`` to
``u_hist_0.dout[26]``. 219 endpoints fail: 193 SRAM read registers, 24
engine registers in ``u_fse_eq`` and ``u_imp_detect``, and the outputs
``bist_done`` (-0.148 ns) and ``bist_fail`` (-0.128 ns) against their 1.0 ns
output budget. Without the clock uncertainty and the 5% derate, the worst
slack is +0.313 ns, at ``u_hist_1.dout[26]``. The timed simulation has
neither, so release 1.2 passes the timed BIST at 7.407 ns, and fails it at
7.0 ns. The check shows function with real delays and is no substitute for
sign-off timing at the grade.

Timed BIST
----------

Each run is the testbench's ``bist`` run, with both BIST runs, traffic before
the first and the ``beats`` case after the second. It took about 5 minutes
on one core, so the March is not shortened. The fault run is
``check-bist-timed-fails``.

.. table:: ``make check-bist-timed`` on run 014

   ========= ====== ====================== ========= ==========================
   period    corner result                 run       timing-check reports
   ========= ====== ====================== ========= ==========================
   8.474 ns  slow   PASS, BIST 356.0 us    256 s     13,416 on 367 instances
   8.474 ns  fast   PASS, BIST 356.0 us    251 s     567,948 on 185 instances
   7.407 ns  slow   PASS, BIST 311.1 us    293 s     13,527 on 378 instances
   7.407 ns  fast   PASS, BIST 311.1 us    290 s     566,887 on 185 instances
   7.407 ns  slow   ``coef-read1-63``:     71 s      6,483 on 324 instances
                    fail in group 3, so
                    the failing case fails
   ========= ====== ====================== ========= ==========================

Every run had all 51,056 cells of the SDF matched, no instance without delays
and no path row at its default. The simulator left 7,716 entries unapplied:
7,664 timing checks and the 52 wires to the bond pads, which have no model.
``bist_done`` and ``bist_fail`` were never unknown at a core edge after
reset. Writing the two SDF files took 25 s.
With one flip-flop's entry removed from the file, a fault run failed on
"1 without, 7 path rows at the model's default".

The timing-check reports were counted and listed, and not judged. Every
report on a macro is against the model's own limit of 1.0 ns, which the SDF
does not replace. At the slow corner and 7.407 ns these are hold checks of
``u_hist_7`` (8,194), ``u_wb_0`` (4,096) and ``u_wb_1`` (24), and 30 setup
checks of ``u_hist_7``, each short by 8 ps. At the fast corner they are
566,513 hold checks on all twelve macros. Of the 1,183 reports on flops and
clock gates at the slow corner, 320 fall in the first 10 ns, while the
resets are held. The other 863 are setup checks of registers that take data
across clocks: 674 on ``write_data``, ``write_addr`` and ``write_chan`` of
``u_hist_ctrl``, which load the sample FIFO's output on every core edge, and
189 on the first stages of synchronizers. None of them was studied
further. A classification of the timed capture check's reports is being
written for ``scripts/check_capture.py``, and these lists can go through it
once it lands.

Supply currents
---------------

``make supply-currents`` ran the ``workload`` and ``bist`` runs without
delays, two at once on four threads each (about 155 s), then the router's
power report for each window at each corner, two at a time. Each grade took
about 4 minutes. The SRAMs are priced per access on both ports. The last
column is the router's own internal power of the macros, from pin
probabilities, which the per-access figure replaces.

.. table:: Busy engine (10 us from 1.2 ms) and memory BIST (20 us from 20 us after ``bist_mode`` rises) on run 014

   ======== ====== ====== ========== ========= ========= ============ ============
   period   window corner core power VDD       pad power SRAMs, per   SRAMs,
                                                         access       router
   ======== ====== ====== ========== ========= ========= ============ ============
   8.474 ns busy   slow   30.1 mW    27.9 mA   1.06 mW   9.0 mW       5.5 mW
   8.474 ns busy   typ    35.9 mW    29.9 mA   1.30 mW   10.8 mW      6.6 mW
   8.474 ns busy   fast   43.8 mW    33.2 mA   1.58 mW   13.7 mW      8.6 mW
   8.474 ns BIST   slow   11.6 mW    10.7 mA   0.03 mW   5.6 mW       8.1 mW
   8.474 ns BIST   typ    14.1 mW    11.7 mA   0.04 mW   6.8 mW       10.3 mW
   8.474 ns BIST   fast   17.1 mW    12.9 mA   0.05 mW   8.5 mW       16.1 mW
   7.407 ns busy   slow   33.4 mW    30.9 mA   2.00 mW   10.4 mW      5.5 mW
   7.407 ns busy   typ    39.7 mW    33.1 mA   2.45 mW   12.4 mW      6.7 mW
   7.407 ns busy   fast   48.6 mW    36.8 mA   2.97 mW   15.8 mW      8.7 mW
   7.407 ns BIST   slow   12.5 mW    11.6 mA   0.03 mW   6.4 mW       8.6 mW
   7.407 ns BIST   typ    15.1 mW    12.6 mA   0.04 mW   7.8 mW       11.0 mW
   7.407 ns BIST   fast   18.5 mW    14.0 mA   0.05 mW   9.7 mW       17.4 mW
   ======== ====== ====== ========== ========= ========= ============ ============

The workload window had 1.36 working-buffer accesses a core cycle at both
periods (1,610 in 1,180 cycles at 8.474 ns, 1,842 in 1,350 at 7.407 ns). The
BIST window had 3,385 and 3,864 BIST accesses and no functional one. Release
1.1 gave 33.4 mW for the busy engine and 22.0 mW for BIST at the slow corner,
on run 007 with the SRAMs from pin probabilities only. The modem port's data
pins changed 130 times in the 7.407 ns busy window against 71 at 8.474 ns,
which nearly doubles the pad figure. The BIST window lies in group 0 at
8.474 ns (about 43 us a group) and may reach into group 1 at 7.407 ns (about
38 us a group). The other groups were not measured.
``make supply-currents-fails`` put the workload window at 200 us, in the
configuration, and failed with no working-buffer access.

Not run
-------

The targets were not run on the new layout, which did not exist yet. The
timing-check reports were not classified. The BIST window covers group 0
only.
