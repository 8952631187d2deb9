signoff-3: first make signoff from a clean checkout, with the router re-cut
=========================================================================

signoff-2 left the rtl register check, slew at every corner, the lookup
fanout, the stage balance and ``scan_out`` after reset open. The changes for
this pass were:

- The write collisions are resolved in the router's broadcast cycle. The
  lookup register holds each lane's request per subcarrier and SRAM, the
  broadcast cycle registers each write port's winners and word in
  ``bc_select``, and the bank port only muxes the bins into the bank write
  register.
- The written-half record and the FFT delay lines are registers of their own
  per slot and per tap, so that the flow's synthesis names them as the RTL
  does.
- The flow's SDC limits fanout to 32 for repair, and hold is repaired with a
  15 ps margin.
- Each ``scan_out`` is the chain's last flop ANDed with test_mode, behind a
  port buffer.

The build ran ``make signoff`` in a fresh clone of main (commit c5776fc)
with an empty build folder, 63 minutes from synthesis to GDS on 8 threads. It stopped
after the own checks, because they were a prerequisite of the sign-off run.
That was changed (commit 5b3d942), and ``make signoff`` was run again on the
same build folder, which rebuilt nothing and ran the sign-off and the own
checks.

Results
-------

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail pending/slew/func/SS: nothing fails under the pending row
           chengde_fdi:electrical:slew/func/SS: remove the row
   FAIL  rtl          6 of 7 items passed
           fail pending/registers: nothing fails under the pending row
           chengde_fdi:rtl:registers: remove the row
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       13 of 18 items passed
   SIGNOFF FAIL chengde_fdi (not signed off): 26 passed; failed: rtl, electrical, record

   FAIL stage_balance: worst slacks 197.1 ps apart, fft_w64_rotator to router_lookup (at most 100 ps)
   PASS fanout map lookup: 240 registers, worst 30 sinks at u_router.bc_port[0].high[0]$_DFF_P_, 0 over 32 []
   PASS slvt_share: 11.3% of 68064 cells (at most 32%)
   PASS scan_flush: 16 chains give the pattern back after their length (130 s)
   PASS reset_xcheck: every control output known after both resets (21 s)

Every check that measures the layout passed. rtl and electrical failed only
on their pending rows, which had no miss left under them, and record on
figures that moved from signoff-2. The core, however, was 175.662 um wide,
because the floorplan still sized it from the new netlist, while the RTL
freeze fixed 175.446 x 110.160 um. The floorplan was then changed to use the
frozen outline (commit f529273), so this pass is not the one that is signed
off.

.. image:: images/signoff-3-routed.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-3
   * - setup slack at SS (func)
     - +121.0 ps
     - +100.1 ps
   * - hold slack at FF (func)
     - +0.075 ps
     - +8.7 ps
   * - slew misses (SS / TT / FF)
     - 11 / 10 / 29 pins, up to 338.1 ps
     - 0, worst 280.2 ps
   * - rtl register pairs that differ
     - 440
     - 0
   * - die
     - 179.766 x 114.480 um
     - 179.982 x 114.480 um
   * - placed cells, cell area
     - 65,592, 9,567 um²
     - 68,064, 9,773 um²
   * - hold buffers
     - 9,499
     - 11,472
   * - power, IR drop
     - 68.2 mW, 1.52%
     - 69.0 mW, 1.44%
   * - wire length
     - 348,710 um
     - 367,105 um
   * - stage balance spread (own check)
     - 460.2 ps
     - 197.1 ps
   * - worst lookup fanout (own check)
     - 37
     - 30
   * - SLVT share (own check)
     - 9.4%
     - 11.3%
   * - scan_out after reset (own check)
     - unknown
     - known

Stage balance
-------------

Worst setup slack into each stage at SS, from ``6_final_paths.txt``:

.. code-block:: text

   fft_w64_rotator  310.6 ps from u_stage4.out_i[1] to u_w64_rotator.g_rotate.real_sum[9]
   fft_lane_rotator 324.8 ps from u_stage2.out_q[8] to u_lane_rotator.g_rotate.real_sum[15]
   fft_stage1       357.8 ps
   fft_stage2       398.5 ps
   fft_stage3       425.3 ps
   fft_cross1       438.8 ps
   fft_stage4       439.1 ps
   fft_cross2       448.7 ps
   router_bank_port 473.2 ps
   router_broadcast 490.5 ps
   router_lookup    507.7 ps

The router stages now lie within 34.5 ps of one another, where the bank
port had been the worst stage of the block at 196.8 ps. The span that is
left runs from the rotators' product trees to the router. The worst rotator
path starts at a stage output register whose QN feeds nine loads and a
BUFx2 with seventeen (193 ps for the two), before eleven levels of the
Booth and carry-save tree. A trial that moved the last carry-save level of
each rotator behind its register gained nothing in the FFT's own
unit synthesis (worst rotator step 418.3 ps before, 421.2 ps after, unplaced
at SS), so it was not taken.

Hold
----

The clock step inserted 10,941 hold buffers and global route 531 more. Most
of them sit on scan links from QN to the next SI, which the flow times in
both modes because it leaves scan_en free. Hold at FF came out at +8.7 ps,
on ``sub0_ready`` to ``u_bank0.credits[1]``.
