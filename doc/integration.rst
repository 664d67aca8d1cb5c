Fermo-INB integration notes
===========================

These notes are for the board and system that carry Fermo-INB. The pins, the
ring frame and the timing budgets are in the Fermo-INB interface description.

Clocks and resets
-----------------

The three clocks come from separate sources and need no phase relation. All
three must run whenever any reset is asserted, and every reset must be held
low for at least 1.0 us. A reset shorter than that can leave a crossing with
one side cleared and the other not.

The converter on the sample port and the modem on the modem port must reset
their beat counters whenever ``if_rst_n`` or ``core_rst_n`` is asserted. After
either reset the chip expects an I beat first on the sample port and sends an
I beat first on the modem port. A partner that keeps its beat phase through a
reset of the chip pairs every later I beat with the wrong Q beat, and the
channel tags cannot show it within a block.

Bring-up
--------

#. Release the resets with the clocks running.
#. Shift in a ring frame with the eight configuration words and update.
#. For each channel, shift in its eight coefficient words with the channel
   number and the commit bit, and update. Wait until the commit-busy bit
   reads zero, or 2 us, before the next update.
#. Start the sample stream.

A channel whose coefficients were never committed has its blocks dropped. The
dropped-block counter shows this.

After ``core_rst_n`` the configuration is copied again from the ring, but the
coefficients are lost and must be committed again. After ``ring_rst_n`` the
core keeps running with its configuration and coefficients. The ring's shadow
is zero, so the next update must carry the full configuration again.

Memory BIST
-----------

A rising edge on ``bist_mode`` stops the sample port, finishes the block in
work and tests all twelve memories. ``bist_done`` rises at the end, with
``bist_fail`` valid. The test destroys the stored blocks and coefficients, so
the chip stays idle until ``core_rst_n``. Bring-up then starts again.

Board
-----

Outputs are rated for a 5 pF load. Every side has core and I/O supply pads,
and all 24 must be connected. The output budgets assume the chip's own pads
drive the board load directly.
