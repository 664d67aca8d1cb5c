Reset races on release 1.4
==========================

This record holds the first runs of ``make check-reset-race`` and its
companions on release 1.4, the ECO on release 1.3.1's layout. The layout was
built by ``make gds`` and ``make eco`` from commit fd3e42c in another build
folder and read from there. No layout was made. The final netlist was written
from the ECO's database by ``scripts/write_netlist.tcl``, and a sign-off run
of the extraction alone gave the database and parasitics from which the
delays of each corner were written, as for the timed BIST::

   signoff run signoff/inb_chip.toml --only parasitics -D build=BUILD -D variant=eco \
     --out build/signoff/parasitics_eco
   make check-reset-race VARIANT=eco SIGNOFF_RUN=build/signoff/parasitics_eco \
     FINAL_NETLIST=build/eco14/final_netlist.v

The tests are those of commit 8191637, and ``race_fifo`` ran at 4f3f8f7,
whose ``race_fifo`` is the same. Both fail on release 1.4, as they must before
the mend of the two reset races.

Spread of the delays
--------------------

``make check-reset-race-windows`` (24 s for both corners) gives the offsets
of a reset pin's fall from the clock pin's edge over which the reset reaches
the registers that load at that edge:

.. table:: Spread of the delays from the reset pins on release 1.4

   ================================ ================== ==================
   registers                        slow               fast
   ================================ ================== ==================
   FIFO word gates, write pointers  -5.906 to -3.741   -2.079 to -1.387
   ring toggles                     -4.570 to -2.545   -1.753 to -0.989
   ring shadows                     -12.486 to -1.899  -4.734 to -0.743
   ================================ ================== ==================

The reset pad and the buffers of the reset tree take about 2.6 ns at the slow
corner before the reset synchronizers, and ``wr_take`` falls first through
``smp_rx.held_valid``. The FIFO's word gates are clocked 0.81 ns after the
``if_clk`` pin at the slow corner and 0.38 ns at the fast one, the write
pointers 1.31 ns and 0.58 ns. Every window holds its spread with 0.3 ns to
spare, and ``check-reset-race-windows-fails`` failed as it must.

Results
-------

The four simulations ran at once on a machine that other runs loaded up to a
load average of 36 on 15 cores, so the times are longer than on an idle one.

.. table:: make check-reset-race on release 1.4

   ========= ====== ====================== ====== ======== ======= =========================================
   test      corner offsets                trials failures time    outcome
   ========= ====== ====================== ====== ======== ======= =========================================
   race_fifo slow   -6.5 to -3.0 ns, 3 ps  1,167  43       1170 s  FAIL, Gray pointer torn
   race_fifo fast   -2.5 to -1.0 ns, 1 ps  1,501  49       1492 s  FAIL, Gray pointer torn
   race_ring slow   -5.0 to -1.5 ns, 30 ps 117    14       1838 s  FAIL, configuration neither frame
   race_ring fast   -2.2 to -0.3 ns, 15 ps 127    13       1904 s  FAIL, configuration neither frame
   ========= ====== ====================== ====== ======== ======= =========================================

Every trial met the push or update it aimed at. Every cell took its delays,
and no instance or path row was left without them (the 12 SRAM macros are
annotated in part, as in the timed BIST).

Sample FIFO
~~~~~~~~~~~

.. table:: race_fifo trials by what the push edge did

   ============================================ ============ ============
   word n's clock gate and the Gray pointer     slow         fast
   ============================================ ============ ============
   no pulse, pointer kept                       777, to      949, to
                                                -4.007 ns    -1.477 ns
   pulse, pointer kept (sample dropped)         133          129
   pulse, pointer moved by one                  214, from    374, from
                                                -3.791 ns    -1.441 ns
   pulse, pointer moved by 2 to 14              43           49
   no pulse, pointer moved                      0            0
   ============================================ ============ ============

The failing trials lie from -3.806 to -3.518 ns at the slow corner and from
-1.428 to -1.326 ns at the fast one, where the reset reaches the pointer
flops inside their setup and hold window. Their inputs change at different
times, so some bits take the new pointer and others keep the old one::

   BENCH FAIL at 2014362.3 ns: race_fifo trial 898: at offset -3806 ps the Gray write pointer went from 18 to 29
   BENCH FAIL at 2016422.3 ns: race_fifo trial 899: at offset -3803 ps the Gray write pointer went from 19 to 27
   BENCH FAIL at 2404602.3 ns: race_fifo trial 1072: at offset -1428 ps the Gray write pointer went from 16 to 31
   race_fifo: 1167 trials from -6500 to -3000 ps by 3 ps: word written and Gray pointer moved 214, neither 777,
     Gray pointer moved over an unwritten word 0, word written and Gray pointer kept 133,
     Gray pointer neither kept nor moved by one 43
   race_fifo: 0 samples written twice, 0 writes of values the port did not take

The binary pointer tore in 91 and 108 trials. No history write failed. A
pointer that moved over a word whose gate stayed closed did not occur at the
nominal delays of either corner, because the pointer
flops are clocked later than the word gates, so every reset that closed word
n's gate also kept the pointer, with 0.20 ns (slow) and 36 ps (fast) between
the last closed gate and the first moved pointer. A torn pointer did not
reach history either, because the core's hold arrives at most one core edge
after ``wr_gray_seen`` shows the new pointer, and the one word that the core
popped in that edge had been written. The torn Gray pointer is a fault of the
crossing in its own right, and it is what fails ``race_fifo`` on release 1.4.

Ring
~~~~

In 113 of the slow trials and 104 of the fast ones the shadows took part of
the new frame and zeros elsewhere. Most such trials kept the old
configuration, because the copy's toggle did not move or the core's hold
came first. In 14 and 13 trials the core copied a torn shadow and kept it
after the reset::

   BENCH FAIL at 1351466.1 ns: race_ring trial 92: at offset -2240 ps the core's configuration after ring_rst_n is neither frame, 476 bits from the new, 12 from the old
   BENCH FAIL at 1551041.1 ns: race_ring trial 107: at offset -1790 ps the core's configuration after ring_rst_n is neither frame, 485 bits from the new, 9 from the old
   BENCH FAIL at 1284941.1 ns: race_ring trial 87: at offset -895 ps the core's configuration after ring_rst_n is neither frame, 477 bits from the new, 11 from the old
   race_ring: 117 trials from -5000 to -1500 ps by 30 ps: old frame kept 97, new frame taken 6, neither 14,
     shadows torn 113, trials that missed their update 0
   race_ring: 127 trials from -2200 to -300 ps by 15 ps: old frame kept 87, new frame taken 27, neither 13,
     shadows torn 104, trials that missed their update 0

The failing trials lie from -2.24 to -1.76 ns at the slow corner, 14 of the
17 trials there, and from -0.895 to -0.715 ns at the fast one, all 13 trials
there. Below them the copy's toggle keeps its value or the core's hold comes
before the copy, as in the three slow trials of that range that passed.
Above them the shadows take every bit of the frame that the core keeps.

A first run without the idle ring cycles before each shift met the core clock
at two phases only, since a trial of 13.105 us moves it by about half a
period, and failed 11 slow trials in the same range, from -2.27 ns on.

Failing cases
-------------

``make check-reset-race-fails`` passed in 201 s: with FIFO word 5's gate on
word 4's enable, ``race_fifo`` failed with

::

   race_fifo trial 0: history 4 word 1 written with sample 0078da69 a second time at 1714.346 ns

and with the copy's gate held on, ``race_ring`` failed with

::

   race_ring trial 0: at offset -13000 ps the core's configuration after ring_rst_n is neither frame, 288 bits from the new, 200 from the old

What was not checked
--------------------

The runs use the nominal delays of each corner, without the 5% derate, so
the 36 ps between the last closed word gate and the first moved pointer at
the fast corner is not a margin that sign-off timing would grant. The ring's
trials are 30 ps and 15 ps apart, far coarser than the FIFO's. The timing
checks of the models report and do not stop the runs, and their reports
were not judged. The mend's layout has not been run.
