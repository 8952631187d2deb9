grade-1: the 1.1 GHz grade with the period alone, to global route
=================================================================

First trial of the 1.1 GHz grade. ``make grt GRADE=1100`` ran at commit
a6b7acd on 8 threads, from an empty build: synthesis with
``ABC_CLOCK_PERIOD_IN_PS`` = 909, the 1.0 GHz floorplan, grid and pins,
placement with the stage balance target of 339 ps (909 less 570), the clock
step with scan reordering and the split hold repair, and global route. Every
setting is the 1.0 GHz grade's except those that follow the period. Its
figures come from ``make report`` and ``make class-slacks`` on
``4_cts`` and ``5_1_grt``, and from ``scripts/check_slvt.py``.

What the run showed
-------------------

- Synthesis gave the same netlist as at 1000 ps, cell for cell (56,113
  cells). With ``-noabc`` and the speed script, ABC's delay target
  (``-D 909``) changed no mapping. The new period has to be met by placement
  and repair.
- Global route had no overflow (M2 45.5%, M3 30.2%, M4 22.4%, M6 19.8%).
- The flow's setup at SS was +2.4 ps with both corners loaded, and +9.0 ps in
  the one-corner reading of the classes. The worst path is again a stream
  ready input:

.. code-block:: text

   sub0_ready (in)                               400.0 external delay
   input262/Y (HB2xp67_ASAP7_75t_L)      3 loads   66.0
   _71638_/Y (OR2x2_ASAP7_75t_SL)       18 loads   60.1
   place9219/Y (BUFx2_ASAP7_75t_L)      28 loads  106.7   slew 185 ps
   _71771_ AO21x1, _71772_ AO21x1, _71773_ OA21x2  127.6
   u_bank0.sub_data[51] D                          slack +9.0

- The port buffer of ``sub0_ready`` was swapped for an ``HB2xp67`` by the
  hold pass of the clock step, which allowed it while the path kept the
  hold pass's 25 ps setup guard. Global route then took 9.6 ps from the
  class. The ready net behind the ``OR2x2`` is a ``BUFx2`` with 28 loads and
  185 ps of slew, which the setup repair did not touch because the path met
  timing.
- The clock-gate enables went from -1.3 ps (projection) to +56.0 ps: the
  repair sized the reset buffer tree once the path missed.

Worst setup slack by class (ps, SS, ``func``, one corner):

.. code-block:: text

   class                 grade-0 (909)   clock step   global route
   converter port              152.9        147.8         129.2
   pass-through in              11.3         39.9          21.4
   pass-through out            152.7        145.4         136.0
   stream ready in              -9.8         18.6           9.0
   stream outputs              263.4        290.1         286.3
   SRAM read capture           539.4        542.3         538.9
   bank write into SRAMs       271.9        285.9         256.6
   crossbar                    339.3        387.4         358.0
   FFT stages, rotators        329.3        338.4         313.2
   clock-gate enables           -1.3        103.4          56.0
   crossings clk to pclk       722.0        733.6         728.4
   crossings pclk to clk       320.4        347.7         316.8

Other figures at global route: hold +37.2 ps at SS and +15.0 ps at FF (the
flow's margin), 59,493 cells with 2,338 hold buffers, 11,483 um² of cell
area with the SRAMs, SLVT 13.0% of 59,485 cells, clock latency at SS
372.8 to 434.4 ps (spread 61.6 ps).

Fixes for grade-2
-----------------

- Port paths lost 10 to 19 ps between the clock step and global route
  (stream ready 9.6 ps, pass-through in 18.5 ps). The grade's repair keeps
  20 ps of setup slack (``SETUP_SLACK_MARGIN``), so that the ready nets get
  buffered and sized, and the hold pass keeps 40 ps (``HOLD_SETUP_MARGIN``),
  so that it no longer turns a ready port's buffer into a hold cell. Both
  are set for the grade's flow variant only.
- The drop: M5 straps at 2.7 um (``PDN_M5_PITCH``), from grade-0.

Not checked here: detailed routing, extraction and the sign-off, which
grade-2 takes on.
