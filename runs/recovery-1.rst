recovery-1: hold buffers and scan order after the tree
======================================================

The first recovery attempt, on the causes that :doc:`recovery-0` found. It
ran from signoff-8's placed database (synthesis and placement inputs are
unchanged, and ``make`` reran only from the clock step), on 8 threads, to
the final database, with the flow as it stood before commit a9a05fa:

* the scan chains stitched again after the tree, leaf by leaf, with leaves
  taken by their y within a chain (``flow/scan_order.tcl``);
* hold repair split from setup repair, with HB1xp67 to HB4xp67 (LVT) freed
  for the hold pass alone, in the clock step and after global routing
  (``flow/hold_repair.tcl``);
* the hold margin at 15 ps, as recovery-0 derived it.

The committed flow (a9a05fa) adds three changes that this run does not
have, judged on the same placement up to global route (below).

Tool lines
----------

.. code-block:: text

   [INFO FLW-0995] scan links 10729, within one leaf 10164
   [INFO RSZ-0046] Found 1881 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2620 hold buffers.
   ...global route
   Total          2768974        550655           19.89%             0 /  0 /  0
   [INFO RSZ-0046] Found 200 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 189 hold buffers.
   ...detailed route (37.7 min)
   [INFO DRT-0199]   Number of violations = 0.
   worst hold slack at FF after the ECO 7.1 ps (floor 7.1 ps)
   PASS compare_wires: only twin masters changed

signoff-8's clock step found 4,242 endpoints under the margin and added
10,332 BUFx2; this one found 1,881 and added 2,620 HB4xp67. The resizer took
HB4xp67 for every hold fix.

Cells, power and hold
---------------------

Class table of the final database (``scripts/cell_classes.tcl``), with the
sign-off's TT power of this build (``signoff run --only power``, 66.65 mW
against 68.08 mW):

.. code-block:: text

   class                            cells  area um2  total mW   signoff-8: cells  area um2  total mW
   flops                            10749    3918.1     14.12              10749    3918.1     14.07
   clock gates                         32       9.1      0.08                 32       9.1      0.08
   clock tree cells                  1212     374.9     11.04               1212     374.9     11.05
   hold-repair buffers               2809     286.7      0.42              10871     792.5      1.91
   port buffers                      1010      73.6      0.47               1010      73.6      0.46
   setup and design-repair buffers   2869     247.4      2.64               2865     246.5      2.64
   inverters on a flop output        5123     229.0      0.93               5117     228.7      0.93
   scan_out gates and buffers          32       2.6      0.00                 32       2.6      0.00
   tie cells                          156       6.8      0.00                156       6.8      0.00
   other logic                      35794    4090.6      6.03              35800    4090.9      6.02
   SRAMs                                8    2247.2     10.92                  8    2247.2     10.92
   total                            59794   11485.9     46.65              67852   11990.9     48.08

   path class                        chains  buffers   signoff-8: chains  buffers
   scan link, QN to SI                  433      452               2492     3621
   functional, register to register    1520     1543               1777     4562
   from an input port                   790      814                829     2688

.. list-table::
   :header-rows: 1

   * - figure (flow's own timing, 6_final)
     - signoff-8
     - recovery-1
   * - placed cells without the SRAMs
     - 67,844
     - 59,786
   * - cell area (um²)
     - 11,991
     - 11,486
   * - power at TT (mW)
     - 68.08
     - 66.65
   * - setup WNS at SS (ps)
     - +77.6
     - +34.2
   * - hold WNS at FF (ps)
     - +5.6
     - +7.1

The cost is setup. At global route the worst setup path ran from
``sub0_ready`` to ``u_bank0.sub_data[26]`` with +5.1 ps: the hold pass had
put an HB4xp67 between the port and its buffer, 105.8 ps at SS, because it
kept only 0 ps of setup. The extracted route gave that back (+34.2 ps).

Hold moved from the clock step to the extracted route as in signoff-8
(endpoints below 40 ps after the tree: worst -19.7 ps, 0.1% -10.8 ps, 1%
-8.4 ps, median -0.3 ps), with the worst final endpoint
``u_bank3.store_count[1]`` D (22.7 to 7.1 ps). The 15 ps margin stays: 5 ps
of floor and the 0.1% move.

No sign-off run was made on this build beyond ``power``, and the own checks
did not run on it.

.. image:: images/recovery-1-routed.png
   :width: 600

Changes that followed (commit a9a05fa)
--------------------------------------

On the same placed database, through global route:

* The hold pass keeps 25 ps of setup (``-setup_margin``), which recovery-1's
  +5.1 ps at global route asked for.
* Input port buffers that feed registers under the hold margin become the
  smallest hold buffer that meets it, so a port register needs no extra
  cell: 406 of them were swapped, and the clock step's hold buffers fell
  from 2,620 to 2,311. The swap runs in the clock step only: after global
  routing it left the router's parasitics inconsistent (EST-0104 in two
  trials).
* Within a chain the leaves of one clock gate's branch are taken together.
  Of the 306 scan links that still needed a buffer, 195 joined leaves of
  different branches and 82 leaves of one parent; the change brought the
  clock step's scan-link chains from 306 to 268.

.. code-block:: text

   [INFO FLW-0998] input port buffers swapped for hold buffers: 406
   [INFO RSZ-0046] Found 1800 endpoints with hold violations.
   ...global route
   Total          2768974        552630           19.96%             0 /  0 /  0
   [INFO RSZ-0046] Found 243 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 171 hold buffers.
   slow  setup WNS     35.5 ps  TNS        0.0 ps
   fast  hold  WNS     14.6 ps  TNS        0.0 ps
   cells 59472 (hold buffers 2482), physical only 3089, cell area 11464.9 um2

``scripts/scan_flush`` passed on that global-route database with the new
chain order (16 chains, 2179 shift cycles). That flow went to the release
run, :doc:`signoff-9`.
