synth-1: first synthesis and the FFT length
===========================================

The first synthesis of the whole RTL (``make synth``, Yosys through
OpenROAD-flow-scripts, mapped at the WC corner to LVT and SLVT cells) counted
the cells against the plan's estimate of about 48,000. It ran on the first RTL
that elaborated at the top, before the FFT fanout work.

.. code-block:: text

   cells                    58092
   cells without buffers    53744
   buffers                  4348
   inverters                8343
   flops                    10402
   clock gates              32
   macros                   8
   cell area um2            7861.4

The same count on the RTL that placement used (place-1) gave 56,028 cells,
51,967 without buffers, 10,629 flops and 7,755 um² of cells. The FFT
delay lines store alternate polarity, which removed about a thousand
inverters that the inverted-output flops of the kit had forced.

Diagnosis
---------

The design is 17% to 21% over the estimate. The unit synthesis runs give the
split: the FFT is about 23,000 cells (64% of it in the seven rotators), each
subcarrier bank about 5,100 (512 of its 1,157 flops are the written-half
record), the router about 3,100, and the register path about 650. About
7,700 of the cells are inverters next to the kit's inverted-output flops.

Decision
--------

We keep ``FFT_POINTS`` at 64. The only other length that the radix-2 lanes
allow is 32, and it would not serve the specification as written. A 32-point
frame is 8 cycles long, and a subcarrier with the 16 positions that the
specification allows needs 8 words a frame, so a stream would have no spare
cycle to catch up after an offset drop or a stall. Every figure of the
specification (frame period, bin width, native order, latency budget) would
also change. By the unit split, 32 points would have given roughly 40,000
cells, nearer the estimate. That figure is an estimate from the unit runs and
was not synthesized.
