signoff-5: the stray clock sink moved, SIGNOFF PASS
====================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of main (commit
a6e7f64) with an empty build folder, on 8 threads. It differs from
signoff-4 only in the clock step, which now moves a clock sink that lies more
than 80 um from its leaf buffer to the nearest leaf of the same branch
(``flow/clock_repair.tcl``, STRAY CLOCK SINKS). Synthesis to GDS took about
65 minutes, the sign-off run 9 minutes and the own checks 4 more.

The clock step moved exactly the pin that signoff-4 failed on:

.. code-block:: text

   [INFO FLW-0972] u_tx_pipe.tx_out\[193\]$_DFF_P_: clkbuf_leaf_245_clk_regs at 93.9 um to clkbuf_leaf_243_clk_regs at 9.4 um
   [INFO FLW-0973] 1 clock sinks moved

The first sign-off run then failed only on the two pending rows of that pin,
which had nothing left under them:

.. code-block:: text

   FAIL  clocks       16 of 18 items passed, 514 s
           fail pending/slew/func/TT: nothing fails under the pending row chengde_fdi:clocks:slew/func/TT: remove the row

With the two rows removed from ``signoff/pending``, ``signoff run
signoff/chengde_fdi.toml --record`` on the same build gave

.. code-block:: text

   SIGNOFF PASS chengde_fdi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv``. The own checks of the same build:

.. code-block:: text

   FAIL stage_balance: worst slacks 193.7 ps apart, fft_stage1 to router_lookup (at most 100 ps)
   PASS fanout map lookup: 240 registers, worst 30 sinks at u_router.bc_port[0].high[0]$_DFF_P_, 0 over 32 []
   PASS slvt_share: 11.3% of 68364 cells (at most 32%)
   PASS scan_flush: 16 chains give the pattern back after their length (116 s)
   PASS reset_xcheck: every control output known after both resets (20 s)

.. image:: images/signoff-5-routed.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4
     - signoff-5
   * - verdict
     - SIGNOFF FAIL (clocks)
     - SIGNOFF PASS
   * - worst clock slew at TT
     - 63.8 ps, u_tx_pipe.tx_out[193]
     - 41.6 ps, 0 of 10,749 pins over 60 ps
   * - setup slack at SS (func / shift)
     - +95.2 / +420.6 ps
     - +96.6 / +418.8 ps
   * - hold slack at FF / SS
     - +9.1 / +22.4 ps
     - +9.2 / +22.4 ps
   * - cells, cell area
     - 68,369, 9,796 um²
     - 68,364, 9,796 um²
   * - hold buffers
     - 11,746
     - 11,741
   * - power, IR drop (VDD / VSS)
     - 69.1 mW, 1.39%
     - 69.1 mW, 1.34% / 1.39%
   * - wire length
     - 362,179 um
     - 361,969 um
   * - stage balance spread (own check)
     - 194.8 ps
     - 193.7 ps

Stage balance
-------------

The worst setup slack of each stage at SS, from the own check:

.. code-block:: text

   fft_stage1       310.5    fft_stage3       427.5    router_bank_port 484.4
   fft_lane_rotator 326.3    fft_cross2       447.5    router_broadcast 492.1
   fft_stage2       338.9    fft_stage4       448.2    router_lookup    504.2
   fft_w64_rotator  347.0    fft_cross1       400.2

The FFT stages keep the mapping that synthesis gave them, because timing
repair stops once a path meets the clock. A trial on this build's routed
database (``5_3_fillcell.odb``) swapped the LVT cells of the slowest FFT paths
for their SLVT twins, which share footprint and pins: 1,853 cells raised
stage 2 to 397.5 ps and the rotators to 369.6 and 385.8 ps, but stage 1 only
to 322.6 ps. Its worst path ends in an ``AO21x1`` that drives 17.6 fF of wire
to ``u_stage1.g_tap[0].value_i[7]`` with 201 ps of slew, which no twin
changes. The fix that followed holds the FFT stage registers to a tighter
setup target during a repair of their own after the clock tree, ahead of
routing, and keeps the twin swap as an ECO on the routed database.
