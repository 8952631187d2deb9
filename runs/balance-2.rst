balance-2: the balance target from placement on, stage spread 72.1 ps, ir failed
==============================================================================

Second of the stage balance attempts. ``make signoff`` ran at commit c366d5a
on a copy of signoff-5's build folder, so synthesis and the floorplan are
signoff-5's and every stage from placement on ran again, on 8 threads. It
is not a clean-checkout run.

What the paths of signoff-5 showed
----------------------------------

``flow/stage_paths.tcl`` and ``scripts/stage_paths.py`` on signoff-5's final
database (20 worst paths into each stage's registers at SS, reset
synchronizers left out; skew is capture arrival plus pessimism removed minus
launch arrival, cell and wire are the data path's delays, dist the Manhattan
distance between start and end register):

.. code-block:: text

   stage              paths  slack  launch capture  crpr  skew   cell   wire levels bufs  slew   cap  dist(um)
   fft_stage1            16  310.5   399.0   364.7  40.8   6.5  591.4   28.5     12    0 213.8  17.6   125.0
     median of paths         398.7   430.5   345.5  40.8        525.0    1.1     13    3  54.0   9.2    85.7
   fft_stage2            16  338.9   409.4   344.5  46.4 -18.5  572.5    4.2     12    0 112.6   8.3    26.3
     median of paths         468.6   403.9   344.0  46.4        454.7    0.2     12    0 112.2   8.3    22.7
   fft_lane_rotator      19  326.3   399.1   346.6  40.8 -11.7  607.2    0.1     13    1 204.4  15.6    45.2
     median of paths         336.5   399.1   339.4  40.8        580.7    0.1     13    1 150.5  16.3    34.8
   fft_w64_rotator       19  347.0   399.6   337.5  36.3 -25.8  573.6    0.0     13    1 123.7  12.9    45.6
   router_lookup         20  504.2   429.2   337.9  13.9 -77.4  347.9    4.2      5    0 168.5  14.9    96.6

- The delay is in the cells: 12 to 13 levels of adders and multiplexers, 520
  to 600 ps, against 5 to 7 levels and 350 to 400 ps in the router stages.
  Wire delay proper is small, but long nets show up as slow cells: the worst
  stage 1 path ends in an ``AO21x1`` that drives 17.6 fF with 201 ps of slew.
- Stage 1's paths are long: the median distance from start to end register
  is 86 um, and the paths from lane 0's last delay-line tap carry three
  buffers. Stages 2, 3 and 4 span about 25 um.
- Clock skew costs the FFT paths 0 to 50 ps, and the router paths more (up
  to 77 ps), so it is not what sets the spread.
- Lane 0's stage 1 delay line lay spread up the west pass-through column
  beside the SRAM band (42 registers above y = 60 um, up to 107 um from the
  butterfly logic at the bottom), mixed with the pass-through's stage A
  registers; lanes 1 to 3 were compact (picture below: lane 0 red, 1 green,
  2 blue, 3 amber, stage 1 light, stage 2 dark, framer black, made by
  ``scripts/plot_lanes.py``).

.. image:: images/balance-2-lanes-signoff-5.png
   :width: 600

What changed
------------

``flow/balance.tcl`` holds the FFT stage registers' clock pins to 460 ps of
setup uncertainty (the SDC's 30 ps plus a 430 ps balance target), scan
inputs left out, in three places: for timing-driven global placement
(``PRE_GLOBAL_PLACE_TCL``), for the placement-stage repair and one setup
repair after it (``PRE_RESIZE_TCL``, ``POST_RESIZE_TCL``), and for one setup
repair after the tree. It is taken off before any SDC is written, so the
sign-off SDC keeps the specification's budgets.

Results by stage
----------------

Worst slack per stage at SS (ps). Placement: ideal clocks, placement
parasitics; global route: propagated clocks, placement parasitics on the
routed-stage database; final: the own check.

.. list-table::
   :header-rows: 1

   * - stage
     - signoff-5 placement
     - balance-2 placement
     - balance-2 global route
     - balance-2 final
   * - fft_stage1
     - 299.6
     - 491.5
     - 444.0
     - 462.1
   * - fft_stage2
     - 346.5
     - 497.7
     - 445.5
     - 461.5
   * - fft_lane_rotator
     - 334.9
     - 443.2
     - 418.2
     - 428.7
   * - fft_stage3
     - 455.6
     - 461.7
     - 445.5
     - 453.9
   * - fft_stage4
     - 455.0
     - 469.1
     - 458.4
     - 460.4
   * - fft_w64_rotator
     - 367.4
     - 447.1
     - 423.4
     - 426.5
   * - fft_cross1
     - 416.4
     - 485.6
     - 451.4
     - 455.7
   * - fft_cross2
     - 457.4
     - 475.3
     - 460.8
     - 470.6
   * - router_lookup
     - 544.7
     - 536.4
     - 502.7
     - 498.7
   * - router_broadcast
     - 525.4
     - 528.3
     - 488.0
     - 489.8
   * - router_bank_port
     - 561.8
     - 562.9
     - 463.7
     - 470.2
   * - spread
     - 262.2
     - 119.7
     - 84.5
     - 72.1

Timing-driven global placement did most of it: lane 0's delay line now
lies with its butterflies (no lane 0 stage 1 register above y = 60 um) and
the FFT paths came out 100 to 190 ps faster at placement. The repair at
placement found nothing to do (``tns max 0.0``: with ideal clocks every FFT
path already met the tighter target). After the tree the balance repair
found 354 endpoints under it; the ECO found every stage above its target
(423.7 ps) and swapped no cell:

.. code-block:: text

   [INFO RSZ-0094] Found 354 endpoints with setup violations.
       final |       1 |    1082 |      334 |      0 |     0 |    +0.3% | -136.794 |  -146256.6 |   -37438.7 |    320 | tx_out[319]
   round 1: no LVT cell left on the paths below target
   worst hold slack at FF after the ECO 2.7 ps (floor 2.7 ps)
   68575 nets, 2 special nets, 1094 pins, 146657 components compared; 0 masters swapped for their twins
   PASS compare_wires: only twin masters changed
   PASS stage_balance: worst slacks 72.1 ps apart, fft_w64_rotator to router_lookup (at most 100 ps)

The worst paths afterwards (same report as above):

.. code-block:: text

   stage              paths  slack  launch capture  crpr  skew   cell   wire levels bufs  slew   cap  dist(um)
   fft_stage1            20  462.1   408.6   335.4  41.2 -32.0  456.3    0.0     13    0  60.9   4.6    26.9
     median of paths         492.1   405.7   342.0  41.2        442.8    0.1     12    0  64.3   4.8    18.1
   fft_lane_rotator      20  428.7   402.9   341.8  46.2 -14.9  500.0    0.3     13    1  64.0  24.3    35.0
   fft_w64_rotator       20  426.5   406.6   334.6  41.1 -30.9  488.8    0.2     12    1  48.4  23.8    35.9
   router_lookup         20  498.7   399.1   335.1  42.0 -22.0  408.3    3.8      6    0 124.8  15.0    88.5

.. image:: images/balance-2-lanes.png
   :width: 600

What failed
-----------

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 551 s
           fail drop/VSS: 2.0126 % (at most 2), 14.1 mV at u_tx_pipe.tx_out[13]$_DFF_P_ (171.639, 110.16)
   FAIL  record       16 of 18 items passed, 0 s
           fail setup_slack_ns: 0.073796, recorded as 0.096569 (within 0.02)
           fail wire_length_um: 3.2884e+05, recorded as 3.6197e+05 (within 7.24e+03)
   SIGNOFF FAIL chengde_fdi (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares with signoff-5's ``runs/signoff.csv``; this run
was not recorded (no ``--record``), and wire length fell by 9%.

The IR miss has one cause. The sign-off SDC's port budgets count from the
clock pin of one register (``-reference_pin``), and for ``tx_out`` that
register is an FFT one (``u_fft.g_lane[2].u_w64_rotator.out_q[4]``), so the
460 ps uncertainty on the FFT registers' clock pins reached every
``tx_out`` path. The repair after the tree worked on them (``tx_out[319]``
is the worst endpoint it reports) and left 334 ``rebuffer`` cells in the
netlist against 178 in balance-1; 86 of them stand in the north-east corner
(x > 168 um, y > 98 um), where there were none in balance-1, beside 83
``tx_out`` registers and 83 output buffers. The VSS drop there rose from
4.8 mV to 14.1 mV. Commit 044ba1e gives the output ports other than
``scan_out`` a setup false path while the target is on; a session on this
run's clock-step database showed ``tx_out[0]`` untouched by the target and
the SDC written before and after identical.

.. image:: images/balance-2-routed.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure (sign-off run)
     - signoff-5
     - balance-2
   * - setup slack at SS, func / shift
     - +96.6 / +418.8 ps
     - +73.8 / +418.1 ps
   * - hold slack at FF / SS
     - +9.2 / +22.4 ps
     - +2.7 / +18.9 ps
   * - power at TT
     - 69.05 mW
     - 68.25 mW
   * - leakage at TT
     - 1.195 mW
     - 1.199 mW
   * - cell area
     - 9,795.7 um²
     - 9,771.2 um²
   * - cells
     - 68,364
     - 68,122
   * - SLVT share
     - 11.3%
     - 12.3%
   * - wire length
     - 361,969 um
     - 328,838 um
   * - clock slew at TT
     - 41.6 ps
     - 24.7 ps
   * - IR drop (worst rail)
     - 1.39%
     - 2.01% (fail)

The worst hold path at FF (+2.7 ps) is a scan path from an FFT register into
``u_tx_pipe.tx_out[292]``'s scan input through three hold buffers; the
``tx_in`` input paths into stage A follow at +6.0 ps.
