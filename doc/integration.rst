Fermo-INB integration notes
===========================

Fermo-INB is one flat chip with its pad ring, 2,591.04 um square, with 76 pads
on the kit's 70 um bond pads: 52 signal pads and 24 supply pads. These notes
give what a board or system needs beside the hand-off views. The functions of
the pins, the port protocols and the ring frame are in the Fermo-INB interface
description. Figures come from layout run 007 and its sign-off unless a row
names another source.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the routed
database that sign-off judged, and then reads each one back
(``make check-handoff``).

.. table:: Views

   ========================== =====================================================================
   file                       content
   ========================== =====================================================================
   ``inb_chip.gds``           the sealed and filled layout, identical to the GDS of the sign-off run
   ``inb_chip.lef``           abstract with the die size and a pin on every bond pad, on TopMetal2
   ``inb_chip.v``             final netlist with scan flip-flops, lockup latches, clock gates and
                              pad cells; fill, pad fillers, corners and supply pads are left out
   ``inb_chip_CORNER.lib``    timing model at ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C)
                              and ``fast`` (1.32 V, -40 C), functional mode
   ``inb_chip_CORNER.spef``   sign-off's extraction at each corner
   ``inb_chip_MODE.sdc``      the constraints of ``func``, ``shift`` and ``bist``, self-contained
   ========================== =====================================================================

Each timing model is written in a session of its own with only its corner's
Liberty files loaded, from sign-off's extraction of that corner and the
functional constraints without the board's driving cell. The clock tree
delays are inside the arcs, so the chip's clocks are ideal at its pins. The
model has two arcs for each path, and the one with ``sdf_cond`` carries the
early times. The netlist links with the kit's standard-cell, I/O and SRAM
Liberty files. Only ``bondpad_70x70`` has no timing view, and the 52 nets from
the bond pads to the pad cells carry no parasitics, as in sign-off.

The written SDC files contain the constraint files of each mode in place of
their ``source`` lines, and they end with ``set_propagated_clock``, because
the views describe the routed clock trees.

Read-back check
~~~~~~~~~~~~~~~

``make check-handoff`` reads every view once with the tools of chip
integration and compares it with the final DEF and the sign-off run. KLayout
reads the GDS, OpenROAD the LEF, and OpenSTA the netlist with its SPEF and
SDC and each Liberty model. The model is timed inside a board netlist that
instantiates the chip, with the functional SDC.

.. table:: Read-back comparisons

   =================== ====================================================== ============
   view                compared with                                          tolerance
   =================== ====================================================== ============
   GDS                 one top cell ``inb_chip``; outline against the DEF     1 nm
                       die; SHA-256 against the GDS that sign-off judged
   LEF                 size against the DEF die; the 52 signal pins against   exact
                       the DEF pins; a pin of the right net on each of the
                       76 bond pads, and no pin elsewhere
   netlist, SPEF       cells without a timing view; nets without parasitics;  2 ps
                       counts of scan flip-flops, lockup latches, clock
                       gates, pads and SRAMs against the DEF; setup and hold
                       slack of the output ports against sign-off
   Liberty             setup and hold slack of eight ports, two for each      20 ps
                       interface, against the netlist timed with sign-off's
                       extraction at the same corner
   SDC                 each mode read without a warning, three clocks         none
   =================== ====================================================== ============

Sign-off lists the slack of every output port but not the worst path from an
input port. The input ports are therefore compared with the hand-off netlist
timed on sign-off's extraction, which repeats sign-off's output slack to the
picosecond. The model tolerance of 20 ps covers the interpolation of its
tables at the board's 5 pF and driving cell. A model of the wrong corner is
off by nanoseconds. ``make check-handoff-fails`` feeds a LEF with
``smp_ready`` moved by 10 um and the slow model in place of the fast one, and
both must fail.

.. table:: Port slack of run 007 in the functional mode, in ns (sign-off; Liberty model in parentheses)

   ================ ======================= =======================
   port             setup, slow corner      hold, fast corner
   ================ ======================= =======================
   ``smp_ready``    1.124 (1.120)           1.735 (1.734)
   ``smp_data[0]``  6.186 (6.187)           1.592 (1.592)
   ``mdm_valid``    4.264 (4.258)           1.915 (1.914)
   ``mdm_ready``    7.281 (7.281)           0.154 (0.154)
   ``ring_sdo``     42.934 (42.928)         1.990 (1.988)
   ``ring_sdi``     47.469 (47.469)         0.193 (0.193)
   ``bist_done``    1.201 (1.196)           1.932 (1.931)
   ``bist_fail``    0.753 (0.748)           2.093 (2.092)
   ================ ======================= =======================

The input rows are from the hand-off netlist on sign-off's extraction. The
hold slack of ``mdm_ready`` at the fast corner is the smallest of these
ports; the chip's smallest hold slack (+0.034 ns) is inside the core.

Pins
----

Every input pad is ``sg13g2_IOPadIn`` and every output pad
``sg13g2_IOPadOut16mA``. Budgets are the delays outside the chip, counted
from the rising clock edge at the chip's clock pin. An input changes between
its minimum and its maximum after the edge. An output budget is the time that
the board needs before the next edge, so the chip drives the pin valid within
the period less the budget. Sign-off timed every input driven by an
``sg13g2_buf_4`` and every output loaded with 5 pF. An input pad presents
0.22 pF (slow corner).

.. table:: Signal pins

   ================== ===== ====== =================== ============ ======================================
   pin                dir   side   pad cell            clock        budget
   ================== ===== ====== =================== ============ ======================================
   ``smp_data[11:0]`` in    west   IOPadIn             ``if_clk``   input 2.0 to 13.0 ns
   ``smp_chan[2:0]``  in    west   IOPadIn             ``if_clk``   input 2.0 to 13.0 ns
   ``smp_valid``      in    west   IOPadIn             ``if_clk``   input 2.0 to 13.0 ns
   ``smp_ready``      out   west   IOPadOut16mA        ``if_clk``   output 13.0 ns
   ``mdm_data[9:0]``  out   east   IOPadOut16mA        ``if_clk``   output 9.0 ns
   ``mdm_chan[2:0]``  out   east   IOPadOut16mA        ``if_clk``   output 9.0 ns
   ``mdm_rel``        out   east   IOPadOut16mA        ``if_clk``   output 9.0 ns
   ``mdm_valid``      out   east   IOPadOut16mA        ``if_clk``   output 9.0 ns
   ``mdm_ready``      in    east   IOPadIn             ``if_clk``   input 0 to 9.0 ns
   ``core_clk``       in    north  IOPadIn             clock        118 MHz
   ``if_clk``         in    north  IOPadIn             clock        50 MHz
   ``ring_clk``       in    north  IOPadIn             clock        10 MHz
   ``core_rst_n``     in    north  IOPadIn             async        at least 1.0 us low
   ``if_rst_n``       in    north  IOPadIn             async        at least 1.0 us low
   ``ring_rst_n``     in    north  IOPadIn             async        at least 1.0 us low
   ``ring_sdi``       in    north  IOPadIn             ``ring_clk`` input 0 to 50 ns (20 ns in shift)
   ``ring_capture``   in    north  IOPadIn             ``ring_clk`` input 0 to 50 ns (20 ns in shift)
   ``ring_update``    in    north  IOPadIn             ``ring_clk`` input 0 to 50 ns (20 ns in shift)
   ``ring_sdo``       out   north  IOPadOut16mA        ``ring_clk`` output 50 ns (20 ns in shift)
   ``test_mode``      in    south  IOPadIn             static       held while the clocks run
   ``scan_en``        in    south  IOPadIn             static       held while the clocks run
   ``scan_in[1:0]``   in    south  IOPadIn             shift        input 0 to 10 ns
   ``scan_out[0]``    out   south  IOPadOut16mA        ``core_clk`` output 10 ns, in shift
   ``scan_out[1]``    out   south  IOPadOut16mA        ``ring_clk`` output 10 ns, in shift
   ``bist_mode``      in    south  IOPadIn             async        level held for the whole test
   ``bist_done``      out   south  IOPadOut16mA        ``core_clk`` output 1.0 ns
   ``bist_fail``      out   south  IOPadOut16mA        ``core_clk`` output 1.0 ns
   ================== ===== ====== =================== ============ ======================================

The output pads drive 16 mA into a 5 pF board load. That is above the
maximum capacitance of their Liberty view (2.1 pF in the slow model), though
inside their delay tables, so a timing tool will flag every output for
capacitance. Sign-off accepts this for the pad pins only.

Supplies
--------

.. table:: Supply pads

   ========= ===== ================ ============================ ====================================
   net       pads  pad cell         sides                        use
   ========= ===== ================ ============================ ====================================
   ``VDD``   6     ``IOPadVdd``     north 2, south 2, east, west core, 1.2 V nominal
   ``VSS``   6     ``IOPadVss``     north 2, south 2, east, west core ground
   ``IOVDD`` 6     ``IOPadIOVdd``   north 3, south 2, east       pad ring, 3.3 V nominal
   ``IOVSS`` 6     ``IOPadIOVss``   north 2, south 3, east       pad ring ground
   ========= ===== ================ ============================ ====================================

All 24 pads must be bonded. The bond pad of each is a pin of its net in the
LEF.

.. table:: Supply currents at the slow corner (1.08 V core, 3.0 V pads)

   ============================== ============ ============== =============================== ==========================
   condition                      core power   core current   pads                            source
   ============================== ============ ============== =============================== ==========================
   peak workload, steady section  35.21 mW     32.6 mA        3.16 mW                         sign-off run 007
   same, SRAMs priced per access  32.31 mW     29.9 mA        3.16 mW                         ``make check-peak-power``
                                                                                              on run 007
   engine busy for 10 us          36.4 mW      33.7 mA        1.04 mW                         run 004, Fermo-INB
                                                                                              sign-off notes
   ============================== ============ ============== =============================== ==========================

The core current is shared by the six ``VDD`` pads, about 5.6 mA each at the
busy figure. Sign-off does not split the pads' 3.16 mW between the supplies.
Drawn wholly from ``IOVDD`` at 3.0 V it is 1.05 mA. The static drop at the
sign-off power is 2.01 mV (0.19%). The engine works in bursts of about 60 us,
so the busy figure is a steady load for the board's supply.

Memory BIST draws 27.5 mW against 42.3 mW for the workload in the same
estimate at the typical corner (``make check-bist-netlist`` on run 007, from
20 us windows with the SRAMs' typical power tables). At 1.2 V that is 22.9 mA
during BIST against 35.3 mA for the workload.

Clocks
------

The three clocks come from separate sources and need no phase relation. Their
tree delays from the pin to the registers are inside the timing models.

.. table:: Clocks and their mean insertion delay (sign-off run 007)

   ============ ========= ======== ======== ========
   clock        period    slow     typical  fast
   ============ ========= ======== ======== ========
   ``core_clk`` 8.474 ns  1.70 ns  1.09 ns  0.73 ns
   ``if_clk``   20 ns     1.24 ns  0.82 ns  0.57 ns
   ``ring_clk`` 100 ns    1.25 ns  0.82 ns  0.57 ns
   ============ ========= ======== ======== ========

In scan shift every clock is driven at 25 MHz from its own pin, all three
from one timing edge of the tester, and memory
BIST runs on ``core_clk`` at 118 MHz.

Resets
------

Each reset is active low, asserts at once and is released through a
two-stage synchronizer of its own clock. All three clocks must run while any
reset is low, and each reset must be held low for at least 1.0 us. A shorter
reset can leave a crossing with one side cleared and the other not.

The resets may be released in any order. Each crossing holds both of its
sides until each sees the other released. While the ring side of the
configuration crossing is still held, an update is ignored and sets bit 1042
of the ring frame. The host must therefore wait 1.0 us after the last
release before the first update, or capture and read bits 1040 to 1042.

The converter on the sample port and the modem on the modem port must reset
their beat counters whenever ``if_rst_n`` or ``core_rst_n`` is asserted. After
either reset the chip expects an I beat first on the sample port and sends an
I beat first on the modem port. A partner that keeps its beat phase through a
reset of the chip pairs every later I beat with the wrong Q beat, and the
channel tags cannot show it within a block. The effect of each reset alone is
in the Fermo-INB specification, section Resets.

Bring-up
--------

#. Start the three clocks, with ``test_mode``, ``scan_en`` and ``bist_mode``
   low.
#. Hold the three resets low for at least 1.0 us, release them and wait
   1.0 us.
#. Shift in a ring frame with the eight configuration words and update.
#. For each channel, shift in its eight coefficient words with the channel
   number and the commit bit, and update. Wait until the commit-busy bit
   reads zero, or 2 us, before the next update.
#. Start the sample stream.

A channel whose coefficients were never committed has its blocks dropped. The
dropped-block counter shows this. After ``core_rst_n`` the configuration is
copied again from the ring, but the coefficients are lost and must be
committed again. After ``ring_rst_n`` the core keeps running with its
configuration and coefficients. The ring's shadow is zero, so the next update
must carry the full configuration again.

The ring frame, its actions and its status bits are in the Fermo-INB
interface description, section Configuration ring.

Memory BIST
-----------

BIST runs in functional mode, with ``test_mode`` and ``scan_en`` low and
``core_clk`` at 118 MHz.

#. Raise ``bist_mode`` and keep it high. It passes a two-stage synchronizer,
   so its edge needs no timing relation to any clock.
#. The chip drops ``smp_ready``, finishes the block in work, stops the modem
   port after its current symbol and tests the twelve SRAMs in eight groups
   with March C-.
#. ``bist_done`` rises at the end, and ``bist_fail`` is valid with it. In the
   testbench's ``bist`` run on the text, ``bist_done`` rose 356 us after
   ``bist_mode``.
#. For the failing group, capture the ring and read bits 1043 (done), 1044
   (fail) and 1047:1045 (first failing group).
#. Assert ``core_rst_n``. BIST destroys the stored blocks and coefficients,
   so the chip stays idle with both ports not ready until then, and bring-up
   starts again from the coefficients.

.. table:: BIST groups

   ====== ===============================
   group  SRAMs
   ====== ===============================
   0      ``u_hist_0``, ``u_wb_0``
   1      ``u_hist_1``, ``u_wb_1``
   2      ``u_hist_2``, ``u_ers``
   3      ``u_hist_3``, ``u_coef``
   4 to 7 ``u_hist_4`` to ``u_hist_7``
   ====== ===============================

Scan
----

The chip has two scan chains, from ``scan_in[0]`` to ``scan_out[0]`` with
4,060 flip-flops and from ``scan_in[1]`` to ``scan_out[1]`` with 4,058
flip-flops. Chain 1 passes from the core into the interface and ring domains
through two lockup latches (``scan_lockup_0`` and ``scan_lockup_1``), so the
three clocks may be pulsed together.

#. Hold the three resets high and ``bist_mode`` low.
#. Set ``test_mode`` high. It forces the clock gates on and bypasses the reset
   synchronizers.
#. Set ``scan_en`` high and pulse all three clocks together at 25 MHz, 4,060
   times to load both chains. ``scan_in`` changes within 10 ns of the rising
   edge, and ``scan_out`` is valid 10 ns before the next one.
#. For a capture, set ``scan_en`` low for one clock pulse, then unload as in
   the previous step.

``test_mode`` and ``scan_en`` must be static while the clocks run. The shift
of both chains was simulated on the final netlist of run 007
(``make check-scan``), and no capture pattern has been run.

Limitations
-----------

The whole sign-off of layout run 007 ends in SIGNOFF PASS. The only target
that is not met is the cell count, which is an estimate.

.. table:: Targets not met

   ========================================= ======================= =====================================
   target                                    limit                   result
   ========================================= ======================= =====================================
   cell count                                about 31,000            45,285 logic cells at ``EQ_TAPS`` = 4
   ========================================= ======================= =====================================

Other limitations that a system can see:

* A block's own last symbols, whose windows reach its samples ``257-D`` to
  255, are computed from a partial repair of those samples, since the
  decisions that complete it belong to the channel's next block (Fermo-INB
  specification, section Reconstruction). The next block repairs them.
* An interface reset drops a sample whose Q beat the port took at the last
  ``if_clk`` edge before it, and the channel's later samples move up one word
  (Fermo-INB specification, section Resets).
* The timing models cover the functional mode only. They leave out path
  exceptions with ``-through`` or ``-to``, so the paths from the reset and
  ``bist_mode`` pins, which the constraints bound to one period of their
  clock, may read tighter than in sign-off. The shift and BIST modes are timed
  from the netlist and SPEF with their SDC.
* The BIST current is an estimate at the typical corner.
