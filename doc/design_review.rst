Fermo-INB design review record
==============================

The plan was reviewed against the requirements by reviewers who had no part
in it, working concrete cases through it. A second reading of the plan added
cases S1 to S5. Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. The last column says
whether that test or run exists and passes at the commit named in the README.

.. table:: Findings

   ==== ======== ================================================== ================================================== ============================================== ====================
   id   severity failing case                                       fix                                                test or run                                    state
   ==== ======== ================================================== ================================================== ============================================== ====================
   R1   high     with 6 taps and a centred window, symbol 0 needs   windows end at the symbol's last sample; each      bench ``edges``: impulses at block edges over  planned
                 sample -1 and symbol 127 samples past the block,   block leaves 14 repaired samples, their blanked    four blocks of two channels, against the model
                 so every block's edge symbols used wrong data      bits and 3 decisions in words 240 to 255
   R2   high     a modem stall of 27 us let new samples overwrite   per-half states; FIFO writes into a half that is   bench ``stall``: ``mdm_ready`` low for 120 us  planned
                 a half whose symbols were not yet sent             not free are held back and ``smp_ready`` falls
   R3   high     a reset of one domain alone left the other side's  each crossing is reset as a unit in four steps     bench resets runs: each reset alone, in mid-   planned
                 FIFO pointer or ring toggle out of step            through ``inb_xreset``                             traffic and around transfers
   R4   high     ``bist_mode`` in pass 0 raised ``A_BIST_EN`` with  BIST stops intake and output, lets the block       bench ``bist``; assertion in every memory      planned
                 ``A_MEN`` high around the edge                     finish, gates ``A_MEN`` and keeps one idle cycle   wrapper; BIST on the final netlist
                                                                    around every ``A_BIST_EN`` edge
   R5   high     80 um bank channels are all halo, so ``A_DOUT``    10 um halos on pin edges, 40 um elsewhere,         first placement: ``A_DOUT`` load and channel   planned
                 runs about 860 um (150 fF against 64 fF)           channels of about 200 um with rows                 congestion
   R6   medium   a coefficient set written in eight ring transfers  the ring stages all eight words and commits them  bench ``commit``: commit at successive cycles  planned
                 was read half old and half new                     in one burst kept clear of setups                  of a setup, old or new set accepted
   R7   medium   ``if_rst_n`` between I and Q offset every later    a new pair starts when the tag differs; partners   bench ``beats``                                planned
                 pair by one beat                                   reset their beat counters with the chip's resets
   R8   medium   a 2.2 mm die leaves 1,560 um between pad rows for  die about 2.33 mm, at most 20 pads per side        first floorplan                                planned
                 a 1,640 um core
   R9   medium   the ``smp_ready`` output budget left 2.0 ns for    ``if_clk`` pad mid-north, insertion under 1.9 ns,  routed port timing at the slow corner          planned
                 the clock tree                                     ``smp_ready`` register beside its pad
   R10  low      three buffer macros from x = 300 um ended 71 um    start at x = 150 um with 40 um gaps                floorplan script's macro check                 planned
                 past the core
   R11  low      the shared threshold pipeline compared a block's   the pipeline is primed from the loaded             bench ``quietloud``                            planned
                 first samples with the previous channel's          statistics and the lag counts within the block
                 statistics
   R12  low      four history macros at once in BIST draw about     eight groups of one history macro and at most      BIST power from the final netlist              planned
                 four times the macro current of pass 0             two others
   S1   medium   the last D samples of a block are reconstructed    none yet; the specification states the behaviour   bench ``edges`` checks the stated behaviour;   open
                 from fewer decisions and enter the context         and the model follows it                           the repair itself is not built
                 unrepaired
   S2   high     a reset of one domain changed the other domain's   the other domain sees the reset through its own    bench resets runs                              planned
                 crossing registers asynchronously                  synchronizer; pointers clear only once both sides
                                                                    are isolated
   S3   high     a queued block's half was not protected, so a      a half is writable only when free; writes to       bench ``stall``; hist_ctrl unit bench          planned
                 burst of one channel's samples overwrote it and    context words wait until the next block has read
                 its context                                        them
   S4   medium   ``core_rst_n`` alone between the beats of a symbol the integration notes require the partners to      bench resets runs: first modem beat after      planned
                 swapped I and Q at the modem                       reset their beat counters on ``core_rst_n`` too;   each reset is an I beat
                                                                    the chip restarts with an I beat
   S5   medium   ``core_rst_n`` during a coefficient burst left a   a coefficient-valid bit per channel, set only by a bench resets runs and ``commit``               planned
                 mixed set in use                                   whole burst; blocks of a channel without a valid
                                                                    set are dropped
   ==== ======== ================================================== ================================================== ============================================== ====================
