Sizing of EQ_TAPS
=================

``EQ_TAPS`` may be 4 to 8 and is set to the value that brings the chip
nearest the plan's 31,000 cells. Each value was synthesized with the
project's synthesis script at the slow corner against ``constraints/func.sdc``,
on the RTL with the engine's clock gates (commit 97012b6 and later), and
counted with ``scripts/cell_count.py``. Cells are counted without buffers,
ties, pads and macros.

.. table:: Cell count by EQ_TAPS

   ======== ======== ======= ======= =================== ==============
   EQ_TAPS  cells    flops   buffers standard-cell area  all cells
                                      (um2)
   ======== ======== ======= ======= =================== ==============
   4        45,136   8,099   3,321    770,808             48,547
   5        49,759   8,428   3,549    831,325             53,398
   6        50,160   8,460   3,272    831,489             53,522
   7        55,122   8,789   3,752    898,270             58,964
   8        55,098   8,821   3,815    901,015             59,003
   ======== ======== ======= ======= =================== ==============

Every value lies above 31,000, so the smallest, 4, is nearest and is the
chip's setting. Throughput does not depend on it: the workload run measures
1,124 core cycles per block at 4 taps, as at 6.

The plan's estimate left out most of the storage that the specification
fixes. The configuration ring alone holds about 2,800 flip-flops (a
1,096-bit shift register, its shadows and the core's copy of the
configuration), and the engine holds the block's coefficients, its context
and the statistics of eight channels. Before the engine's clock gates, 6 taps
gave 54,468 cells; the gates removed the hold multiplexers of the pipeline
registers and brought it to 50,160.
