grade-2: the 1.1 GHz grade with its own grid and margins, to GDS and sign-off
=============================================================================

Second trial of the 1.1 GHz grade, and its first full build. ``make final
GRADE=1100`` ran at commit 217797f on 8 threads from an empty build, with
the fixes that grade-0 and grade-1 justified: M5 core straps at 2.7 um
(``PDN_M5_PITCH``), a setup repair margin of 20 ps (``SETUP_SLACK_MARGIN``)
and a setup guard of 40 ps in the hold pass (``HOLD_SETUP_MARGIN``). The views
of this build (``make views GRADE=1100``) were committed as 449e978, and
``make signoff GRADE=1100 SIGNOFF_ARGS=--record`` ran on the build at that
commit. It is not a clean-checkout run.

Global route
------------

No overflow (M2 45.5%, M3 31.4%, M4 22.3%, M5 5.4%, M6 21.0%), so the
denser M5 straps cost the router nothing that it needed. The flow's setup at
SS rose from +2.4 ps (grade-1) to +22.0 ps, FF hold stayed at the margin
(+14.0 ps), 59,492 cells with 2,333 hold buffers, SLVT 13.0%.

.. code-block:: text

   class (ps, SS, one corner)   grade-1 route   grade-2 route   grade-2 final
   converter port                     129.2           129.0           128.7
   pass-through in                     21.4            27.9            29.4
   pass-through out                   136.0           135.3           130.4
   stream ready in                      9.0            31.9            30.9
   stream outputs                     286.3           286.3           287.3
   SRAM read capture                  538.9           538.9           545.9
   bank write into SRAMs              256.6           263.1           290.5
   crossbar                           358.0           356.7           359.2
   FFT stages, rotators               313.2           313.1           326.6
   clock-gate enables                  56.0            56.2            82.0
   crossings clk to pclk              728.4           728.7           731.1
   crossings pclk to clk              316.8           317.0           328.0

The stream ready paths gained 23 ps: the repair now sized and buffered the
ready nets at global route, with 20 ps to reach. The worst path is now the
pass-through input (``tx_in[242]`` to ``u_tx_pipe.stage_a[242]``), whose
hold cells the 40 ps guard holds back.

Sign-off
--------

Detailed routing ended with 0 violations. The sign-off gave:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 203 s
   PASS  ir           2 of 2 items passed, 645 s
   FAIL  goals        6 of 8 items passed, 0 s
   SIGNOFF FAIL chengde_fdi_1100 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

Every check of the sign-off passed but the project's hold floor:

.. code-block:: text

   hold_slack_func_FF_ns   0.004882 (at least 0.005)   fail
   hold_slack_shift_FF_ns  0.004882 (at least 0.005)   fail

The worst hold path at FF runs from ``u_fft.u_cross.out_q[34]`` through one
inverter to ``u_router.bc_data[76]``, +4.9 ps, with the next endpoints at
+7.7 and +8.4 ps. The flow's own final reading was the same, +4.9 ps, so
hold at FF moved 10.1 ps from the clock step, where the repair had left it
at its 15 ps margin, to the extracted route. 5 ps of floor and that move ask
more than 15 ps, so the next build repairs hold to 20 ps.

The rest of the sign-off figures:

.. list-table::
   :header-rows: 1

   * - figure
     - grade-2
   * - setup at SS, func / shift
     - +29.4 / +328.0 ps
   * - hold at SS / FF
     - +33.2 / +4.9 ps
   * - static drop VDD / VSS
     - 0.69% / 0.71% (limit 2%), worst at the SRAMs
   * - port-register skew, func at SS
     - 16.1 ps (limit 45.5 ps)
   * - placed cells, cell area
     - 59,484, 9,236 um²
   * - power at TT
     - 72.6 mW (12.5 clock, 15.4 sequential, 11.2 combinational, 33.5 SRAMs)

The drop fell from the projected 1.97% on VSS with the 1.0 GHz grid to
0.71%, and its worst place moved from the north-east corner to the SRAMs.
Own checks on the build: stage balance 74.0 ps (``fft_w64_rotator`` to
``router_lookup``), fanout worst 30 sinks (map lookup), SLVT 13.0%, all
passing. The stage balance ECO swapped no cell.

.. image:: images/grade-2-routed.png
   :width: 600

The grid (``make picture``, grid view): M5 straps in blue at 2.7 um, M6 in
red below the SRAM band, the SRAMs in grey.

.. image:: images/grade-2-grid.png
   :width: 600

Next
----

grade-3 repairs hold to 20 ps in the grade (``HOLD_SLACK_MARGIN`` set by
the Makefile for the 1.1 GHz grade, so that the 1.0 GHz grade's stage keys
stay as they are), from a clean checkout.
