recovery-0: where the cells and the power of release 1.1 go
===========================================================

An analysis of signoff-8's databases, with no new flow run. The inputs were
the build of commit 94e8511 that signoff-8 signed off (``6_final.odb`` with
its ``6_final.spef``, ``4_cts.odb`` and ``5_1_grt.odb``) and the sign-off's
power table of that run (``power/instances.tsv``, TT, the workload's
activity). The scripts are committed:

.. code-block:: text

   CLASS_ODB=.../6_final.odb CLASS_OUT=final.classes openroad scripts/cell_classes.tcl
   HOLD_STAGE=4_cts HOLD_REMOVE=1 HOLD_OUT=pre.tsv   openroad scripts/hold_slacks.tcl
   HOLD_STAGE=4_cts               HOLD_OUT=cts.tsv   openroad scripts/hold_slacks.tcl
   HOLD_STAGE=5_1_grt             HOLD_OUT=grt.tsv   openroad scripts/hold_slacks.tcl
   HOLD_STAGE=6_final HOLD_PINS=chain_ends.txt HOLD_OUT=final.tsv openroad scripts/hold_slacks.tcl
   python3 scripts/cell_classes.py final.classes --power .../power/instances.tsv --hold pre.tsv cts.tsv final.tsv

``cell_classes.tcl`` counts cells as the sign-off's ``placed_cells`` does
(fill, decap and taps left out); its total less the eight SRAMs is 67,844,
the sign-off's figure. Hold-repair cells are the resizer's ``hold*``
instances; a chain is a run of them from one driver, classed by what drives
it and what it feeds. ``hold_slacks.tcl`` loads both corners as the flow
does; with ``HOLD_REMOVE=1`` it takes the hold buffers out of ``4_cts.odb``
first, which gives the slack that hold repair started from.

Cells, area and power
---------------------

Power is the sign-off's per-cell Liberty power at TT. The sign-off adds
2.5 mW for each SRAM (``macro_mw``), so its total is 68.08 mW, split by
group as 11.1 mW clock, 14.1 mW sequential, 11.9 mW combinational and
30.9 mW macros, and by kind as 35.0 mW internal, 11.8 mW switching and
1.2 mW leakage.

.. code-block:: text

   class                            cells  area um2  internal mW  switching mW  leakage mW  total mW
   -------------------------------  -----  --------  -----------  ------------  ----------  --------
   flops                            10749    3918.1       12.599         1.441       0.029     14.07
   clock gates                         32       9.1        0.025         0.051       0.000      0.08
   clock tree cells                  1212     374.9        6.828         4.211       0.009     11.05
   hold-repair buffers              10871     792.5        1.300         0.605       0.010      1.91
   port buffers                      1010      73.6        0.206         0.254       0.001      0.46
   setup and design-repair buffers   2865     246.5        0.452         2.180       0.004      2.64
   inverters on a flop output        5117     228.7        0.135         0.791       0.003      0.93
   scan_out gates and buffers          32       2.6        0.000         0.000       0.000      0.00
   tie cells                          156       6.8        0.000         0.000       0.000      0.00
   other logic                      35800    4090.9        3.627         2.290       0.108      6.02
   SRAMs                                8    2247.2        9.875         0.015       1.031     10.92
   total                            67852   11990.9       35.047        11.837       1.194     48.08

The hold-repair buffers are 16% of the placed cells and 7% of the cell area
outside the SRAMs. The inverters on flop outputs are another 7.5% of the
cells. Logic that synthesis made is 56,113 cells; the tree, the repairs and
the hold buffers add the rest.

Hold repair
-----------

Every one of the 10,871 hold-repair cells is a BUFx2. The platform's
dont-use pattern ``*xp*_ASAP7*`` bars the kit's hold buffers HB1xp67 to
HB4xp67 along with the small logic cells. At FF with a 1.4 to 2.9 fF load,
BUFx2 gives 12 to 14 ps, HB4xp67 30 to 34 ps for 1.4 times the area.

.. code-block:: text

   path class                        chains  buffers
   --------------------------------  ------  -------
   scan link, QN to SI                 2492     3621
   functional, register to register    1777     4562
   from an input port                   829     2688
   to an output port                      0        0
   total                               5098    10871

Of these, 10,332 were added in the clock step and 539 after global routing.
Before repair, 4,226 endpoints lay under the 15 ps margin and 1,555 under
zero; the delay missing to the margin added up to 84,459 ps (67,407 ps at a
10 ps margin). By pin, the largest shares were functional D pins (30,796
ps), scan SI pins (26,869 ps, 2,700 pins) and the SRAM ``wdata_in`` pins
(24,257 ps, 448 pins, which the SRAM model asks 50 ps of hold).

The worst hold path of each chain's end, on the final timing, by class
(skew as the timer reports it for that path, source latency less target
latency):

.. code-block:: text

   path class                        ends  median slack before repair  worst before repair  median skew  largest skew
   scan link, QN to SI               2492                        11.2                -41.0        -70.3         -91.7
   functional, register to register  2344                        -9.1                -49.2        -54.1        -258.8
   from an input port                 830                       -54.9                -90.7       -275.0        -282.6

The scan links that needed buffers join flops under different branches of
the tree, up to 92 ps apart. The chains were stitched by location before
the tree was built, so a link crosses from one leaf to another wherever the
two orders disagree. An input port's hold is measured from the mean clock
arrival at the port registers, so the port register's own place in the
tree decides it.

How far hold moved from the clock step to the extracted route (final slack
less the slack in ``4_cts.odb``):

.. code-block:: text

   endpoints                   count  worst move ps  0.1% ps  1% ps  median ps
   all                         23157          -28.1    -18.3   -8.8       -0.2
   below 40 ps after the tree  17775          -17.0    -10.2   -8.0       -0.2

From global route to the extracted route, the endpoints below 30 ps moved
at worst by -15.9 ps (0.1%: -11.8 ps, median -0.7 ps). The forty endpoints
that moved most were of two kinds, timed with ``find_timing_paths`` at both
stages: scan links across branches, where the skew grew by about 9 ps once
the clock nets were extracted (``u_tx_pipe.tx_out[292]`` SI: slack 15.4 to
5.6 ps, skew -45.8 to -54.7 ps), and port registers of the pass-through,
whose reference arrival fell by about 12 ps (``u_tx_pipe.stage_a[141]`` D:
23.2 to 12.9 ps). The worst final hold, 5.6 ps, is that scan link.

So the 15 ps margin is what this move asks: the 5 ps floor of the release
plus 10.2 ps, the move that 99.9% of the endpoints near the margin stay
within. The move was measured again once the scan links stayed within
leaves: 10.8 ps in recovery-1 and 12.4 ps in signoff-9, so the margin stays
at 15 ps.

Inverters on flop outputs
-------------------------

.. code-block:: text

   inverter output feeds  inverters
   logic                       3887
   d                            597
   port                         363
   logic+port                   232
   other                         38

The kit's flops have only QN. Yosys's ``dfflibmap`` keeps each register's
value on D and adds an inverter on QN, and ABC absorbs it only where the
logic behind can take the complement. 3,887 of the inverters feed logic
that could not; 597 feed another flop's D and 595 an output port.

Two synthesis probes were run in a scratch build (``make synth`` only):

* Every register mapped with its inversion on D (a techmap of ``$_DFF_P_``
  to an inverter and ``DFFHQNx1``, so that QN carries the register's value):
  55,036 cells against 56,113, 6,695 inverters against 7,707. Counting, for
  each flop, the inverters on its QN and its D in both netlists, the better
  of the two per flop would leave 3,758 against 6,360. The sign-off's
  ``rtl`` check, run on that netlist (a configuration whose ``odb`` was the
  probe's ``1_synth.odb``, ``--only rtl,equiv``), failed: "9618 of 10170
  registers' next states differ from the RTL". It pairs registers by the
  value on D, so a register kept in complement has no partner. The mapping
  can't be signed off and is not used.
* ``ABC_AREA = 1``: 62,660 cells and 11,039 inverters, worse on both.

What the analysis points to
---------------------------

* Hold repair with the kit's hold buffers, freed for the hold pass only.
* Scan chains stitched again after the tree, within leaves.
* Port registers' hold taken by their port buffers.
* The margin stays at 15 ps, from the measured move.
* The flop-output inverters stay: the one mapping that removes them fails
  the sign-off's register pairing.
