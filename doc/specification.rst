Fermo-INB specification
=======================

Fermo-INB is an eight-channel impulse-noise blanker and equalizer for
power-line-carrier terminals. It is one flat chip in IHP SG13G2 with its pad
ring, clocked at 118 MHz in the core. Complex samples of up to eight channels
arrive interleaved on a 12-bit sample port. They are stored per channel in
blocks of 256 samples, cleaned of impulses, equalized by a complex T/2
fractionally spaced equalizer, and repaired by reconstruction from the
equalizer's decisions for up to three iterations. The result leaves as 20-bit
soft symbols on a modem port, 128 symbols for every block.

The ports, the configuration ring's frame and the integration rules are in
the interface description (Fermo-INB interface). The reasons behind the sizes
below are in the design review record (Fermo-INB design review).

Data flow
---------

.. table:: Units
   :widths: 14 10 76

   =============== =========== ==========================================================
   unit            clock       function
   =============== =========== ==========================================================
   ``smp_rx``      if          captures sample beats, pairs I and Q, drops orphan beats
   ``smp_fifo``    if, core    asynchronous FIFO of 16 entries (Gray pointers)
   ``hist_ctrl``   core        history write pointers, half states, block queue,
                               arbitration of each history macro's single port
   ``blk_sched``   core        block sequencing: setup, pass 0, passes 1 to 3,
                               coefficient commits
   ``imp_detect``  core        envelope, running mean and mean-square, thresholds
   ``blanker``     core        erasing and clipping, working buffer and erasure map writes
   ``fse_eq``      core        complex T/2 equalizer with ``EQ_TAPS`` taps
   ``slicer``      core        QPSK and 16-QAM decisions, soft symbols
   ``recon``       core        reconstruction of blanked samples through the channel estimate
   ``fmt_tx``      core, if    symbol read-out, asynchronous FIFO, modem beats
   ``cfg_ring``    ring, core  configuration ring, shadow registers, commits, status
   ``mbist``       core        March test of the twelve macros through their BIST ports
   =============== =========== ==========================================================

A sample pair (I, Q and channel tag) is written by ``hist_ctrl`` into the
history macro of its channel. Each history macro holds two halves of 256
words, and a channel fills its halves alternately. A full half is a block.
Blocks are processed one at a time, in the order in which their halves became
full, and their symbols leave in the same order.

A block is processed in a setup step and up to four passes over its 256
samples, one sample per core cycle:

#. Setup loads the channel's configuration, its eight coefficient words and
   its detector statistics.
#. Pass 0 reads the block from the history half, runs the impulse detector and
   the blanker, and writes working buffer A and the erasure map. The history
   half is then free for symbols. Right after its 256 samples, the engine reads
   the 16 context words that the channel's previous block left in the other
   half, while the detector pipeline drains.
#. Passes 1 to ``ITER`` read one working buffer and the erasure map, equalize,
   slice and reconstruct. Every pass but the last also repairs the context
   samples that the next pass reads. Pass 1 reads A and writes B, pass 2 reads B and
   writes A. The last pass writes no working buffer. Instead it writes the 128
   soft symbols into words 0 to 127 of the block's history half and the
   context into words 240 to 255.

The formatter then reads the 128 symbols and sends each as an I beat and a Q
beat on the modem port.

Number formats
--------------

All values are two's complement unless marked unsigned. A right shift of a
signed value is arithmetic, so it rounds toward minus infinity.
``sat_n(v)`` clamps ``v`` to the range of an ``n``-bit signed number.

.. table:: Word formats

   ====================== ===================================================================
   word                   bits
   ====================== ===================================================================
   history, raw sample    ``[23:12]`` I, ``[11:0]`` Q (12 bits each), ``[31:24]`` zero
   history, symbol ``k``  ``[20]`` rel, ``[19:10]`` soft I, ``[9:0]`` soft Q, ``[31:21]`` zero
   working buffer         ``[31:16]`` I, ``[15:0]`` Q (16 bits each)
   erasure map            ``[0]`` blanked, ``[1]`` erased, ``[2]`` clipped, ``[31:3]`` zero
   coefficient word ``j`` ``[15:0]`` w I, ``[31:16]`` w Q, ``[47:32]`` h I, ``[63:48]`` h Q
   ====================== ===================================================================

Channel ``c`` owns coefficient words ``8c`` to ``8c+7``. Word ``j`` holds
equalizer tap ``w_j`` (used for ``j < EQ_TAPS``) and channel-estimate tap
``h_j``. The equalizer taps are in units of 2^-14. The channel-estimate taps
are already scaled by the slicer amplitude, in working-buffer units times 4.

Per-channel configuration
-------------------------

Each channel has one 64-bit configuration word, written through the ring.

.. table:: Configuration word

   ========= =============== ============================================================
   bits      name            meaning
   ========= =============== ============================================================
   0         ``MOD``         0 QPSK, 1 16-QAM
   2:1       ``ITER``        iterations 1 to 3; 0 acts as 1
   5:3       ``DDELAY``      decision delay ``D`` in samples, 0 to 7
   8:6       ``SOFT_SHIFT``  right shift from equalizer output to soft symbol
   9         ``ERASE_EN``    erasing enabled
   10        ``CLIP_EN``     clipping enabled
   11        reserved        write 0
   19:12     ``KE``          erase threshold factor, unsigned 4.4
   27:20     ``KC``          clip threshold factor, unsigned 4.4
   35:28     ``KL``          clip level factor, unsigned 4.4
   47:36     ``EMIN``        smallest envelope that can be an outlier, unsigned, also the
                             lowest clip level
   61:48     ``AMP``         slicer amplitude ``A`` in working-buffer units, unsigned
   63:62     reserved        write 0
   ========= =============== ============================================================

All fields are zero after ``ring_rst_n``. That setting passes samples
unchanged through pass 0 and runs one iteration with QPSK decisions.

The configuration of a block is the one that the core holds at the start of
its setup. It does not change while the block is processed.

Pass 0: detector and blanker
----------------------------

Each channel has detector statistics ``M`` (running mean of the envelope,
unsigned, 21 bits, 8 fraction bits) and ``P`` (running mean of the squared
envelope, unsigned, 29 bits, 4 fraction bits). Both are zero after
``core_rst_n``. Let ``S_0`` be the channel's statistics at setup and ``S_j``
the statistics after samples 0 to ``j-1`` of the block. At the end of pass 0,
``S_256`` is stored as the channel's statistics.

For sample ``n`` (``I``, ``Q`` of 12 bits) the thresholds and the clip level
``C`` come from ``(M, P) = S_max(0, n-8)``, and the update takes
``S_n = (M_n, P_n)`` to ``S_(n+1)``. The lag of eight samples lets the
threshold pipeline stay out of the one-cycle accumulator loop. Because the lag
counts samples of the block, a block never sees another channel's statistics.

::

   e      = |I| + |Q|                                  (13 bits, unsigned)
   Terase = (P * KE) >> 8
   Tclip  = (P * KC) >> 8
   C      = min(2047, max(EMIN, (M * KL) >> 12))
   Ic     = min(C, max(-C, I)),  Qc = min(C, max(-C, Q))

   if ERASE_EN and e > EMIN and e*e > Terase:   out = (0, 0),   erased
   elif CLIP_EN and e > EMIN and e*e > Tclip:   out = (Ic, Qc), clipped
   else:                                        out = (I, Q)

   ec      = |Ic| + |Qc|
   M_(n+1) = M_n + (((ec << 8) - M_n) >> 5)
   P_(n+1) = P_n + (((ec*ec << 4) - P_n) >> 5)

The statistics are always updated with the clipped sample, whatever the
outcome and whether or not ``CLIP_EN`` is set, so that a channel whose level rises sharply recovers in a few time
constants of 32 samples. ``EMIN`` is the clip level's floor, so statistics that
start at zero grow.

Pass 0 writes working buffer A word ``n`` as ``(out_I << 2, out_Q << 2)`` and
erasure map word ``n`` with ``blanked = erased or clipped``. A sample that
takes the clip branch counts as clipped even when clipping leaves it
unchanged.

Passes 1 to 3: equalizer, slicer, reconstruction
------------------------------------------------

In pass ``p`` let ``x[n]`` be the working-buffer sample ``n`` that the pass
reads, and ``b[n]`` the blanked bit of the erasure map. For ``n < 0`` both
come from the context (below). ``N`` is ``EQ_TAPS``.

Equalizer
~~~~~~~~~

Symbol ``k`` (0 to 127) is computed from the window that ends at sample
``2k+1``::

   accI = sum over j = 0..N-1 of  wI_j * xI[2k+1-j] - wQ_j * xQ[2k+1-j]
   accQ = sum over j = 0..N-1 of  wI_j * xQ[2k+1-j] + wQ_j * xI[2k+1-j]
   yI   = sat16(accI >> 14),  yQ = sat16(accQ >> 14)

No window reaches past the last sample of the block. The sums are exact, so
any factorisation of the complex products gives the same result.

Slicer
~~~~~~

Each component ``v`` of ``y`` is decided with ``A = AMP``:

* QPSK: level ``+1`` if ``v >= 0``, else ``-1``.
* 16-QAM: ``+3`` if ``v >= 2A``, ``+1`` if ``0 <= v < 2A``, ``-1`` if
  ``-2A <= v < 0``, ``-3`` if ``v < -2A``.

The soft symbol is ``sI = sat10(yI >> SOFT_SHIFT)``, ``sQ = sat10(yQ >>
SOFT_SHIFT)``. Its reliability flag ``rel`` is set when any sample of its
window was blanked in pass 0, that is when ``b[2k+1-j]`` is set for some ``j``
in ``0..N-1``.

A level is coded in two bits: ``00`` for ``+1``, ``01`` for ``+3``, ``10`` for
``-1`` and ``11`` for ``-3``.

Reconstruction
~~~~~~~~~~~~~~

The decision of symbol ``k`` stands at sample position ``m = 2k+1-D``. Let
``L(m)`` be the complex level of the decision at position ``m`` for ``-4 <= k
<= 127``, the context's decisions for ``k < 0``, and zero at every other
position. For every sample ``n`` from 0 to 255, and for the repaired context
samples below::

   sumI = sum over i = 0..7 of  hI_i * LI(n-i) - hQ_i * LQ(n-i)
   sumQ = sum over i = 0..7 of  hI_i * LQ(n-i) + hQ_i * LI(n-i)
   r[n] = (sat16(sumI >> 2), sat16(sumQ >> 2))
   out[n] = r[n] if b[n] else x[n]

The decisions come from the same pass. A sample can be written back once the
decision at position ``n`` is known, ``D`` samples after it was read.

Decisions stand only on positions of the parity of ``1-D``, so sample
``256-D`` already has all its decisions within its block. Samples ``n >=
257-D`` have decisions past symbol 127 only in the next block of the channel.
Each pass of this block reconstructs them from the positions up to ``255-D``
and counts the rest as zero. The block's own symbols whose windows reach those
samples are computed from that partial repair, because they leave before the
next block arrives (for ``D`` = 7, symbols 125 to 127).

The next block repairs them. Its samples ``-D+1`` to ``-1`` are the previous
block's samples ``257-D`` to 255, held in the context. Their positions up to
``-D`` hold the context's decisions (symbols 124 to 127 of the previous block's
last pass) and those from ``-D+1`` on hold this pass's first symbols, so each
of them is reconstructed from all eight positions. Passes 1 and 2 (when they
are not the last) write ``out[n]`` back into context sample ``n`` for ``n``
from ``max(-D+1, 2-EQ_TAPS)`` to -1, which are the samples that the next
pass's windows reach, and the next pass equalizes with that repaired context.
Pass 1 equalizes with the repair that the previous block's last pass left,
since no decision of the new block exists before it. The last pass writes no
context sample: it leaves the context of the next block instead (Context).
The repair therefore changes nothing when ``ITER`` is 1 or ``D`` is 0 or 1.

The context is used under the configuration and coefficients of the block
that reads it. After a change of ``D`` or of the coefficient set between two
blocks of a channel, the first block repairs its context samples from
decisions placed by its own ``D`` and reconstructed through its own channel
estimate, as for any other sample of the block.

The fourth context decision (symbol 124) stands at position ``-7-D``. It
reaches no repaired context sample, but at ``D`` = 0 it is the last of the
eight positions of sample 0 (``L(-7)``, through ``h_7``).

Passes 1 and 2 (when they are not the last) write ``out[n]`` for ``n`` from 0
to 255 to the other working buffer at word ``n``. The erasure map is not
changed after pass 0.

The bench's workload runs every channel with ``ITER`` = 3 and ``D`` of 4, 2,
6, 4, 3, 5, 4 and 1 on channels 0 to 7, so it shows the repair's effect only
for those settings.

.. table:: Effect of the context repair on the bench's workload

   ==================================== ==================================
   figure (``model/context_effect.py``)  with the repair against without
   ==================================== ==================================
   blocks processed                     24 (eight channels, three each)
   decisions                            3,072
   decisions that differ                2, both of symbol 0 of a block
   soft symbols that differ             10
   blocks with a differing decision     2
   ==================================== ==================================

Context
~~~~~~~

The last pass leaves the context for the channel's next block in words 240 to
255 of the block's history half:

.. table:: Context words

   ========= ===================================================================
   word      content
   ========= ===================================================================
   240 + i   ``out[242+i]`` of the last pass, in working-buffer format, i = 0..13
   254       ``[13:0]`` blanked bits ``b[242..255]``, bit ``i`` for sample ``242+i``
   255       level codes of symbols 124 to 127 of the last pass: ``[1:0]`` I and
             ``[3:2]`` Q of symbol 125, ``[5:4]`` I and ``[7:6]`` Q of symbol 126,
             ``[9:8]`` I and ``[11:10]`` Q of symbol 127, ``[13:12]`` I and
             ``[15:14]`` Q of symbol 124
   ========= ===================================================================

The next block of the channel reads these words from the other half at the
end of its pass 0. Context sample ``-14+i`` is word ``240+i``, and decisions ``k = -4, -3,
-2, -1`` are symbols 124, 125, 126 and 127. Pass 1 starts from the context as
read, and each later pass from the context as the pass before repaired it
(Reconstruction). When the channel has no valid context (after ``core_rst_n``,
after a dropped block, or for its first block) no words are read and all
context samples and blanked bits count as zero. The four context decisions
count as level zero, which no level code expresses, so the engine passes a
context-valid flag to the reconstruction.

With windows that end at sample ``2k+1``, only context samples -6 to -1 reach
an output for 8 taps, and a context decision matters only while its position
lies within seven samples below a reconstructed sample. The context keeps 14 samples so that
its layout does not depend on ``EQ_TAPS`` or ``D``.

Block order, halves and history arbitration
-------------------------------------------

Each history half is in one of four states:

.. table:: History half states

   ========== ======================================================= ====================================
   state      meaning                                                 leaves when
   ========== ======================================================= ====================================
   ``FREE``   may be written by the FIFO                              its word 255 is written: ``QUEUED``
   ``QUEUED`` a full block waiting in the block queue                 the scheduler takes it: ``BUSY``
   ``BUSY``   the block is processed                                  its last pass ends: ``UNSENT``,
                                                                      or it is dropped: ``FREE``
   ``UNSENT`` its symbols wait for the formatter                      the formatter has read symbol 127:
                                                                      ``FREE``
   ========== ======================================================= ====================================

A channel writes its samples into its current half, word after word. When
word 255 is written, the half is queued and the channel moves to its other
half. FIFO writes into a half that is not ``FREE`` are held back, and so are
writes to words 240 to 255 of a half whose context the channel's next block
has not yet read. A held write stops the FIFO, which fills and drops
``smp_ready``. Nothing is overwritten. With a formatter stall the design
absorbs, at full rate, 15 of the 16 FIFO entries and the free words of every
channel's current half before ``smp_ready`` falls.

Each history macro has one port. Three requesters can meet on it in a cycle,
and they are served in this order:

#. the FIFO write,
#. the block engine (setup context read, pass 0 read, last-pass symbol and
   context writes),
#. the formatter read.

``hist_ctrl`` announces every FIFO write one cycle ahead. The engine stalls
its whole pipeline in a cycle in which the FIFO writes its channel's macro,
and the formatter waits until it is served. A read and a write never meet on
one word, because each word belongs to one state of one half.

Block schedule
--------------

.. table:: Cycle budget of one block with three iterations

   ====================================================== =============
   step                                                   core cycles
   ====================================================== =============
   setup (configuration, 8 coefficient words, statistics) 30
   pass 0: 256 reads, FIFO-write stalls, 16 context reads
   over the pipeline drain                                256 + 8 + 10
   passes 1 to 3: 256 reads and a drain of at most 20     3 x 276
   total, against the requirement of 1,150                1,132
   ====================================================== =============

Eight channels at 2.5 MS/s bring a block every 1,510 core cycles on average,
so the engine keeps 25% in hand at the budget. The figure ``block_cycles`` is
measured at the modem port: the longest interval between the first beats of
consecutive blocks while blocks wait back to back, or the whole latency of a
block that waited for no other, whichever is larger. The limit of 1,150
cycles holds while consecutive samples of each channel are at least 400 ns
apart (2.5 MS/s). A channel whose samples come closer together on the port
stalls its own blocks, because its FIFO writes go first on its history macro.
Its symbols also wait while its next block runs pass 0.

The repair of the context samples takes no cycle of its own. Context samples
``-D`` to -1 enter the alignment line at the start of the pass, ahead of
sample 0, and leave the reconstruction in the cycles before sample 0 does. Those
in the repaired range go into the context registers, never to a working
buffer.

A sample's trip from working-buffer read to write-back takes at most 20
cycles: macro access and output register 2, alignment up to ``D`` 7,
multiply 2, adder tree 2, two-phase accumulate 1, slicer 1, reconstruction 2,
merge and write 2. The equalizer has ``ceil(EQ_TAPS/2)`` complex multipliers
of three real multipliers each. Even taps are summed in one cycle and odd
taps in the next, giving one symbol every two cycles.

Coefficients
------------

A coefficient commit through the ring carries all eight words of one channel.
The core writes them into ``u_coef`` in one burst of eight cycles, which the
scheduler keeps clear of any setup. A block therefore uses either the old set
or the new one: the new one exactly when the burst ends before its setup
starts. A commit that arrives in the cycle in which a block is taken goes
first, so that block uses the new set. A commit that arrives during the eight
coefficient reads of a setup waits for them to end.

Each channel has a coefficient-valid bit, cleared by ``core_rst_n`` and set
by a completed burst. The core clears the channel's bit as soon as it sees the
commit, also while the commit waits for a setup's reads or is withdrawn by a
ring reset, so a commit that a reset interrupts leaves the bit clear.
A block whose channel has no valid set is dropped whole at the start of its
setup: its half becomes ``FREE``, no pass runs, no symbols are sent, the
detector statistics are unchanged, the channel's context becomes invalid and
the dropped-block counter counts it. After every ``core_rst_n`` the host must
commit each channel's coefficients again.

Clocks
------

.. table:: Clocks

   ============ =========== ==================== ====================================
   clock        period      source               drives
   ============ =========== ==================== ====================================
   ``core_clk`` 8.474 ns    north pad            core units, all twelve macros, BIST
   ``if_clk``   20 ns       north pad, mid-side  sample and modem ports
   ``ring_clk`` 100 ns      north pad            configuration ring
   ============ =========== ==================== ====================================

The clocks are mutually asynchronous. In function and BIST all three must run
without pause. In scan shift mode each is driven from
its own pin at 25 MHz, and the tester pulses all three from one timing edge,
so shift mode times them as one synchronous set. Memory BIST runs on ``core_clk`` at the grade's rate.
Clock gates are ``sg13g2_slgcp_1`` cells behind ``inb_clock_gate``, forced on in
scan shift (section Clock gates in scan test). Two gate the engine's units. Sixty-one more gate register banks
that load rarely: the core's configuration copy, the block's channel
configuration, each coefficient word, each context sample, the unsent queue,
the read register of each SRAM wrapper and each word of the sample and symbol
FIFOs. Each enable is the bank's own load condition, built from registers of
the gate's own clock, so a gated bank holds exactly what it held behind a hold
multiplexer. The core clock trunk from its pad to the first branch is
routed at twice minimum width.

Speed grades
~~~~~~~~~~~~

The chip is built once and signed off at two speed grades, which differ only
in the period of ``core_clk`` in the functional and BIST modes. Uncertainties,
derates, port budgets and the other clocks are the same at both.

.. table:: Speed grades

   ===== ============ ============================= ==============================
   grade ``core_clk`` sign-off configuration        cycles of a 12.8 us block set
   ===== ============ ============================= ==============================
   118   8.474 ns     ``signoff/inb_chip.toml``     1,510
   135   7.407 ns     ``signoff/inb_chip_135.toml`` 1,728
   ===== ============ ============================= ==============================

A block takes the same 1,124 cycles at either grade, so the faster grade only
adds headroom. The bounds that the constraints write in core periods follow
the grade:

.. table:: Bounds in core periods

   ======================================= ======== ======== =====================================================
   bound                                   118      135      reason
   ======================================= ======== ======== =====================================================
   interface or ring to core, data path    8.474 ns 7.407 ns a Gray pointer, toggle or held word settles before the
                                                             core's second synchronizer stage samples it
   core to interface or ring, data path    8.474 ns 7.407 ns a Gray read pointer changes at most once a core
                                                             period, so one bit at a time is in flight
   ``bist_mode`` and ``core_rst_n`` pins   8.474 ns 7.407 ns the first synchronizer stage sees one edge a period
   ``scan_en`` in layout                   8.474 ns 7.407 ns shift paths are repaired at the functional period
   ======================================= ======== ======== =====================================================

Each bound is one core period at its grade, so a bound met at 135 MHz holds
at 118 MHz. The reset length below covers both grades.

Crossings
---------

.. table:: Clock-domain crossings

   ================================ ============ ==========================================
   crossing                         domains      scheme
   ================================ ============ ==========================================
   sample FIFO                      if to core   Gray pointers, 2-flop synchronizers
   symbol FIFO                      core to if   Gray pointers, 2-flop synchronizers
   configuration copy               ring to core toggle handshake, shadow held stable
   coefficient commit               ring to core toggle handshake, shadow held stable
   status snapshot                  core to ring toggle handshake, snapshot held stable
   ``bist_mode``                    pin to core  2-flop synchronizer
   resets                           pin to each  ``inb_reset_sync``
   ================================ ============ ==========================================

Resets
------

Each reset is active low, asserts asynchronously for the logic of its own
domain and releases through its own ``inb_reset_sync`` (two stages).
``test_mode`` bypasses the synchronizers. Every clock must run while any reset
is asserted. Where one clock edge loads several registers without reset (a
FIFO word with its pointers, a shadow, the status snapshot), the condition and
the data of that load change only at clock edges, so that a reset arriving
near the edge cannot reach them on different sides of it. The crossings'
pushes, pops, captures and shadow loads therefore take the crossing stop, and
the state behind them clears at the first clock edge of its domain's reset:
the sample port's pairing state, the symbol port's flight stages and beat
state, the ring's shift register, history's write pointers, half states and
context holds, the BIST sequencer and result, the coefficient-valid bits and
the status counters.

Two transfers also stop at once when their own domain's reset falls, because
one more after it would break a rule below. The symbol port pops no symbol
after ``if_rst_n`` has fallen, since ``mdm_valid`` is already low and the
freed entry would let the core read one symbol more. The ring sends no copy
or commit toggle after ``ring_rst_n`` has fallen, so the core keeps its
configuration and coefficient sets. A reset at the edge may split these
transfers only where no other side reads the split part. The symbol FIFO's
read pointer crosses as Gray code, which changes one bit, and its binary copy
and the port registers clear or reload before the next pop. The ring's
shadows still load at the edge, whole, and the core reads them only after a
toggle.

The two FIFOs between the interface and the core form one crossing unit, and
the ring-core handshakes another. Each unit is reset as a whole in this order:

#. A reset of domain X makes the port of X not ready at once. X's side of
   the unit stops its pushes, pops, shadow loads and toggles by X's next clock
   edge (the symbol pop and the ring's toggles at once), and an edge either
   completes each of them whole or does nothing.
#. Domain Y sees X's reset through a two-stage synchronizer, so Y's side is
   isolated on a Y clock edge and no register of Y changes asynchronously.
#. Each side clears its pointers, synchronized copies and toggles only when
   it sees, through a synchronizer, that the other side has stopped too, and
   two edges after it first sees that. A toggle sent before the other side
   stopped is therefore seen before the clear.
#. Each side runs again when its own domain is out of reset and it no longer
   sees the other side's reset.

.. table:: Effect of each reset alone

   ================ ===================================================================
   reset            effect
   ================ ===================================================================
   ``if_rst_n``     drops the sample FIFO's contents, a held I beat, the symbol FIFO's
                    contents and the symbol in the modem port's output register (at
                    most 9 symbols in all, counting reads on their way into the FIFO);
                    both ports stop; history write pointers, blocks and the
                    formatter's read position are kept, so a dropped symbol is lost
                    but none is sent twice
   ``core_rst_n``   drops ``smp_ready`` and ``mdm_valid`` at once, because no port may
                    accept a transfer while the core is in reset; clears history pointers, half states, the block queue, the engine,
                    detector statistics, contexts and coefficient-valid bits, counters
                    and BIST state; both FIFOs and the beat phases of both ports
                    restart; the configuration is copied again from the ring's shadow
   ``ring_rst_n``   clears the ring's shift register (at the next ``ring_clk`` edge),
                    shadows and status copy; the core keeps its configuration; a
                    coefficient commit that has not finished leaves that channel's
                    coefficient-valid bit clear
   ================ ===================================================================

An interface reset drops every sample that the port has taken and history has
not stored, up to 15 (those in the sample FIFO and one in the beat register).
The ports do not show how many each channel lost. Each channel keeps its
history write pointer, so its block alignment is unknown until ``core_rst_n``
clears the history pointers.

Every reset's minimum length is 1.0 us (10 ``ring_clk``, 50 ``if_clk`` and 118
``core_clk`` cycles, 135 at the 135 MHz grade). That covers two synchronizer delays of the slowest clock
in each direction of every unit's handshake, plus a margin of a factor of two.

Memory BIST
-----------

BIST starts on a rising ``bist_mode``, seen through a two-flop synchronizer.
``mbist`` then:

#. drops ``smp_ready`` and stops FIFO writes into history,
#. lets the scheduler finish the block in work and stops the formatter after
   its current symbol,
#. forces every functional ``A_MEN`` low,
#. tests the macros in eight groups, each group one history macro with at
   most two others: {``u_hist_0``, ``u_wb_0``}, {``u_hist_1``, ``u_wb_1``},
   {``u_hist_2``, ``u_ers``}, {``u_hist_3``, ``u_coef``}, then ``u_hist_4`` to
   ``u_hist_7`` alone,
#. raises ``bist_done``, with ``bist_fail`` set if any read differed.

For each group the test is March C- over every word with background all zeros
(element order: up write 0; up read 0 write 1; up read 1 write 0; down read 0
write 1; down read 1 write 0; down read 0). ``A_MEN`` and ``A_BIST_MEN`` are
low for at least one cycle before and after every edge of ``A_BIST_EN``, as
the macro datasheet requires. BIST destroys the memory contents, so the core
stays idle with both ports not ready until ``core_rst_n``. The host then
reloads the coefficients. The core reset also clears the synchronizer and the
record of the last ``bist_mode`` seen, so ``bist_mode`` must be low before
``core_rst_n`` is released. A ``bist_mode`` still high at the release is a
new rising edge, and BIST starts again.

Test
----

All flip-flops become scan flip-flops. Two chains, balanced within 5%, start
at ``scan_in[1:0]`` and end at ``scan_out[1:0]`` on the south pins. Chain 0
holds core flip-flops, chain 1 the remaining core flip-flops followed by the
interface and ring domains, with a lockup latch (``sg13g2_dllrq_1``) at each
change of clock. No chain ends on a synchronizer's first stage. Each chain ends
on a flip-flop that the functional reset sets to a known value and whose inputs
are all known after reset too, so ``scan_out`` is never unknown in functional
mode.
``test_mode`` bypasses the reset synchronizers and reaches no clock gate.

Clock gates in scan test
~~~~~~~~~~~~~~~~~~~~~~~~

The test enable (``SCE``) of each of the 63 gates is driven by ``scan_en``.
``inb_clock_gate`` takes it as a port, and every unit that holds a gate
passes it down. In shift every gate is on, so the chains shift through every
bank. In capture, with ``scan_en`` low, each gate follows its enable as in
function, so a gated bank loads only when its enable is true, and the unload
observes the enable decoders of the coefficient words, context samples, read
registers and FIFO words through the registers behind them.

.. table:: Clock gates by mode

   ========== ============= =========== ============ =========================
   mode       ``test_mode`` ``scan_en`` ``SCE``      gates
   ========== ============= =========== ============ =========================
   function   0             0           0            follow their enables
   BIST       0             0           0            follow their enables
   shift      1             1           1            on
   capture    1             0           0            follow their enables
   ========== ============= =========== ============ =========================

``sg13g2_slgcp_1`` latches ``GATE or SCE`` while ``CLK`` is low and gives
``GCLK = CLK and latch``. While ``CLK`` is high the latch holds, so a change
of ``SCE`` cannot reach ``GCLK``. While ``CLK`` is low the change passes the
latch, but ``GCLK`` is held low by ``CLK``. A change of ``scan_en`` at either
clock level therefore cannot glitch a gated clock, provided that it reaches
every ``SCE`` pin outside the latch's setup and hold window at the rising
edge. The windows of the scan procedure (Fermo-INB integration notes, section
Scan) keep every change far outside it. The rise of ``scan_en`` after a
capture edge may meet the falling edge of the 25 MHz capture pulse, which is
harmless at either level.

Before a capture edge the clocks stand low, so each latch is open and, once
``scan_en`` has fallen, passes ``GATE`` alone, which last changed at the
final shift edge. The capture mode holds ``scan_en`` at 0 by case analysis
and times the gates' clock-gating checks at its 40 ns period, so ``GATE`` is
timed there as in function. The fall of ``scan_en`` is not timed by the
mode, and it must settle at every ``SCE`` pin before the capture edge.

The own checks below show this on the final layout (Fermo-INB sign-off
notes):

- ``check-test-enables`` traces every ``SCE`` pin to the ``scan_en`` pad
  through an even number of inverters and finds ``test_mode`` on the test
  multiplexers' selects alone. ``check-test-enables-fails`` moves one gate's
  ``SCE`` to the ``test_mode`` tree in a copy of the final database, and the
  check must report exactly one fault.
- ``check-capture`` compares the flip-flops with the RTL after each capture
  edge and sees the enable of every gate at 0 and at 1.
- ``check-capture-enable-fails`` ties one coefficient word's enable low in a
  copy of the netlist, and the capture must fail with every differing
  flip-flop behind that gate.
- ``check-capture-settling`` times ``scan_en`` to all 63 ``SCE`` pins
  against the capture edge at the three corners.
- ``check-test-trees`` checks slew, capacitance and fanout on every pin of
  the ``scan_en`` and ``test_mode`` trees, which the sign-off modes hold
  constant.

Floorplan
---------

The square core is sized so that standard cells and macros fill 52% of it at
the end of the flow, within half a point. The cell area is that of a routed
layout (``FINAL_CELL_AREA``, 916,300 um2), since scan flops, clock trees and
the repairs at the grade's clock add about a quarter to the synthesized
cells, and the twelve macros add 836,714 um2. The core is then 1,836.48 um on
a side and the die, with the 9.0 um core ring, a 20 um gap to the pads,
180 um pads and the seal-ring margin, is 2,577.60 um square, an outline of
6,644,022 um2, inside the limit of 6,745,000 um2. The pad row between corners
is then 1,937.60 um, room for 24 pads of 80 um on a side; the busiest side
holds 20. The derivation of the supply grid and the layout
figures of each run are in the run records.

Sizing
------

``EQ_TAPS`` sets the equalizer and with it most of the logic. It may be 4 to
8. The value is chosen after synthesis to bring the chip nearest to 31,000
cells. Throughput does not depend on it.
