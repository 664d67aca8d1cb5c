Fermo-INB integration notes
===========================

Fermo-INB is one flat chip with its pad ring, 2,577.60 um square, with 76 pads
on the kit's 70 um bond pads: 52 signal pads and 24 supply pads. These notes
give what a board or system needs beside the hand-off views. The functions of
the pins, the port protocols and the ring frame are in the Fermo-INB interface
description. Release 1.3.1 (run 019) is one layout signed off at two speed
grades, with ``core_clk`` at 8.474 ns (118 MHz) and at 7.407 ns (135 MHz) in
the functional and BIST modes. Everything else, the other clocks, the port
budgets, the pins and the scan procedure, is the same at both. Its figures
replace those of the earlier releases wherever this release measured them
again, and a row that keeps an older figure names its run.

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
   ``inb_chip.lef``           abstract with the die size and a pin on every bond pad, on TopMetal2,
                              with ``USE CLOCK`` on the three clock pins
   ``inb_chip.v``             final netlist with scan flip-flops, lockup latches, clock gates, the
                              52 signal pad cells and their bond pads; fill, pad fillers, corners,
                              supply pads and their bond pads are left out
   ``inb_chip_CORNER.lib``    timing model at ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C)
                              and ``fast`` (1.32 V, -40 C), functional mode
   ``inb_chip_CORNER.spef``   sign-off's extraction at each corner
   ``inb_chip_MODE.sdc``      the constraints of ``func``, ``shift``, ``bist`` and ``capture``,
                              self-contained
   ``inb_chip_chains.txt``    both scan chains in shift order, with each element's clock
                              (section Scan)
   ========================== =====================================================================

Each timing model is written in a session of its own with only its corner's
Liberty files loaded, from sign-off's extraction of that corner and the
functional constraints without the board's driving cell. The clock tree
delays are inside the arcs, so the chip's clocks are ideal at its pins. The
model has two arcs for each path, and the one with ``sdf_cond`` carries the
early times. The model writer maps every supply to the core voltage, so the
hand-off script sets ``IOVDD`` in ``voltage_map`` to the value of the kit's
I/O library of the same corner (3.0, 3.3 and 3.6 V). The kit has SRAM Liberty
files at -55 C only for its fast corner, so the fast model and the fast
netlist timing use the SRAMs at -55 C beside the other cells at -40 C.

The netlist links with the kit's standard-cell, I/O and SRAM Liberty files.
Only ``bondpad_70x70`` has no timing view, and the 52 nets from the bond pads
to the pad cells carry no parasitics, as in sign-off. The netlist has the 52
signal ports and no supply port. A supply bond pad sits on a special net,
which the netlist writer would turn into a logic constant on the pad's pin,
so the supply bond pads are left out with their pad cells. The supply pins
(``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``) are in the LEF and the GDS only.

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
                       76 bond pads, and no pin elsewhere; ``USE CLOCK`` on
                       the three clock pins
   netlist, SPEF       cells without a timing view; nets without parasitics;  2 ps
                       counts of scan flip-flops, lockup latches, clock
                       gates, pads and SRAMs against the DEF; the 52 bond
                       pads of signal nets, none on a supply net or a
                       constant; setup and hold slack of the output ports
                       against sign-off
   Liberty             setup and hold slack of eight ports, two for each      20 ps
                       interface, against the netlist timed with sign-off's
                       extraction at the same corner; ``IOVDD`` voltage
                       against the kit's I/O library
   SDC                 each mode read without a warning, three clocks         none
   chain list          every link and clock traced in the netlist; every      exact
                       element placed in the DEF; every scan flip-flop in
                       one chain; a lockup latch at each change of clock
   =================== ====================================================== ============

Sign-off lists the slack of every output port but not the worst path from an
input port. The input ports are therefore compared with the hand-off netlist
timed on sign-off's extraction, which repeats sign-off's output slack to the
picosecond. The model tolerance of 20 ps covers the interpolation of its
tables at the board's 5 pF and driving cell. A model of the wrong corner is
off by nanoseconds. ``make check-handoff-fails`` feeds four bad sets of
views, and each must fail: a LEF with ``smp_ready`` moved by 10 um and
``core_clk`` as a signal pin, the slow model in place of the fast one, a
netlist with a supply bond pad tied to a constant, and a chain list with two
flip-flops of chain 0 swapped and a core flip-flop listed on ``if_clk``.

.. table:: Port slack of run 019 in the functional mode at 118 MHz, in ns (sign-off; Liberty model in parentheses)

   ================ ======================= =======================
   port             setup, slow corner      hold, fast corner
   ================ ======================= =======================
   ``smp_ready``    0.763 (0.758)           1.852 (1.851)
   ``smp_data[0]``  6.424 (6.424)           1.494 (1.494)
   ``mdm_valid``    3.831 (3.827)           2.013 (2.012)
   ``mdm_ready``    5.946 (5.945)           0.305 (0.305)
   ``ring_sdo``     42.931 (42.927)         1.976 (1.974)
   ``ring_sdi``     47.200 (47.199)         0.372 (0.373)
   ``bist_done``    1.134 (1.130)           1.972 (1.971)
   ``bist_fail``    1.116 (1.111)           1.982 (1.981)
   ================ ======================= =======================

At 135 MHz only the ports timed on ``core_clk`` change: ``bist_fail`` has
+0.049 ns and ``bist_done`` +0.067 ns of setup at the slow corner in
sign-off's 135 MHz run. The timing
models are written with the 118 MHz grade's constraints, and the hand-off adds
the 135 MHz grade's functional and BIST constraints to read them with.

The input rows are from the hand-off netlist on sign-off's extraction. The
hold slack of ``mdm_ready`` at the fast corner is the smallest of these
ports; the chip's smallest hold slack (+0.099 ns) is inside the core.

The views of release 1.3.1, written by ``make release`` after both sign-off
runs, pass all 116 items of the read-back, the chain list, the netlist's
parasitics at each corner and both grades' constraints among them, with the
figures above (run record 019). Release 1.3's views failed the parasitics
item, because ten leaf buffers of its clock tree drove no load.

Pins
----

Every input pad is ``sg13g2_IOPadIn`` and every output pad
``sg13g2_IOPadOut16mA``. Budgets are the delays outside the chip, counted
from the rising clock edge at the chip's clock pin. An input changes between
its minimum and its maximum after the edge. An output budget is the time that
the board needs before the next edge, so the chip drives the pin valid within
the period less the budget. Every output is timed for hold against a
minimum output delay of 0 ns, so a board input whose hold time is 0 ns or
less is covered. The hold slack in the port slack table (section Hand-off
views) is the further time by which an output stays valid after the edge at
the fast corner. Sign-off timed every input, the clock pins included, driven
by an ``sg13g2_buf_4`` and every output loaded with 5 pF. That driver gives a
transition of 0.31 ns at the pin at the slow corner, which is the input slew
that sign-off assumed. An input presents 0.244 pF at the slow corner, 0.242 pF
at the typical and 0.240 pF at the fast corner (the pin capacitance of the
timing models).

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
   ``core_clk``       in    north  IOPadIn             clock        118 or 135 MHz
   ``if_clk``         in    north  IOPadIn             clock        50 MHz
   ``ring_clk``       in    north  IOPadIn             clock        10 MHz
   ``core_rst_n``     in    north  IOPadIn             async        at least 1.0 us low
   ``if_rst_n``       in    north  IOPadIn             async        at least 1.0 us low
   ``ring_rst_n``     in    north  IOPadIn             async        at least 1.0 us low
   ``ring_sdi``       in    north  IOPadIn             ``ring_clk`` input 0 to 50 ns (20 ns in shift)
   ``ring_capture``   in    north  IOPadIn             ``ring_clk`` input 0 to 50 ns (20 ns in shift)
   ``ring_update``    in    north  IOPadIn             ``ring_clk`` input 0 to 50 ns (20 ns in shift)
   ``ring_sdo``       out   north  IOPadOut16mA        ``ring_clk`` output 50 ns (20 ns in shift)
   ``test_mode``      in    south  IOPadIn             static       changed only with the clocks stopped
   ``scan_en``        in    south  IOPadIn             static       changed only with the clocks stopped
   ``scan_in[1:0]``   in    south  IOPadIn             ``core_clk`` input 0 to 10 ns, in shift
   ``scan_out[0]``    out   south  IOPadOut16mA        ``core_clk`` output 10 ns, in shift
   ``scan_out[1]``    out   south  IOPadOut16mA        ``ring_clk`` output 10 ns, in shift
   ``bist_mode``      in    south  IOPadIn             async        high for the test, low before reset ends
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

The figures below are estimates from simulated windows on the final netlist,
priced by the router's power report on the final database with sign-off's
extraction and the Liberty files of each corner. The busy-engine and BIST rows
are release 1.3.1's layout at both grades (``make supply-currents`` on run
018's layout B, whose final DEF is run 019's). The peak-workload
rows name their run. The core current is the core power divided by the
corner's core voltage (1.08, 1.20 and 1.32 V). The pad figure is the pad
cells' own power plus the charging of the 5 pF board loads at the corner's I/O
voltage (3.0, 3.3 and 3.6 V).

.. table:: Supply currents

   ============================= ===== ====== ========== ========== ======== =========================================
   condition                     grade corner core power VDD        pads     source
   ============================= ===== ====== ========== ========== ======== =========================================
   peak workload, steady         118   slow   24.97 mW   23.1 mA    3.15 mW  sign-off run 019
   section of 284 us
   same                          135   slow   26.10 mW   24.2 mA    3.26 mW  sign-off run 019, 135 MHz configuration
   same, SRAMs priced per access 118   slow   24.71 mW   22.9 mA    3.15 mW  ``make check-peak-power`` on run 019
   same                          135   slow   26.01 mW   24.1 mA    3.26 mW  ``make check-peak-power GRADE=135``
   same                          118   typ    29.90 mW   24.9 mA    3.88 mW  peak-power script by hand, run 013
   same                          118   fast   36.53 mW   27.7 mA    4.70 mW  peak-power script by hand, run 013
   engine busy, 10 us from       118   slow   29.6 mW    27.4 mA    1.05 mW  ``make supply-currents`` on run 018
   1.2 ms, SRAMs priced per
   access
   same                          118   typ    35.5 mW    29.6 mA    1.29 mW  same
   same                          118   fast   43.6 mW    33.0 mA    1.56 mW  same
   same                          135   slow   33.4 mW    30.9 mA    1.99 mW  ``make supply-currents GRADE=135``
   same                          135   typ    40.0 mW    33.3 mA    2.44 mW  same
   same                          135   fast   49.2 mW    37.2 mA    2.96 mW  same
   memory BIST, groups 0 to 2,   118   slow   11.7 mW    10.8 mA    0.03 mW  ``make supply-currents`` on run 018
   20 us from 10 us into each
   group's march, SRAMs priced
   per access
   same                          118   typ    14.1 mW    11.7 mA    0.04 mW  same
   same                          118   fast   17.4 mW    13.2 mA    0.04 mW  same
   same, group 3                 118   slow   10.8 mW    10.0 mA    0.03 mW  same
   same, groups 4 to 7           118   slow   10.4 mW    9.7 mA     0.03 mW  same
   same, groups 0 to 2           135   slow   13.1 mW    12.1 mA    0.03 mW  ``make supply-currents GRADE=135``
   same                          135   typ    15.9 mW    13.3 mA    0.04 mW  same
   same                          135   fast   19.4 mW    14.7 mA    0.04 mW  same
   same, group 3                 135   slow   12.2 mW    11.3 mA    0.03 mW  same
   same, groups 4 to 7           135   slow   11.8 mW    10.9 mA    0.03 mW  same
   ============================= ===== ====== ========== ========== ======== =========================================

The peak workload is the steady section of the testbench's ``workload``
run, with all eight channels at 2.5 MS/s and impulses. The typical and fast
rows were made by ``scripts/check_peak_power.py`` run by hand with the Liberty
files and sign-off extraction of that corner, which repeats the workload on
the final netlist and prices every SRAM access.

``make supply-currents`` makes the busy-engine and BIST rows at the three
corners for the core period of the speed grade in ``GRADE`` (118 or 135). It runs the testbench's
``workload`` and ``bist`` runs on the final netlist and reads their windows into
the router's power report. The router prices
the SRAMs' clock energy from pin probabilities, so the script takes the
macros' internal power out and puts in the energy of every access that the
window shows, on the functional port and on the BIST port, from the Liberty
table of the corner. The workload window must show at least three
working-buffer accesses for every four core cycles, so that the engine is
busy in it. A first BIST run finds each group's march (43.39 us at 118 MHz,
37.93 us at 135 MHz), and one run for each of the eight groups then dumps its
window. Each window must show BIST accesses on every macro of its group and
on no other, and no functional access. Groups 0 to 3 test a history SRAM with
one of ``u_wb_0``, ``u_wb_1``, ``u_ers`` and ``u_coef``, and groups 4 to 7 a
history SRAM alone. The rows are 20 us averages: in groups 0 to 3 the partner
macro is accessed in runs of up to 512 cycles (981 of the window's 2,360
cycles at 118 MHz), so the current while both macros are accessed in the same
cycle is not shown on its own. Groups of the same kind agree within 0.1 mW,
and each BIST row gives the largest of the groups that it names. The runs were made on run 018's layout B, whose final DEF is run
019's.

The largest figure is the busy engine of the 135 MHz grade at the fast
corner, 37.2 mA, about 6.2 mA for each of the six ``VDD`` pads (118 MHz:
33.0 mA). The largest BIST current is 14.7 mA (135 MHz, fast corner). At the full rate the engine is busy for 1,124 cycles of every
1,510 at 118 MHz and of every 1,728 at 135 MHz, so the board's supply should
carry the busy figure as a steady load. The static drop at the sign-off power
is 1.82 mV (0.17%) at 118 MHz and 1.99 mV (0.18%) at
135 MHz (run 019).

Sign-off does not split the pad power between ``VDD`` and ``IOVDD``. Drawn
wholly from ``IOVDD`` the peak-workload figure is 1.05 mA at the slow corner,
1.17 mA at the typical and 1.31 mA at the fast corner. Most of it is the board
loads of the 15 modem outputs. In the same 284 us window of the workload
they rise 15,237 times (14,968 on ``mdm_data``, 224 on ``mdm_rel``, 24 on
``mdm_valid`` and 21 on ``mdm_chan``), counted in the dump of ``make
check-peak-power`` on run 007. Each rising edge draws the charge of 5 pF at
the I/O voltage from ``IOVDD``, so 53.6 million edges a second give 0.80,
0.89 and 0.97 mA at 3.0, 3.3 and 3.6 V (2.41, 2.92 and 3.48 mW, against
2.43, 2.95 and 3.50 mW of switching power in the pad group). The modem port can send one beat per
``if_clk`` cycle, so each output rises at most 25 million times a second. The
15 outputs then draw at most 5.6, 6.2 and 6.8 mA from ``IOVDD`` at 3.0, 3.3
and 3.6 V, which bounds their share for any traffic.

Clocks
------

The three clocks come from separate sources and need no phase relation. Their
tree delays from the pin to the registers are inside the timing models.

The insertion delay below is the arrival of the rising edge at the clock pins
of the flip-flops and latches of each clock (5,366, 559 and 2,208 pins) and
at the twelve SRAM clock pins, without the constraints' 5% derates. It was
taken in one timing session per corner on the final DEF with sign-off's
extraction of that corner and the functional constraints, by ``make
excerpts`` on run 019. The SRAMs are clocked ahead of their read registers
by the clock advance, so their pins are given apart.

.. table:: Clock insertion delay of run 019, in ns (earliest and latest pin)

   ========================== ========= ============ ============ ============
   clock, pins                period    slow         typical      fast
   ========================== ========= ============ ============ ============
   ``core_clk``, registers    7.407 or  1.729, 2.337 1.090, 1.470 0.727, 0.968
                              8.474 ns
   ``core_clk``, SRAMs        same      1.602, 1.841 1.001, 1.174 0.649, 0.787
   ``if_clk``                 20 ns     1.432, 1.626 0.900, 1.048 0.598, 0.715
   ``ring_clk``               100 ns    1.454, 1.498 0.912, 0.940 0.596, 0.618
   ========================== ========= ============ ============ ============

The constraints take every clock with a 50% duty cycle, and no other duty
cycle was timed. No flip-flop uses the falling edge, and only the two lockup
latches of scan shift are open while their clock is low. The setup
uncertainty (0.25 ns on ``core_clk``, 0.5 ns on ``if_clk`` and ``ring_clk``)
and the hold uncertainty of 50 ps are the whole allowance for the sources'
period jitter, so a source whose jitter exceeds them is outside what sign-off
covered. Sign-off timed the clock pins with the same ``sg13g2_buf_4`` driver
as the other inputs.

In scan shift every clock is driven at 25 MHz from its own pin, all three
from one timing edge of the tester, and memory BIST runs on ``core_clk`` at
the grade's rate.

Throughput
----------

At the full rate of 2.5 MS/s on all eight channels, a block arrives every
1,510 core cycles. A block with three iterations took at most 1,124 cycles in
the testbench's ``workload`` run of sign-off runs 007 and 014, against the
specification's limit of 1,150, so the engine is idle for 25.6% of its time
(23.8% at the limit). The limit holds while consecutive samples of each
channel are at least 400 ns apart (2.5 MS/s). A channel whose samples come
closer together on the sample port stalls its own blocks, because its FIFO
writes go first on its history macro. Its symbols also wait while its next
block runs pass 0.

Resets
------

Each reset is active low, asserts at once and is released through a
two-stage synchronizer of its own clock. The ring's shift register, and
with it ``ring_sdo``, clears at the first ``ring_clk`` edge of a ring reset. All three clocks must run while any
reset is low, and each reset must be held low for at least 1.0 us. A shorter
reset can leave a crossing with one side cleared and the other not.

The resets may be released in any order. Each crossing holds both of its
sides until each sees the other released. While the ring side of the
configuration crossing is held, an update is ignored and sets bit 1042 of the
ring frame, and a capture is ignored too, so the ring keeps the bits shifted
into it. A capture alone therefore cannot show that the hold has ended. The
host must wait 1.0 us after the last release before the first capture or
update. Because a reset of the core alone also holds the ring side, the host
shifts ones into bits 1040 to 1042 before every capture that it uses to poll
the busy bits. An ignored capture then reads as busy, and only a capture that
was taken can show the three bits clear.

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
   number and the commit bit, and update. Every update copies the eight
   configuration words into the shadow, so each of these frames must carry
   them again. Before the next update, wait 2 us, or capture (with the
   marker of section Resets) until bits 1040 and 1041 both read zero.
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
``core_clk`` at the grade's rate (8.474 or 7.407 ns).

#. Raise ``bist_mode`` and keep it high. It passes a two-stage synchronizer,
   so its edge needs no timing relation to any clock.
#. The chip drops ``smp_ready``, finishes the block in work, stops the modem
   port after its current symbol and tests the twelve SRAMs in eight groups
   with March C-. The symbol that the modem port is offering when the stop
   arrives stays offered until the modem has taken both its beats.
   ``mdm_valid`` then stays low until ``core_rst_n``, and the symbols still in
   the symbol FIFO are not sent.
#. ``bist_done`` rises at the end, and ``bist_fail`` is valid with it.
#. For the failing group, capture the ring and read bits 1043 (done), 1044
   (fail) and 1047:1045 (first failing group).
#. Lower ``bist_mode``, then hold ``core_rst_n`` low for at least 1.0 us and
   release it. BIST destroys the stored blocks and coefficients, so the chip
   stays idle with both ports not ready until the core reset. Bring-up then
   goes on from step 4, since the ring still holds the configuration.

``bist_mode`` must be low before ``core_rst_n`` is released. The core reset
clears the ``bist_mode`` synchronizer and the BIST controller's record of the
last level, so a ``bist_mode`` still high at the release is taken as a new
rising edge. BIST then runs again. As after any rising edge of ``bist_mode``,
the sample port closes only once the stop has crossed into the ``if_clk``
domain, so ``smp_ready`` can be high for up to two ``if_clk`` cycles within
about 100 ns of the release, and beats taken then are lost.

In the testbench's ``bist`` run on the final netlist of run 007 (``make
check-bist-netlist``), and again on that of run 013, ``bist_done`` rose
356.0 us after ``bist_mode``. The
March takes about 347 us of that (ten operations on each of 512 words in each
of the eight groups, one core cycle each), independent of traffic. The rest
depends on traffic, because the test starts only when the block in work is
finished (at most 1,124 cycles, 9.5 us) and the formatter's reads from
history are done. That run sent 112 symbols after ``bist_mode`` rose.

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

The chip has two scan chains, from ``scan_in[0]`` to ``scan_out[0]`` and
from ``scan_in[1]`` to ``scan_out[1]``, with 4,065 flip-flops each. Chain 1
passes from the core into the interface and ring domains through two lockup
latches (``scan_lockup_0`` and ``scan_lockup_1``), so the three clocks may be
pulsed together.

#. Hold the three resets high and ``bist_mode`` low.
#. Set ``test_mode`` high. It bypasses the reset synchronizers.
#. Set ``scan_en`` high, which also holds every clock gate on, and pulse all
   three clocks together at 25 MHz, 4,067 times to load both chains. ``scan_in`` changes within 10 ns of the rising
   edge, and ``scan_out`` is valid 10 ns before the next one.
#. For a capture, stop the clocks, set ``scan_en`` low at least 20 ns after
   the last shift edge, and give one rising edge on one clock only, at least
   20 ns after ``scan_en`` fell, with the other two clocks held low. Set
   ``scan_en`` high at least 20 ns after the capture edge and at least 20 ns
   before the first unload edge, and unload as in the previous step. Each
   clock domain is captured in a pattern of its own.

``test_mode``, ``scan_en`` and the resets change only while the clocks are
stopped, at least 20 ns after the last edge and 20 ns before the next. Shift
and capture are sign-off modes (``shift`` and ``capture``, all three clocks at
25 MHz), and the functional paths inside each clock domain are also timed at
their functional clock in ``func``. In ``capture``, ``test_mode`` is high and
``scan_en`` low, and the reset pins reach the flip-flops through the
``test_mode`` bypasses of the reset synchronizers, so their recovery and
removal are timed from the 20 ns window above. A single clock edge per
capture keeps a crossing from launching and capturing in the same pattern,
so paths between two clock domains keep only the bounds of the crossings
(40 ns in this mode). The capture is a slow-speed test, not an at-speed one.

``scan_en`` and ``test_mode`` are held by case analysis in the capture mode,
so ``make check-capture-settling`` times them in a session of its own on the
sign-off run's layout and extraction, with both pins moving 20 ns before the
capture edge and every other constraint of the mode. It also requires
``scan_en`` to reach the ``SCE`` pin of all 63 clock gates and to settle there.

.. table:: Capture timing at the slow and fast corners (ns)

   =================================================== ========= =========
   figure                                              slow      fast
   =================================================== ========= =========
   ``scan_en`` pin to its last scan enable             5.903     2.347
   ``test_mode`` pin to its last reset or gate pin     8.414     3.305
   worst setup, a crossing bound from ``core_rst_n``   +7.044    +14.929
   worst recovery of a reset through its bypass        +11.283   +16.563
   worst hold                                          +0.188    +0.037
   worst removal of a reset through its bypass         +20.217   +19.960
   =================================================== ========= =========

The figures are those of release 1.2's sign-off run (run 014), the same as
those of run 013 on the same layout. On release 1.4's layout (run 021),
``scan_en`` reaches its last scan flip-flop 5.870 ns and its last ``SCE`` pin
4.899 ns after it moves at the slow corner (2.207 and 1.972 ns at the fast
one), so every clock gate's test enable settles 14.645 ns before the capture
edge. ``test_mode`` reaches its last reset pin in 10.378 ns.

The shift of both chains is simulated on the final netlist by ``make
check-scan``. ``make check-capture`` simulates eight random capture patterns
for each clock on the final netlist without delays, following the steps above,
and compares every flip-flop after the edge with the RTL register of its name
from the same state. Further patterns drawn for the clock gates' enables take
each of the 63 enables to 0 and to 1 at its own clock's capture edge, and the
check fails if one is not seen both ways. Flip-flops that read a macro output
are masked. On release 1.4's netlist (run 021) no compared bit differed
(Fermo-INB sign-off notes, section Scan capture). ``make check-capture-timed`` runs the first pattern of
each clock with the sign-off run's delays at the slow and fast corners, and
on the netlists of releases 1.1, 1.2 and 1.4 no bit differed there either. No
pattern generator is installed, so the stuck-at fault coverage of the
patterns is not measured.

In capture each clock gate follows its enable, because the gates take
``scan_en`` on their test enable (Fermo-INB specification, section Clock gates
in scan test). ``scan_en`` must therefore have settled at every gate, as at
every scan flip-flop, before the capture edge, which the 20 ns windows of the
procedure above provide.

The chain order is handed off as ``inb_chip_chains.txt``, which ``make
handoff`` writes from the routed database. After a header line that names the
columns, the file has one line for each element of a chain in shift order,
from the ``scan_in`` pad to the ``scan_out`` pad, with the two lockup latches
of chain 1 in their places. Chain 0 has 4,067 lines and chain 1 4,069.

.. table:: Columns of the chain list

   ============ =================================================================
   column       content
   ============ =================================================================
   ``chain``    0 or 1
   ``position`` 0 at the ``scan_in`` pad, counting every element after it
   ``kind``     ``scan_in``, ``flop``, ``lockup`` or ``scan_out``
   ``instance`` instance name as in the netlist, or the port at either end
   ``clock``    the clock pin that clocks the element (``core_clk``,
                ``if_clk`` or ``ring_clk``), or ``-`` at either end
   ``inverted`` 1 where the link into the element passes an odd number of
                inverters, otherwise 0
   ============ =================================================================

The clock is traced from the element's clock pin back to the clock pad
through the tree's buffers and inverters and the clock gates. A lockup latch
is listed on the clock of the flip-flop before it. No link of the release
layout is inverted. ``make check-handoff`` traces every link and clock of the
list again in the hand-off netlist, each link from the previous element's
``Q`` through buffers and inverters only. It also finds every listed element
placed in the final DEF, a lockup latch at each change of clock and nowhere
else, and every scan flip-flop of the netlist in exactly one chain.

Limitations
-----------

The whole sign-off of release 1.2 ends in SIGNOFF PASS under the release
bars with the four modes and the power goal, as those of releases 1.0 and 1.1
did. The cell count, which is an estimate, is the one target of the
requirements that is not met.

.. table:: Targets not met

   ========================================= ======================= =====================================
   target                                    limit                   result
   ========================================= ======================= =====================================
   cell count                                about 31,000            41,588 logic cells at ``EQ_TAPS`` = 4
   ========================================= ======================= =====================================

Other limitations that a system can see:

* A block's own last symbols, whose windows reach its samples ``257-D`` to
  255, are computed from a partial repair of those samples, since the
  decisions that complete it belong to the channel's next block (Fermo-INB
  specification, section Reconstruction). The next block repairs them.
* An interface reset drops up to 15 samples that history has not stored, and
  each channel's block alignment is then unknown until ``core_rst_n``
  (Fermo-INB specification, section Resets).
* The timing models cover the functional mode only. They leave out path
  exceptions with ``-through`` or ``-to``, so the paths from the reset and
  ``bist_mode`` pins, which the constraints bound to one period of their
  clock, may read tighter than in sign-off. The shift and BIST modes are timed
  from the netlist and SPEF with their SDC.
* Sign-off's equivalence check of the RTL against the netlist rests part of
  its compare points on 20,000 random cycles instead of a proof. The count
  varies from run to run: release 1.2's run left RANDOM of POINTS points to
  random cycles, release 1.0's 564 of 26,379, and another clean build of
  release 1.0's design 415.
* Most scan capture patterns were simulated without delays, and one pattern
  per clock with the delays of the slow and fast corners. Their stuck-at
  fault coverage is not measured, since no pattern generator is installed
  (section Scan).
* Five mutants survive the design's testbench, and no test at the pins can
  catch them. The sign-off's extra bench, with probes bound into the SRAM
  models, catches the BIST mismatch mutant (a faulty macro) and a stopped
  clock on context sample 8 (a sample that no window reads with four taps),
  but a release counts the design's testbench alone. The project's probe
  build catches a symbol FIFO pointer stage left out of the crossing clear,
  which the pop one edge after the hold hides from the modem port. Three
  widen a condition (a pass start in pass 0, a first sample in a stall and an
  erasure map write outside pass 0) in cycles where the units they feed are
  not clocked or the added term is never high, so they change nothing at the
  pins.
* Every current figure is an estimate from a simulated window (section
  Supplies). The BIST figures are 20 us averages in each group's march.
* The kit's fast-corner SRAM Liberty files are at -55 C, so the fast
  figures take the SRAMs 15 C colder than the other cells.
