eco-hold-1: hold repair on the routed database of the 1.0 GHz grade
====================================================================

The routed ECO stage gained a third session, ``flow/eco_hold.tcl``. It reads
the twin database with the parasitics that ``flow/eco_extract.tcl`` wrote, at
SS and FF, repairs hold to ``ECO_HOLD_MARGIN`` with the HB hold buffers freed
for the repair alone, and routes the new cells incrementally with the procs
of ``flow/eco_route.tcl``. We ran ``make eco`` on 8 threads from the
``5_3_fillcell.odb`` of the release 1.3 build of the 1.0 GHz grade, then
``make final`` and ``signoff run --only routing,antenna,slack``. It is not a
clean-checkout run, and the other sign-off checks were not run.

Cause
-----

The flow repairs hold to 15 ps at the clock step and after global routing,
and hold at FF moved by about 10 ps from there to the extracted route. The
flow's ECO session saw +5.0 ps at FF and the sign-off +8.7 ps. The repair
now reads the extracted parasitics, so it meets the move where it arises.

Run
---

.. code-block:: text

   [INFO RSZ-0046] Found 102 endpoints with hold violations.
   [INFO FLW-0962] 100 instances legalised, 200 nets cleared for routing
   [INFO DRT-0199]   Number of violations = 206.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0948] removed 23 SRAM pin keep-out obstructions

Every added cell is an HB4xp67 next to an input port: 96 on the
pass-through inputs (``tx_in``), three on the stream ready inputs
(``sub0_ready``, ``sub2_ready``, ``sub3_ready``) and one on ``conv_valid``.
Detailed routing needed four iterations, and no
DRT-1231 stop occurred. The SRAM pin keep-out stayed in place during both
routers.

.. code-block:: text

   step                                   time
   extraction (eco_extract.tcl)           0:32
   twin session (eco.tcl)                 1:26
   DEF write and compare_wires.py         0:08
   hold session (eco_hold.tcl)           24:51   detailed route 20:29
   make eco in all                       27:02
   make final                             3:54
   signoff --only routing,antenna,slack   5:56

Results
-------

.. code-block:: text

                                     before ECO    after ECO
   flow, hold at FF (both modes)         +5.0         +9.2
   flow, setup at SS                    +88.3        +35.0
   sign-off hold, func FF                +8.7        +10.3
   sign-off hold, shift FF               +8.7        +10.3
   sign-off hold, func and shift SS     +22.6        +22.2
   sign-off setup, func SS              +81.2        +27.3
   routing violations                       0            0
   cells                               59,464       59,564
   cell area (um2)                      9,218        9,228

The route moved FF hold by 0.8 ps in the flow, so 10 ps of margin leaves
5.3 ps above the 5 ps floor in the sign-off. The antenna check is not
applicable on this kit.

The setup cost is large. The worst setup path is now ``sub3_ready`` to
``u_bank3.sub_data[6]`` at +27.3 ps, since the hold pass keeps only the
flow's setup guard of 25 ps on the paths it buffers, and the HB4xp67 on
``sub3_ready`` took about 54 ps of it. A larger guard in the ECO, or a
smaller buffer on the ready inputs, was not tried.
