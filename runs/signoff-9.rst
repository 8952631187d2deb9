signoff-9: release 1.2 from a clean checkout, SIGNOFF PASS
==========================================================

``make final`` and ``make views`` ran in a fresh clone of main at commit
a9a05fa with an empty build folder, on 8 threads (synthesis to GDS in 59
minutes, 02:37 to 03:36; detailed routing 37.3 minutes of it; views to
03:39). The Liberty views that it built were committed as f207305, which
changes no input of a flow stage. ``make signoff SIGNOFF_ARGS=--record`` then
ran in the same clone at f207305 on that build (03:42 to 04:02): it rebuilt
nothing, and ran the sign-off, the own checks and the read-back of the
views.

The flow is signoff-8's with the recovery changes of commit a9a05fa
(:doc:`recovery-0`, :doc:`recovery-1`): the scan chains stitched again after
the tree, by branch and leaf; hold repair with the LVT hold buffers, freed
for the hold pass alone, which keeps 25 ps of setup; input port buffers
swapped for hold buffers where their registers need hold. Synthesis,
floorplan and placement are as in signoff-8, and the clock step and global
route gave the same figures as the trial on signoff-8's placement in
recovery-1.

Tool lines
----------

.. code-block:: text

   [INFO FLW-0995] scan links 10729, within one leaf 10164
   [INFO FLW-0998] input port buffers swapped for hold buffers: 406
   [INFO RSZ-0046] Found 1800 endpoints with hold violations.
   ...global route
   Total          2768974        552630           19.96%             0 /  0 /  0
   [INFO RSZ-0046] Found 243 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 171 hold buffers.
   ...detailed route
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0948] removed 23 SRAM pin keep-out obstructions
   worst hold slack at FF before the ECO 5.0 ps
   target 417.2 ps, SLVT share 13.0%
   round 1: no LVT cell left on the paths below target
   PASS compare_wires: only twin masters changed

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 141 s
   PASS  power        4 of 4 items passed, 328 s
   PASS  routing      6 of 6 items passed, 426 s
   PASS  drc          3 of 3 items passed, 449 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chengde_fdi: 29 passed; not applicable: frozen, antenna, levels, faults, record

   hold/func/FF 0.00869 ns (at least 0), tx_in[288] to u_tx_pipe.stage_a[288]$_DFF_P_/D
   hold/func/SS 0.022574 ns (at least 0), u_fft.u_cross.out_end$_SDFF_PN0_/QN to u_bank3.word[2]$_DFFE_PP_/SI
   setup/func/SS 0.081243 ns (at least 0), sub1_ready to u_bank1.sub_data[14]$_DFFE_PP_/D

Every group passed, as in signoff-8. The own checks passed: stage balance
71.9 ps (``fft_w64_rotator`` to ``router_broadcast``, at most 100 ps), fanout
worst 30 (map lookup), SLVT share 13.0%, scan flush on the final database
and on the hand-off netlist (16 chains, with the order of
``4_scan_chains.txt``), the four-state reset check, and ``make views-check``
(setup and hold in both modes at SS and FF within 0.02 ps of the sign-off's).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - signoff-8 (1.1)
     - signoff-9 (1.2)
   * - placed cells (without the SRAMs)
     - 67,844
     - 59,464 (-12.4%)
   * - cell area without the SRAMs (um²)
     - 9,743.7
     - 9,217.7 (-5.4%)
   * - power at TT, workload (mW)
     - 68.08
     - 66.57
   * - of it clock / sequential / combinational / macros
     - 11.15 / 14.07 / 11.94 / 30.92
     - 11.14 / 14.13 / 10.38 / 30.92
   * - setup at SS, func / shift (ps)
     - +77.6 / +423.5
     - +81.2 / +411.4
   * - hold at FF / SS, both modes (ps)
     - +5.6 / +21.0
     - +8.7 / +22.6
   * - port-register skew, func SS (ps)
     - 16.6
     - 18.7 (at most 50)
   * - clock slew at TT (ps)
     - 24.7
     - 24.8
   * - static IR drop VDD / VSS
     - 1.29% / 1.82%
     - 1.29% / 1.79%
   * - signal wire (um)
     - 328,388
     - 320,765
   * - SLVT share
     - 11.4%
     - 13.0%

The cells by class (``scripts/cell_classes.tcl`` on ``6_final.odb``, power
from the sign-off's ``power/instances.tsv``):

.. code-block:: text

   class                            cells  area um2  internal mW  switching mW  leakage mW  total mW
   flops                            10749    3918.1       12.595         1.505       0.029     14.13
   clock gates                         32       9.1        0.025         0.051       0.000      0.08
   clock tree cells                  1212     374.9        6.826         4.204       0.009     11.04
   hold-repair buffers               2482     253.3        0.176         0.175       0.001      0.35
   port buffers                      1010      85.4        0.162         0.263       0.001      0.43
   setup and design-repair buffers   2874     248.0        0.456         2.200       0.004      2.66
   inverters on a flop output        5126     229.1        0.136         0.795       0.003      0.93
   scan_out gates and buffers          32       2.6        0.000         0.000       0.000      0.00
   tie cells                          156       6.8        0.000         0.000       0.000      0.00
   other logic                      35791    4090.5        3.629         2.298       0.108      6.03
   SRAMs                                8    2247.2        9.875         0.014       1.031     10.92
   total                            59472   11464.9       33.880        11.504       1.185     46.57

   path class                        chains  buffers
   scan link, QN to SI                  402      402
   functional, register to register    1512     1533
   from an input port                   498      547
   hold-repair cells: HB4xp67 2482

The hold-repair cells fell from 10,871 to 2,482 and their power from 1.91 to
0.35 mW. The flop-output inverters stay as they were (:doc:`recovery-0`).
The combinational group lost 1.56 mW, most of it the hold buffers'.

Hold from the clock step to the extracted route moved as in signoff-8
(endpoints below 40 ps after the tree: worst -19.1 ps, 0.1% -12.4 ps, 1%
-7.4 ps, median -0.3 ps). The flow's own final timing reads 5.04 ps at FF on
``tx_in[288]`` to ``u_tx_pipe.stage_a[288]`` (a port register, reference
arrival against its own leaf), the sign-off 8.69 ps on the same path. The
0.1% move is 2.4 ps more than the margin leaves over the 5 ps floor, so the
margin is the thinnest part of the release.

.. image:: images/signoff-9-routed.png
   :width: 600
