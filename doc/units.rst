Fermo-INB unit boundaries
=========================

This is the reference for the signals between units. All units in the core
domain use ``core_clk`` and the core reset from ``inb_reset_sync``. A signal
called a pulse is high for one cycle. Buses of several words put word ``j``
at bits ``[W*j+W-1 : W*j]``.

Hierarchy
---------

::

   inb_chip                    pads (u_pad_*), u_core
     inb_core
       u_rst_core, u_rst_if, u_rst_ring     inb_reset_sync
       u_xr_if, u_xr_ring                   inb_xreset (if-core, ring-core)
       u_smp_rx, u_smp_fifo, u_hist_ctrl, u_fmt_tx, u_cfg_ring, u_mbist
       u_blk_sched                          engine, holds:
         u_imp_detect, u_blanker, u_fse_eq, u_slicer, u_recon
         u_detect_gate, u_pass_gate         inb_clock_gate (unit clocks)
         u_take_gate, g_coef_word[0..7],
         g_context_slot[0..13]              inb_clock_gate (register banks)
       u_hist_0 .. u_hist_7                 inb_sram_512x32 (macro u_mem inside)
       u_wb_0, u_wb_1, u_ers                inb_sram_256x32
       u_coef                               inb_sram_64x64
         u_read                             inb_sram_read (in each wrapper)

The parameter ``EQ_TAPS`` (default 6) is declared on ``inb_chip`` and passed
down to ``inb_core``, ``blk_sched`` and ``fse_eq``.

Memory wrappers
---------------

``inb_sram_512x32``, ``inb_sram_256x32`` and ``inb_sram_64x64`` each hold one
macro named ``u_mem`` and one read module ``inb_sram_read`` named ``u_read``.
``A_BM`` and ``A_BIST_BM`` are tied to ones, ``A_DLY`` to one, and
``A_BIST_CLK`` to ``clk``.

The macro output changes only after an edge at which the macro is enabled and
reads, on the functional port or, while ``bist_en`` is high, on the BIST port.
In ``u_read`` the register ``macro_read`` records that condition, and the read
register ``dout`` is clocked through the gate ``u_gate`` only in the following
cycle. It therefore holds in every cycle the word that a register loading
``A_DOUT`` on every edge would hold. Synthesis keeps these names, such as
``u_core.u_hist_0.u_read.macro_read``, ``u_core.u_hist_0.u_read.dout[31:0]``
and the gate cell ``u_core.u_hist_0.u_read.u_gate.u_gate``.

.. table:: Wrapper ports (AW address bits, DW data bits)

   ============== ===== ====== ===================================================
   port           dir   width  function
   ============== ===== ====== ===================================================
   ``clk``        in    1      core clock
   ``rst_n``      in    1      synchronized core reset; the ``A_BIST_EN`` rule is not asserted while low
   ``men``        in    1      functional access
   ``wen``        in    1      write
   ``ren``        in    1      read
   ``addr``       in    AW     word address
   ``din``        in    DW     write data
   ``dout``       out   DW     read data register, loads ``A_DOUT`` in the cycle after each read
   ``func_off``   in    1      forces the functional ``A_MEN`` low (from ``mbist``)
   ``scan_en``    in    1      forces the read register's clock gate on in scan shift
   ``bist_en``    in    1      ``A_BIST_EN``
   ``bist_men``   in    1      ``A_BIST_MEN``
   ``bist_wen``   in    1      ``A_BIST_WEN``
   ``bist_ren``   in    1      ``A_BIST_REN``
   ``bist_addr``  in    AW     ``A_BIST_ADDR``
   ``bist_din``   in    DW     ``A_BIST_DIN``
   ============== ===== ====== ===================================================

The macro's output holds after a read until the next read, and a write
without ``ren`` does not change it. A request presented on the wrapper's
inputs in cycle ``t`` is sampled at the edge that ends cycle ``t``, and its
read data is in ``dout`` throughout cycle ``t+2``. Callers drive ``men``,
``wen``, ``ren``, ``addr`` and ``din`` from flip-flops or through one
multiplexer from flip-flops.

History controller
------------------

.. table:: ``hist_ctrl`` ports

   ===================== ===== ====== ===============================================================
   port                  dir   width  function
   ===================== ===== ====== ===============================================================
   ``fifo_valid``        in    1      sample FIFO has an entry at its head
   ``fifo_data``         in    28     ``[27]`` orphan, ``[26:24]`` channel, ``[23:12]`` I, ``[11:0]`` Q
   ``fifo_pop``          out   1      pulse: head entry taken
   ``intake_stop``       in    1      from ``mbist``: take no more FIFO entries
   ``orphan_inc``        out   1      pulse: an orphan entry was taken and discarded
   ``blk_avail``         out   1      a block is queued
   ``blk_chan``          out   3      channel of the head block
   ``blk_half``          out   1      half of the head block
   ``blk_ctx_valid``     out   1      the head block's channel has a valid context in the other half
   ``blk_take``          in    1      pulse: the engine takes the head block (half becomes BUSY)
   ``blk_ctx_read``      in    1      pulse: the engine has read the context of the block in work
   ``blk_done``          in    1      pulse: last pass finished, half becomes UNSENT, context valid
   ``blk_drop``          in    1      pulse: block dropped, half becomes FREE, context invalid
   ``hist_wr_soon``      out   8      bit c in cycle t: the FIFO writes history macro c in cycle t+1
   ``eng_req``           in    1      engine access to macro ``eng_chan``
   ``eng_chan``          in    3      channel (macro) of the engine access
   ``eng_we``            in    1      write, else read
   ``eng_addr``          in    9      ``[8]`` half, ``[7:0]`` word
   ``eng_wdata``         in    32     write data
   ``eng_rdata``         out   32     ``dout`` of macro ``eng_chan`` as requested two cycles before
   ``tx_avail``          out   1      an UNSENT block waits for the formatter
   ``tx_chan``           out   3      its channel
   ``tx_half``           out   1      its half
   ``tx_req``            in    1      formatter read of word ``tx_addr`` of that block
   ``tx_addr``           in    7      symbol index
   ``tx_gnt``            out   1      the read is served in this cycle
   ``tx_rdata``          out   32     ``dout`` of macro ``tx_chan`` as granted two cycles before
   ``tx_done``           in    1      pulse: symbol 127 read, half becomes FREE
   ``hist_*``            both  -      to and from the eight history wrappers
   ===================== ===== ====== ===============================================================

The engine never presents ``eng_req`` for macro c in a cycle following one in
which ``hist_wr_soon[c]`` was high. ``hist_ctrl`` may check this with an
assertion. ``tx_gnt`` is high when ``tx_req`` is high and neither the FIFO
nor the engine uses that macro in the cycle. The unsent queue's entries are
clocked through ``u_unsent_gate`` only at ``blk_done``, when one is written.

Engine
------

``blk_sched`` sequences a block and owns ``u_wb_0``, ``u_wb_1``, ``u_ers`` and
the functional port of ``u_coef``. It holds the configuration and the
coefficient-valid bits of the channels.

.. table:: ``blk_sched`` ports beyond the history controller's

   ===================== ===== ====== ===============================================================
   port                  dir   width  function
   ===================== ===== ====== ===============================================================
   ``scan_en``           in    1      forces every clock gate of the engine on in scan shift
   ``cfg_word``          in    512    configuration words of channels 0 to 7 (core copies)
   ``coef_pending``      in    1      a coefficient commit waits; drops if the ring side is reset
   ``coef_seen``         in    1      a commit is seen, also under the ring's hold, not under its clear
   ``coef_chan``         in    3      its channel
   ``coef_set``          in    512    its eight words, stable while ``coef_pending``
   ``coef_ack``          out   1      pulse: the burst of eight writes has finished
   ``coef_valid``        out   8      coefficient-valid bit of each channel
   ``take_stop``         in    1      from ``mbist``: take no new block
   ``eng_idle``          out   1      no block in work
   ``erased_inc``        out   1      pulse: pass 0 erased a sample
   ``clipped_inc``       out   1      pulse: pass 0 clipped a sample
   ``dropped_inc``       out   1      pulse: a block was dropped
   ``wb0_*``, ``wb1_*``  both          to and from ``u_wb_0`` and ``u_wb_1``
   ``ers_*``, ``coef_*`` both          to and from ``u_ers`` and the functional port of ``u_coef``
   ===================== ===== ====== ===============================================================

A commit burst starts only while no setup runs. The channel's bit clears while
``coef_seen`` is high and no burst runs or has just ended. If ``coef_pending``
falls before the eighth write, the burst stops and the bit stays clear.

Pass pipeline
~~~~~~~~~~~~~

Inside the engine, the passes 1 to 3 run through ``fse_eq``, ``slicer`` and
``recon``. The three units have no stall input. They are clocked by
``u_pass_gate``, which passes a core clock edge only at the end of a cycle in
which the stall enable ``en`` is high and a block is in passes 1 to 3. Every
register of the three units therefore holds while ``en`` is low, and their
latency is counted in enabled cycles. ``blk_sched`` presents the samples of a
pass in order, one each enabled cycle, starting in the cycle after
``pass_start``.

.. table:: Unit clocks in ``blk_sched``

   ================= ========================================= ===============================================
   gate              clocks                                    enable
   ================= ========================================= ===============================================
   ``u_detect_gate`` ``u_imp_detect``, ``u_blanker``           ``en`` and a block in pass 0
   ``u_pass_gate``   ``u_fse_eq``, ``u_slicer``, ``u_recon``   ``en`` and a block in passes 1 to 3
   ================= ========================================= ===============================================

Both clocks stop while the engine is idle. Neither stops with a sample in
flight. Pass 0 ends after its context reads, seven enabled cycles after the
detector's last statistics update, and the last pass ends with its last
context write, after every output. ``scan_en`` forces both gates on for
scan shift. The enables come from registers of ``blk_sched``. A unit register takes
the value that a core clock register held before their common edge, in
simulation as in timing.

Further gates clock the register banks of ``blk_sched`` that load rarely,
each from its own load condition, and ``scan_en`` forces them on as well.

.. table:: Register bank clocks in ``blk_sched``

   ============================ ====================================== =====================================================
   gate                         registers                              enable
   ============================ ====================================== =====================================================
   ``u_take_gate``              ``cfg_q``, ``block_chan``,             ``take_now``
                                ``block_half``, ``block_ctx_valid``
   ``g_coef_word[i].u_gate``    word i of ``coef_q``                   ``coef_land_second`` and landing index i
   ``g_context_slot[i].u_gate`` sample i of ``context_x``              ``en``, ``context_load`` and ``context_slot`` = i
   ============================ ====================================== =====================================================

.. table:: Pass pipeline signals

   ===================== ================ ====== =========================================================
   signal                from, to         width  function
   ===================== ================ ====== =========================================================
   ``pass_start``        sched, all       1      pulse: load the context into the delay lines
   ``ctx_x``             sched, eq/recon  448    context samples -14 to -1, working-buffer format
   ``ctx_b``             sched, eq/recon  14     their blanked bits
   ``ctx_d``             sched, recon     16     level codes of decisions -4 to -1, in context word 255's order
   ``ctx_valid``         sched, recon     1      context valid; when low, decisions -4 to -1 are zero
   ``coef_q``            sched, eq/recon  512    the block's eight coefficient words
   ``cfg_q``             sched, all       64     the block's configuration word
   ``in_valid``          sched, eq        1      sample ``in_n`` is presented
   ``in_n``              sched, eq        8      sample index
   ``in_x``              sched, eq        32     working-buffer word
   ``in_b``              sched, eq        1      blanked bit from the erasure map
   ``sym_valid``         slicer, sched    1      symbol ``sym_k`` is ready
   ``sym_k``             slicer, sched    7      symbol index
   ``sym_word``          slicer, sched    21     ``[20]`` rel, ``[19:10]`` sI, ``[9:0]`` sQ
   ``sym_code``          slicer, sched    4      ``[1:0]`` I level code, ``[3:2]`` Q level code
   ``out_valid``         recon, sched     1      repaired sample ``out_n`` is ready
   ``out_context``       recon, sched     1      the sample is context sample ``out_n - 256``
   ``out_n``             recon, sched     8      sample index, modulo 256
   ``out_x``             recon, sched     32     repaired sample, working-buffer format
   ===================== ================ ====== =========================================================

The signals between ``fse_eq``, ``slicer`` and ``recon`` are their own. Every
symbol and every repaired sample leaves exactly once per pass, in order.
Context samples ``-D`` to -1 leave first, in the ``D`` cycles before sample 0,
because ``fse_eq`` marks them in its sample line at ``pass_start`` and passes
them to the alignment tap. ``blk_sched`` writes those that the next pass
reaches back into ``ctx_x`` and never into a working buffer. Context
samples below ``2-EQ_TAPS`` reach no window of the next pass, so their
repaired values are not defined and no bench should compare them.

``pass_start`` is presented only in a cycle with ``en`` high. The 256 samples
follow in consecutive enabled cycles without gaps, and ``in_n`` counts 0 to
255, because its bit 0 selects the equalizer's tap phase. An output is taken
only in a cycle where both ``en`` and its valid are high.

.. table:: Pass pipeline latency in enabled cycles

   ======================================== =================
   from, to                                 cycles
   ======================================== =================
   ``in_valid`` of n, ``out_valid`` of n    ``D + 8``
   ``in_valid`` of 2k+1, ``sym_valid`` of k 6
   ======================================== =================

With the macro read (2) and the merge and write (2), a sample's trip is
``D + 12`` cycles, at most 19 against the budget of 20. The stages are input
line 1, multiply 2, adder tree 1, two-phase accumulate 1, slicer 1 and
reconstruction 2, with the alignment taken from a tap of the sample line.

Pass 0 runs through ``imp_detect`` and ``blanker`` on the clock of
``u_detect_gate``, with the same ``pass_start`` and input stream (``in_x`` is
then the raw history word). The detector keeps the statistics of all eight
channels and loads the block's at ``pass_start``. The blanker produces the
working-buffer word and the erasure word of each sample, in order.
``blk_sched`` raises ``erased_inc`` or ``clipped_inc`` in the cycle in which
it presents the erasure map write of an erased or clipped sample.

Formatter
---------

``fmt_tx`` reads the head UNSENT block's 128 symbols through ``tx_req``,
pushes ``{chan, rel, sI, sQ}`` (24 bits) into its own asynchronous FIFO, and
sends two beats per symbol on the modem port. ``fmt_stop`` (from ``mbist``)
stops it after the current symbol, and ``fmt_idle`` reports that it has
stopped. The pop into the port register takes the crossing stop one edge late
and the interface's synchronized reset at once.

Both asynchronous FIFOs are ``smp_fifo``. Each word is a register of its own
behind a clock gate on the write side's clock (``g_entry[i].u_gate``), opened
only by a write at that word's pointer, and the read side selects a word by
its pointer as before.

Configuration ring
------------------

``cfg_ring`` has the ring pins on the ring side. On the core side it gives
``cfg_word``, ``coef_pending``, ``coef_chan`` and ``coef_set``, takes
``coef_ack``, and holds the status counters, which count the pulses
``erased_inc``, ``clipped_inc``, ``dropped_inc`` and ``orphan_inc``. It reads
``coef_valid``, ``bist_done``, ``bist_fail`` and ``bist_group`` for the
status snapshot. ``cfg_word`` is clocked through ``u_copy_gate``, which opens
only in the cycle of ``copy_take``, and keeps its asynchronous core reset.
An update loads the shadows when ``ring_stop`` is low, but its copy and
commit toggles also need the ring's synchronized reset high. ``coef_seen`` is
low while the core side's clear is high, because the clear resets
``commit_request_seen`` at once and ``commit_ack`` only at the next edge.

Memory BIST
-----------

``mbist`` takes the synchronized ``bist_mode`` and drives ``intake_stop``,
``take_stop``, ``fmt_stop``, the ``smp_rx`` hold (through an ``inb_sync`` into
the interface domain), ``func_off`` of every wrapper and the BIST pins of all
twelve macros. It reads every wrapper's ``dout``.

Crossing resets
---------------

``inb_xreset`` joins two domains A and B. It takes both clocks, both raw
resets (after their pads) and ``test_mode``, and gives each side a ``hold``
(port not ready, and no toggle that loads nothing else), a ``stop`` (no
push, pop, shadow load or snapshot, nor the toggles that go with them) and a
``clear`` (clear pointers, synchronized copies and toggles at the next edge).
A side's ``hold`` follows its own reset at once and the other side's reset
through two stages of its own clock. Its ``stop`` is the same condition taken
at an edge of its own clock, so it changes only at edges, also for its own
reset. Its ``clear`` is the last of two flip-flops. It is high after an edge
when ``hold`` is high after that edge and the other side's ``stop``, seen
through two stages, was high before this edge and the one before it. It cannot
glitch, and it falls together with ``hold``. The flip-flops have no reset and
keep running through their own domain's reset, so the clear rises only once
the other side has stopped. The crossing registers of both sides are reset by
``clear`` alone, never by a domain's asynchronous reset.

Port lists of the smaller units
-------------------------------

.. table:: ``cfg_ring`` ports

   ======================= ===== ====== =========================================================
   port                    dir   width  function
   ======================= ===== ====== =========================================================
   ``ring_clk``            in    1      ring clock
   ``ring_rst_n``          in    1      ring reset from ``u_rst_ring``
   ``ring_hold``           in    1      from ``u_xr_ring`` (ring side), for the snapshot
   ``ring_stop``           in    1      from ``u_xr_ring`` (ring side), for captures and updates
   ``ring_clear``          in    1      from ``u_xr_ring`` (ring side)
   ``ring_sdi``            in    1      pin
   ``ring_capture``        in    1      pin
   ``ring_update``         in    1      pin
   ``ring_sdo``            out   1      pin, from a flip-flop
   ``core_clk``            in    1      core clock
   ``core_rst_n``          in    1      core reset from ``u_rst_core``
   ``core_hold``           in    1      from ``u_xr_ring`` (core side), for the copy and the commit
   ``core_stop``           in    1      from ``u_xr_ring`` (core side), for the status snapshot
   ``core_clear``          in    1      from ``u_xr_ring`` (core side)
   ``cfg_word``            out   512    core copy of the eight configuration words
   ``coef_pending``        out   1      core side: a commit waits
   ``coef_seen``           out   1      core side: a commit is seen, whether held or not, unless cleared
   ``coef_chan``           out   3      its channel (ring shadow, stable while pending)
   ``coef_set``            out   512    its words (ring shadow, stable while pending)
   ``coef_ack``            in    1      pulse from ``blk_sched``
   ``coef_valid``          in    8      status
   ``bist_done``           in    1      status
   ``bist_fail``           in    1      status
   ``bist_group``          in    3      status: first failing group
   ``erased_inc``          in    1      counter pulse
   ``clipped_inc``         in    1      counter pulse
   ``dropped_inc``         in    1      counter pulse
   ``orphan_inc``          in    1      counter pulse
   ======================= ===== ====== =========================================================

.. table:: ``mbist`` ports (macro index 0 to 7 history, 8 ``u_wb_0``, 9 ``u_wb_1``, 10 ``u_ers``, 11 ``u_coef``)

   ======================= ===== ====== =========================================================
   port                    dir   width  function
   ======================= ===== ====== =========================================================
   ``clk``                 in    1      core clock
   ``rst_n``               in    1      core reset
   ``bist_mode``           in    1      synchronized pin
   ``eng_idle``            in    1      from ``blk_sched``
   ``fmt_idle``            in    1      from ``fmt_tx``
   ``intake_stop``         out   1      to ``hist_ctrl``
   ``take_stop``           out   1      to ``blk_sched``
   ``fmt_stop``            out   1      to ``fmt_tx``
   ``port_stop``           out   1      to ``smp_rx``, through an ``inb_sync`` in the interface domain
   ``func_off``            out   1      to every wrapper
   ``bist_en``             out   12     per macro
   ``bist_men``            out   12     per macro
   ``bist_wen``            out   1      shared
   ``bist_ren``            out   1      shared
   ``bist_addr``           out   9      shared, low bits used by the smaller macros
   ``bist_din``            out   64     shared, low 32 bits used by the 32-bit macros
   ``hist_dout``           in    256    ``dout`` of history wrappers 0 to 7
   ``wb0_dout``            in    32
   ``wb1_dout``            in    32
   ``ers_dout``            in    32
   ``coef_dout``           in    64
   ``bist_done``           out   1      pin, from a flip-flop
   ``bist_fail``           out   1      pin, from a flip-flop
   ``bist_group``          out   3      status
   ======================= ===== ====== =========================================================

.. table:: Small wrappers

   ==================== =========================================================================
   module               ports
   ==================== =========================================================================
   ``inb_sync``         parameter ``WIDTH`` (1), ``RESET_VALUE`` (0); ``clk``, ``rst_n``, ``d``, ``q``;
                        two flip-flops per bit
   ``inb_reset_sync``   ``clk``, ``rst_n`` (raw), ``test_mode``, ``rst_sync_n``; asynchronous
                        assertion, release after two flip-flops, raw reset passed straight
                        through in test mode
   ``inb_xreset``       ``a_clk``, ``a_rst_n``, ``b_clk``, ``b_rst_n``, ``test_mode``, ``a_hold``,
                        ``a_stop``, ``a_clear``, ``b_hold``, ``b_stop``, ``b_clear``
   ``inb_clock_gate``   ``clk``, ``en``, ``scan_en``, ``gclk``; holds ``sg13g2_slgcp_1``
   ``inb_sram_read``    parameter ``WIDTH`` (32); ``clk``, ``scan_en``, ``macro_men``, ``ren``,
                        ``bist_en``, ``bist_men``, ``bist_ren``, ``macro_dout``, ``dout``; the
                        read enable register, its ``inb_clock_gate`` and the read register of an
                        SRAM wrapper
   ``inb_test_mux``     ``test_mode``, ``functional``, ``test``, ``selected``; holds one
                        ``sg13g2_mux2_1``, kept through synthesis, for every test-mode bypass of a
                        reset
   ==================== =========================================================================
