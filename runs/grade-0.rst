grade-0: the 1.0 GHz build of release 1.2 at 909 ps
====================================================

A projection for the 1.1 GHz grade from signoff-9's database, with no new
flow run. The inputs were the final database of signoff-9 (the build of
commit a9a05fa), its sign-off parasitics at SS (``parasitics/SS.spef``) and
its power table (``power/instances.tsv``, TT, the workload's activity at
1.0 GHz). Both scripts are committed:

.. code-block:: text

   CLASS_ODB=6_final.odb CLASS_SPEF=SS.spef CLASS_SDC=constraints/func.sdc      CLASS_OUT=classes_1000.txt openroad scripts/class_slacks.tcl
   CLASS_ODB=6_final.odb CLASS_SPEF=SS.spef CLASS_SDC=constraints/func_1100.sdc CLASS_OUT=classes_1100.txt openroad scripts/class_slacks.tcl
   DROP_ODB=final.odb DROP_POWER=instances.tsv DROP_NET=VSS DROP_SCALE=1.1001 DROP_MACRO_MW=2.75 [DROP_M5_PITCH=2.7] openroad scripts/drop_projection.tcl

``class_slacks.tcl`` loads the SS Liberty alone, as the sign-off does, and
gives the worst setup slack of each path class. Its worst path at 1.0 GHz
is the sign-off's (+81.2 ps from ``sub1_ready``).

Setup by path class
-------------------

Worst setup slack at SS in ``func`` (ps). Every class loses exactly 91 ps:
the port budgets are fixed in ns, so a port path loses the whole period
change, and so do the paths between registers and the crossings, whose bound
is one core period.

.. code-block:: text

   class                 1000 ps   909 ps   worst path
   converter port          243.9    152.9   conv_data[15] -> u_conv_in.beat_data[15]
   pass-through in         102.3     11.3   tx_in[19] -> u_tx_pipe.stage_a[19]
   pass-through out        243.7    152.7   u_tx_pipe.tx_out[295] -> tx_out[295]
   stream ready in          81.2     -9.8   sub1_ready -> u_bank1.sub_data[14]
   stream outputs          354.4    263.4   u_bank1.sub_valid -> sub1_valid
   SRAM read capture       630.4    539.4   u_bank1 SRAM 0 rdata_out[3] -> u_bank1.capture[0][3]
   bank write into SRAMs   362.9    271.9   u_bank0 write port 0 mask_register[1] -> SRAM wmask_in[55]
   crossbar                430.3    339.3   u_core_reset_sync.stage2 -> u_bank3.write_port[1].u_port.wen
   FFT stages, rotators    420.3    329.3   u_fft lane 2 stage4.out_i[9] -> w64 rotator imag_sum[18]
   clock-gate enables       89.7     -1.3   u_core_reset_sync.stage2 -> u_regs.u_gate.u_icg/ENA
   crossings clk to pclk   813.0    722.0   u_regs.rsp_err -> u_apb.apb_pslverr
   crossings pclk to clk   411.4    320.4   u_apb.req_addr[9] -> u_regs.offset0[2]

Two classes fail at 909 ps and one is thin. Each is a port or a
distribution net, so the period, not the logic depth, sets them. The FFT,
crossbar and SRAM classes keep 270 ps or more.

- Stream ready in, -9.8 ps. The path has 410 ps from the port to the
  register. ``sub1_ready`` drives an input ``BUFx2`` (51 ps, 14.7 fF), a
  ``NOR2`` and an ``OR2x2`` with 21 loads, then a ``BUFx2`` that feeds 16
  output-register multiplexers (98 ps), and three levels of ``AO21`` and
  ``OA21`` into ``u_bank1.sub_data[14]``. The capture register is clocked
  57 ps ahead of the reference register that the budget counts from. The
  gain must come from sizing and buffering the ready nets, which repair
  left alone at 1.0 GHz because the path met timing there, and from keeping
  the port buffer a buffer: the flow's hold pass may make it a hold cell.
- Clock-gate enables, -1.3 ps. The synchronized core reset reaches the
  register block's clock gate through four levels of ``BUFx2`` with 19 to
  31 loads each (420 ps of the path). The gate is clocked from near the
  root, 122 ps before the reset synchronizer. Sizing of that buffer tree is
  the gain.
- Pass-through in, +11.3 ps. The 550 ps budget leaves 330 ps, and the path
  is three ``HB4xp67`` hold cells (the port buffer swapped for hold and two
  more), 248 ps in all. Hold at FF, not logic, sets it, so the gain can only
  come from the clock at the ``stage_a`` registers or from fewer hold cells.

Synthesis at the new period, Vt and placement have little to give these
paths: each has three to seven cells, and the worst are already LVT cells
picked by the repair. The clock tree is the other lever, but the port
registers' skew is itself a sign-off limit.

Static drop
-----------

The workload's power grows with the clock, 1000/909 = 1.10 for the internal
and switching parts, and the drop analysis takes 2.75 mW for each SRAM in
place of 2.5. Worst static drop (``drop_projection.tcl``, supplies ideal at
the M9 pins):

.. code-block:: text

   case                                  VDD                  VSS
   1.0 GHz powers, 2.5 mW an SRAM      1.27%                1.63%
   1.1 GHz powers, 2.75 mW an SRAM     1.40%                1.79%
   same, M5 straps at 2.7 um           0.63%                0.86%
   sign-off, signoff-9 (1.0 GHz)       1.29%                1.79%

The script reads 0.91 to 0.98 of the sign-off's figure, so at 1.1 GHz the
sign-off would read about 1.42% on VDD and 1.97% on VSS, against the limit
of 2%. The worst VSS drop is in the north-east corner (``u_tx_pipe.tx_out[13]``
at 171.6, 110.2 um), in the east edge column beside the SRAM band. That
band has no M6 straps, so the top rows reach the last VSS M8 strap, at
y = 101.9 um, only through 8 um of the 0.12 um M5 straps. VDD's worst lies at the
foot of the band in the west edge column (20.5, 78.6 um). The M8 and M9
straps stay as in 1.2, so the fix lies below M8: M5 straps at half the
pitch (2.7 um, the same width and spacing) shorten the rails' way to the
straps everywhere and took the projection to 0.63% and 0.86%.

Plan for the first trial build
------------------------------

- grade-1: the 1.0 GHz flow with the grade's period alone (synthesis's
  clock, the mode files, the stage balance target of 339 ps), through global
  route, to see what the repair does with the ready and reset nets once
  they miss.
- grade-2: the fixes that grade-1's reports justify, with the M5 straps at
  2.7 um for the drop.
