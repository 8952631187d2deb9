signoff-4: make signoff from a clean checkout at the frozen outline
====================================================================

This is the pass that the issue of record asks for: ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of main (commit f529273) with an
empty build folder, on 8 threads. It differs from signoff-3 only in the
floorplan, which now takes the frozen core of 175.446 x 110.160 um instead of
sizing it from the netlist, and in the pending rows that signoff-3 cleared.
Synthesis to GDS took 67 minutes, the sign-off run 8 minutes and the own
checks about 5 more.

Results
-------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 63.816 ps (at most 60), u_tx_pipe.tx_out[193]$_DFF_P_/CLK; 1 of 10749 pins over
           fail slew/shift/TT: 63.816 ps (at most 60), u_tx_pipe.tx_out[193]$_DFF_P_/CLK; 1 of 10749 pins over
   SIGNOFF FAIL chengde_fdi (not signed off): 27 passed; failed: clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

   FAIL stage_balance: worst slacks 194.8 ps apart, fft_stage1 to router_lookup (at most 100 ps)
   PASS fanout map lookup: 240 registers, worst 30 sinks at u_router.bc_port[0].high[0]$_DFF_P_, 0 over 32 []
   PASS slvt_share: 11.3% of 68369 cells (at most 32%)
   PASS scan_flush: 16 chains give the pattern back after their length (97 s)
   PASS reset_xcheck: every control output known after both resets (18 s)

``record`` is not applicable because the run wrote ``runs/signoff.csv``
itself. Every other check passed.

.. image:: images/signoff-4-routed.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3
     - signoff-4
   * - die
     - 179.982 x 114.480 um
     - 179.766 x 114.480 um (frozen)
   * - setup slack at SS (func / shift)
     - +100.1 / +418.5 ps
     - +95.2 / +420.6 ps
   * - hold slack at FF
     - +8.7 ps
     - +9.1 ps
   * - worst clock slew at TT
     - 54.5 ps
     - 63.8 ps (one pin)
   * - placed cells, cell area
     - 68,064, 9,773 um²
     - 68,369, 9,796 um²
   * - hold buffers (tree step + global route)
     - 11,472
     - 11,746
   * - power, IR drop
     - 69.0 mW, 1.44%
     - 69.1 mW, 1.39%
   * - wire length
     - 367,105 um
     - 362,179 um
   * - stage balance spread (own check)
     - 197.1 ps
     - 194.8 ps

The clock slew miss
-------------------

The pin is the clock of one pass-through output flop at the east column,
(165.4, 47.5) um. The tree builder hung it on ``clkbuf_leaf_245_clk_regs``
at (111.9, 7.0) um, 94 um away, with ten converter flops along the south
edge. The same pin was already on that leaf in ``4_1_cts.odb``, so no later
step moved it. At TT the leaf's own output has 16 ps of slew and its other
loads 18 to 22 ps; only the long branch to this pin reaches 63.8 ps. An SLVT
copy of the BUFx24 driver, tried in STA on the routed parasitics, lowered
it by 0.5 ps only, because the wire sets the slew.

A routed-database ECO then moved the sink to the nearest leaf of the same
branch (``clkbuf_leaf_245`` to ``clkbuf_leaf_243``, 9.4 um) and rerouted the
two nets with ``global_route -start_incremental`` and ``detailed_route``.
Detailed routing stopped three times, each after about five minutes, with

.. code-block:: text

   [ERROR DRT-1231] Pin u_bank0.record_slot\[13\].bits\[3\]$_DFF_P_/SE does not have access point

on a net that the ECO did not touch, with fill cells in and without them,
and after ``pin_access`` was run again. The move was therefore put into the
clock step instead (``flow/clock_repair.tcl``, STRAY CLOCK SINKS), ahead of
timing repair and routing. On ``4_1_cts.odb`` of this run it moves exactly
this sink. A full run with it had not finished when this record was written.

Stage balance
-------------

.. code-block:: text

   fft_stage1       306.5 ps from u_framer.slot_data[8] to u_stage1.g_tap[0].value_i[7]
   fft_lane_rotator 325.5 ps
   fft_stage2       335.5 ps
   fft_w64_rotator  349.1 ps
   fft_cross1       399.1 ps
   fft_stage3       428.4 ps
   fft_stage4       447.6 ps
   fft_cross2       449.6 ps
   router_bank_port 481.9 ps
   router_broadcast 489.9 ps
   router_lookup    501.3 ps

Compared with signoff-3, on the same RTL, the FFT stages moved by up to
51 ps between the two placements, so a single run does not rank them
reliably. Two trials aimed at the FFT end were made in the FFT's own
unit synthesis (``make -C tests/unit/fft speed``, unplaced, SS) and not
taken:

- moving the last carry-save level of each rotator behind its register
  raised the tree step from 418.3 to 479.4 ps of slack but dropped the next
  step to 421.2 ps, so the rotator's worst path did not move;
- parallel-prefix adders written out for the butterflies and the cross
  stages changed the stages by -16 to +22 ps, since synthesis already
  restructures the plain adders.

The stage-1 path of this run starts at the framer's slot register and runs
through a nine-bit ripple of MAJ cells that synthesis made for the
butterfly difference.
