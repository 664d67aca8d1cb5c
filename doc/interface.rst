Fermo-INB interface
===================

The chip has 52 signal pads and 24 supply pads. Inputs use ``sg13g2_IOPadIn``
and outputs ``sg13g2_IOPadOut16mA``, rated for a 5 pF board load. All timing
is at the pins.

Pins
----

.. table:: Signal pins

   ================== ===== ========= ====== ==========================================
   pin                dir   clock     side   function
   ================== ===== ========= ====== ==========================================
   ``smp_data[11:0]`` in    if_clk    west   sample beat, I or Q, two's complement
   ``smp_chan[2:0]``  in    if_clk    west   channel tag of the beat
   ``smp_valid``      in    if_clk    west   beat offered
   ``smp_ready``      out   if_clk    west   beat taken when high with ``smp_valid``
   ``mdm_data[9:0]``  out   if_clk    east   soft-symbol beat, I or Q, two's complement
   ``mdm_chan[2:0]``  out   if_clk    east   channel tag of the symbol
   ``mdm_rel``        out   if_clk    east   symbol rests on a blanked sample
   ``mdm_valid``      out   if_clk    east   beat offered
   ``mdm_ready``      in    if_clk    east   beat taken when high with ``mdm_valid``
   ``core_clk``       in    -         north  core clock, 118 MHz (135 MHz grade: 135 MHz)
   ``if_clk``         in    -         north  interface clock, 50 MHz
   ``ring_clk``       in    -         north  ring clock, 10 MHz
   ``core_rst_n``     in    async     north  core reset, active low
   ``if_rst_n``       in    async     north  interface reset, active low
   ``ring_rst_n``     in    async     north  ring reset, active low
   ``ring_sdi``       in    ring_clk  north  ring serial data in
   ``ring_capture``   in    ring_clk  north  load the readback image
   ``ring_update``    in    ring_clk  north  update the shadows from the ring
   ``ring_sdo``       out   ring_clk  north  ring serial data out
   ``test_mode``      in    static    south  scan and test mode
   ``scan_en``        in    static    south  scan shift enable
   ``scan_in[1:0]``   in    core_clk  south  scan chain inputs
   ``scan_out[0]``    out   core_clk  south  scan chain 0 output
   ``scan_out[1]``    out   ring_clk  south  scan chain 1 output
   ``bist_mode``      in    async     south  rising edge starts memory BIST
   ``bist_done``      out   core_clk  south  BIST finished
   ``bist_fail``      out   core_clk  south  BIST found a fault, valid with ``bist_done``
   ================== ===== ========= ====== ==========================================

All data pins are sampled and driven on the rising edge of their clock.
Every output except ``scan_out`` is driven straight from a flip-flop. A
static pin changes only while the clocks are stopped. The scan pins are timed
in shift only, with all three clocks at 25 MHz.

.. table:: Pin timing budgets

   ================= ============ =================== =================
   port              clock        input delay min/max output delay max
   ================= ============ =================== =================
   ``smp_*``         ``if_clk``   2.0 / 13.0 ns       13.0 ns
   ``mdm_*``         ``if_clk``   0 / 9.0 ns          9.0 ns
   ``ring_*``        ``ring_clk`` 0 / 50 ns           50 ns
   ================= ============ =================== =================

Sample port
-----------

A beat is taken at a rising edge of ``if_clk`` where ``smp_valid`` and
``smp_ready`` are both high. A sample is two beats, I then Q, carrying the
same channel tag. Channels may interleave at sample boundaries in any order.

``smp_rx`` holds an I beat until the next beat arrives. If the next beat has
the same tag, the two form a sample. If its tag differs, the held beat is an
orphan: it is dropped and counted, and the new beat becomes the held I beat.
Pairing therefore recovers at the first change of tag after a lost beat.

``smp_ready`` is low while ``if_rst_n`` or ``core_rst_n`` is asserted, while
the sample crossing is being reset, while memory BIST runs or has run (once
its stop has passed a two-stage ``if_clk`` synchronizer), and while the sample
FIFO cannot take two more samples (more than 14 of its 16 entries used after
the current cycle). It is driven from a flip-flop beside its pad. Both resets
clear that flip-flop at once, so ``smp_ready`` can fall between clock edges
when a reset asserts. An orphan beat also takes a FIFO entry, which the core
counts and discards.

Modem port
----------

A beat is taken at a rising edge of ``if_clk`` where ``mdm_valid`` and
``mdm_ready`` are both high. A symbol is two beats, the I beat
(``mdm_data = sI``) then the Q beat (``mdm_data = sQ``), both carrying the
symbol's ``mdm_chan`` and ``mdm_rel``. The data pins hold while ``mdm_valid``
is high and ``mdm_ready`` is low. The first beat after any reset is an I beat.
A block's 128 symbols leave in order, and blocks leave in the order in which
they were processed.

``mdm_valid`` is low while ``if_rst_n`` or ``core_rst_n`` is asserted and while
the symbol crossing is being reset. Like ``smp_ready`` it falls at once when a
reset asserts. ``mdm_data``, ``mdm_chan`` and ``mdm_rel`` are not reset and
carry no meaning while ``mdm_valid`` is low. The symbol FIFO holds 8 symbols.

Configuration ring
------------------

The ring is a shift register of 1,096 bits clocked by ``ring_clk``. Bit 0
drives ``ring_sdo``. At each rising edge of ``ring_clk``:

.. table:: Ring actions

   ================ =============== =====================================================
   ``ring_capture`` ``ring_update`` action
   ================ =============== =====================================================
   0                0               shift: bit ``i`` takes bit ``i+1``, bit 1095 takes
                                    ``ring_sdi``
   1                0               load the readback image
   0                1               hold, and update: copy bits 0 to 511 into the
                                    configuration shadow, and bits 512 to 1026 into the
                                    coefficient shadow when bit 1027 is set
   1                1               update as above, and load the readback image
   ================ =============== =====================================================

A frame is therefore shifted in with bit 0 first, and after a capture the
readback image comes out with bit 0 first.

.. table:: Ring frame

   =================== ============================================ =========== ==============================
   bits                field                                        access      readback
   =================== ============================================ =========== ==============================
   64c+63:64c          configuration word of channel c (c = 0..7)   read/write  shadow
   512+64j+63:512+64j  staged coefficient word j (j = 0..7)         read/write  shadow
   1026:1024           coefficient channel                          read/write  shadow
   1027                commit                                       write       0
   1031:1028           reserved                                     write 0     0
   1039:1032           coefficient-valid bits, bit per channel      read        core status
   1040                coefficient commit busy                      read        ring status
   1041                configuration copy busy                      read        ring status
   1042                update ignored since the last capture        read        ring status, cleared by capture
   1043                ``bist_done``                                read        core status
   1044                ``bist_fail``                                read        core status
   1047:1045           first failing BIST group                     read        core status, 0 while bit 1044 is 0
   1063:1048           erased samples, saturating                   read        core status
   1079:1064           clipped samples, saturating                  read        core status
   1087:1080           dropped blocks, saturating                   read        core status
   1095:1088           orphan beats, saturating                     read        core status
   =================== ============================================ =========== ==============================

An update copies the eight configuration words into the ring's shadow and
starts a copy into the core. With commit set, it also copies the staged
coefficients and their channel into the coefficient shadow and starts a
commit. Without commit, the coefficient shadow and bits 512 to 1026 of the
readback stay as they were. An update that arrives while a copy or a commit
is still busy is ignored and sets bit 1042, and so does an update while the
ring side of the crossing is held by a reset. The hold starts at the first
``ring_clk`` edge after ``ring_rst_n`` falls. An update at that edge loads the
shadows, which the reset then clears, but sends no copy or commit to the core.
An update ignored at a capture's own edge shows in the next capture. A
configuration copy finishes within 1 us, and a commit within 2 us.

While the ring side is held, a capture is ignored as well. The ring keeps the
bits shifted into it, and shifting goes on. The ring side is held for up to
1.0 us after the last reset release, and whenever ``core_rst_n`` is asserted.
A capture that was taken shows the ring side's own handshake state in the
busy bits, so bits 1040 and 1041 both clear guarantee that the next update is
taken. The host must therefore either wait 1.0 us after the last reset
release before it captures or updates, or shift ones into bits 1040 to 1042
before the capture. An ignored capture then reads as busy.

Core status reaches the ring through a continuous snapshot handshake and is at
most 1 us old when captured. All counters are cleared by ``core_rst_n``.

The configuration word and the coefficient word are defined in the Fermo-INB
specification, section Per-channel configuration, and section Number formats.

Requests that meet
------------------

.. table:: Outcomes where requests meet

   ===================================================== ==========================================================
   case                                                  outcome
   ===================================================== ==========================================================
   FIFO write, engine access and formatter read on one   FIFO write first, then the engine, then the formatter;
   history macro in one cycle                            the engine stalls for a cycle, the formatter waits
   FIFO write into a half that is not free, or into      the write waits, the FIFO fills, ``smp_ready`` falls
   context words not yet read
   coefficient commit during a setup                     the burst waits for the end of the setup; the block uses
                                                         the old set
   coefficient commit while a block of that channel is   the block keeps the set it loaded at setup
   in its passes
   ``ring_update`` while a copy or a commit is busy      ignored, bit 1042 set
   ``ring_capture`` and ``ring_update`` on one edge      both act; the shadows take the bits shifted in before
                                                         the edge, and the readback image shows the shadows as
                                                         they were before the edge
   ``bist_mode`` rising while a block is processed       the block finishes and its symbols are kept in history
                                                         but not sent; BIST then runs
   ``bist_mode`` high when ``core_rst_n`` is released    taken as a rising edge, because the core reset clears
                                                         the synchronizer; BIST runs again
   a reset while a commit is unfinished                  the channel's coefficient-valid bit is clear
   ===================================================== ==========================================================

Resets
------

Each reset is active low and must be held for at least 1.0 us with all
clocks running. Their effects are in the Fermo-INB specification, section
Resets. No port accepts a transfer while any logic behind it is in reset.
