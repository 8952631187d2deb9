grade-3: the 1.1 GHz grade with hold repaired to 20 ps, signed off
==================================================================

Third build of the 1.1 GHz grade, and its release build. ``make final views
GRADE=1100`` ran from a clean clone of commit f78d3a1 on 8 threads with an
empty build. The only change from grade-2 is the hold repair margin of the
grade, 20 ps instead of 15 ps (``GRADE_FLOW_ARGS`` in the Makefile), because
grade-2 ended at +4.9 ps of FF hold after a 10.1 ps move from the clock
step. The views of this build were committed as 9d78735, and ``make signoff
GRADE=1100 SIGNOFF_ARGS=--record`` then ran on the build in that checkout,
with no stage run again (``runs/release-1.3.rst``).

Global route
------------

No overflow (M2 45.9%, M3 31.7%, M4 22.3%, M5 5.6%, M6 21.6%). The flow's
setup at SS was +23.9 ps and its hold at FF +13.2 ps, 64,469 cells with
7,312 hold buffers against 2,333 in grade-2, SLVT 12.0%. The hold pass after
global routing stopped short of its margin on the pass-through inputs:

.. code-block:: text

   repair_timing -setup_margin 20 -hold_margin 20 -repair_tns 100 -hold -setup_margin 40 -verbose
   [INFO RSZ-0046] Found 212 endpoints with hold violations.
       final |       0 |     211 |            0 |    +0.2% |  13.223 |   0.000 | u_tx_pipe.stage_a[215]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Those paths have 24 to 30 ps of setup at SS, under the hold pass's 40 ps
guard, so it added no more delay to them. In grade-2 the same inputs ended
at +7.8 ps of FF hold after routing, above the floor.

Worst setup slack by class (ps, SS, ``func``, one corner, ``make
class-slacks``; final on the flow's extraction):

.. code-block:: text

   class                    grade-2 final   grade-3 route   grade-3 final
   converter port                   128.7           127.6           126.7
   pass-through in                   29.4            28.5            32.2
   pass-through out                 130.4           137.2           141.0
   stream ready in                   30.9            30.6            45.5
   stream outputs                   287.3           288.5           277.4
   SRAM read capture                545.9           538.7           545.9
   bank write into SRAMs            290.5           253.4           261.3
   crossbar                         359.2           357.5           363.0
   FFT stages, rotators             326.6           287.1           336.2
   clock-gate enables                82.0            54.6            88.2
   crossings clk to pclk            731.1           728.8           733.4
   crossings pclk to clk            328.0           317.5           330.6

The FFT class read 287.1 ps at global route, 52 ps under its balance target
of 339 ps, on a stage 1 delay-line path that the hold buffers lengthened;
the stage balance ECO brought it back to 336.2 ps.

Final and sign-off
------------------

Detailed routing ended with 0 violations. The stage balance ECO swapped 73
cells to SLVT on the FFT paths below its target (lowest stage 334.3 ps, then
336.2 ps), and left hold at FF at +9.8 ps and setup at +30.5 ps in the
flow's timing.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 269 s
   SIGNOFF PASS chengde_fdi_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - grade-2
     - grade-3
   * - setup at SS, func / shift
     - +29.4 / +328.0 ps
     - +32.2 / +330.6 ps
   * - hold at FF / SS (floor 5 ps)
     - +4.9 / +33.2 ps
     - +8.5 / +32.0 ps
   * - static drop VDD / VSS
     - 0.69% / 0.71%
     - 0.69% / 0.71%
   * - port-register skew, func at SS
     - 16.1 ps
     - 15.9 ps (limit 45.5 ps)
   * - clock slew at TT
     - 29.4 ps
     - 28.4 ps (limit 60 ps)
   * - stage balance
     - 74.0 ps
     - 74.5 ps, fft_lane_rotator to router_lookup
   * - placed cells, cell area
     - 59,484, 9,236 um²
     - 64,461, 9,744 um²
   * - SLVT share
     - 13.0%
     - 12.1%
   * - power at TT
     - 72.6 mW
     - 73.1 mW

Own checks on the build: stage balance 74.5 ps, fanout worst 30 sinks (map
lookup), SLVT 12.1%, scan flush and the four-state reset check, and the
read-back of the views with the LEF compared to the 1.0 GHz grade's.

The 5 ps more of hold margin cost 4,977 cells, 508 um² and 0.5 mW at TT,
nearly all of them hold buffers on paths that sat between 15 and 20 ps
after the clock step. The release floor would also have been met with a
margin between the two; this build does not tell how close to 15 ps it
could go.

.. image:: images/grade-3-routed.png
   :width: 600
