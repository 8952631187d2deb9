Chengde-FDI release 1.3
=======================

Release 1.3 adds a 1.1 GHz speed grade of the block beside the 1.0 GHz
grade of release 1.2, for a converter at 3.3 GS/s. Both grades are the same
RTL, testbench, register map, outline and pins. The 1.0 GHz grade is built
exactly as in 1.2, and its database is 1.2's. Both grades come from the
release run (``runs/release-1.3.rst``): each grade built from a clean clone
of main with an empty build folder, then ``make signoff`` (1.0 GHz), ``make
signoff GRADE=1100 SIGNOFF_ARGS=--record`` (1.1 GHz) and ``signoff run
--release`` for each, all at commit 9d78735.

Verdict
-------

**SIGNOFF PASS** for both grades, at ``make signoff`` (1.0 GHz: 30 groups
passed, the record against signoff-9's rows and the rebuilt views against
1.2's among them; 1.1 GHz: 29 passed, with its rows recorded) and at
``signoff run --release`` (30 passed each). Nothing is pending. Every own
check passes on both builds: stage balance, fanout, SLVT share, scan flush,
four-state reset, the read-back of the views, and for the 1.1 GHz grade the
comparison of its LEF with the 1.0 GHz LEF.

What the 1.1 GHz grade changes
------------------------------

The grade's period, 909 ps, is set once in ``constraints/grade_1100.tcl``,
and ``GRADE=1100`` on the ``make`` command line builds it in a flow variant
of its own. Every other difference follows from three trial builds
(``runs/grade-0.rst`` to ``runs/grade-3.rst``).

- Synthesis: ABC's target follows the period, but the netlist is the
  1.0 GHz grade's, cell for cell. The paths that the period brings near
  zero are port and distribution paths of three to seven cells, where
  mapping has nothing to give.
- Floorplan and pins: unchanged. No report gave a reason to move a macro,
  and ``scripts/compare_lef.py`` finds the grade's LEF equal to the 1.0 GHz
  LEF in outline, signal pins and supply pins.
- Grid: the M5 straps stand at 2.7 um instead of 5.4 um. The projection
  from 1.2's database put the VSS drop at 1.97% with the 1.2 grid, in the
  north-east corner, where the top rows of the SRAM band reach their M8
  strap only through the M5 straps. The M8 and M9 straps are unchanged.
- Timing repair leaves 20 ps of setup slack, the hold pass keeps 40 ps of
  setup, and hold is repaired to 20 ps instead of 15 ps. The first two took
  the flow's worst setup at global route from +2.4 ps to +22.0 ps, and the
  stream ready inputs from +9.0 ps to +31.9 ps (the port buffer of a ready
  input had become a hold cell); the third answers the
  +4.9 ps of FF hold that grade-2 ended with, under the 5 ps floor.
- Vt: no change to the Vt rules. The SLVT share is 12.1% of the cells,
  against 13.0% in the 1.0 GHz grade, because the 20 ps hold repair adds
  LVT hold buffers (own check of grade-3).
- Clock: the tree is built as for the 1.0 GHz grade. The stage balance
  target follows the period (339 ps against 430 ps).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz grade (release-1.3, as signoff-9)
     - 1.1 GHz grade (grade-3)
   * - ``clk`` period in ``func``
     - 1000 ps
     - 909 ps
   * - setup at SS / TT / FF, func
     - +81.2 / +204.8 / +256.3 ps
     - +32.2 / +118.6 / +168.3 ps
   * - setup at SS, shift
     - +411.4 ps
     - +330.6 ps
   * - hold at SS / TT / FF, func and shift
     - +22.6 / +17.2 / +8.7 ps
     - +32.0 / +20.1 / +8.5 ps
   * - stage balance, spread of worst slacks
     - 71.9 ps
     - 74.5 ps (limit 100 ps)
   * - fanout: map lookup, twiddle address, FFT control
     - 30, 20, 14 sinks
     - 30, 20, 14 sinks (limit 32)
   * - SLVT share
     - 13.0%
     - 12.1% (limit 32%)
   * - placed cells, without the SRAMs
     - 59,464
     - 64,461
   * - cell area, without the SRAMs
     - 9,218 um²
     - 9,744 um²
   * - power at TT, workload: total
     - 66.6 mW
     - 73.1 mW
   * - clock / sequential / combinational / SRAMs
     - 11.1 / 14.1 / 10.4 / 30.9 mW
     - 12.5 / 15.4 / 11.7 / 33.5 mW
   * - leakage
     - 1.18 mW
     - 1.19 mW
   * - static drop VDD / VSS
     - 1.29% / 1.79%
     - 0.69% / 0.71% (limit 2%)
   * - port-register skew, func at SS
     - 18.7 ps (limit 50 ps)
     - 15.9 ps (limit 45.5 ps)
   * - clock slew at TT
     - 24.8 ps
     - 28.4 ps (limit 60 ps)
   * - signal wire
     - 320,765 um
     - 350,106 um
   * - latency, frame interval
     - 36 cycles, 16 cycles
     - 36 cycles, 16 cycles

The 1.1 GHz grade's power is 10% higher at the same activity per cycle, as
its workload runs 1.1 times as many cycles a second. Its drop is lower
because of the denser M5 straps.

Open items and limits
---------------------

- Hold at FF is +8.7 ps (1.0 GHz) and +8.5 ps (1.1 GHz), a few ps above the
  project's 5 ps floor. Hold moves by about 10 ps from the clock step to the
  extracted route, so the flow's margin leaves little above the floor.
- The 1.1 GHz grade repairs hold to 20 ps, which costs 4,977 cells, 508 um²
  and 0.5 mW against grade-2, whose 15 ps margin missed the floor by
  0.1 ps. A margin between the two was not tried.
- The 1.1 GHz grade's worst setup paths are the pass-through inputs
  (+32.2 ps at SS). Their hold cells are held back by the hold pass's 40 ps
  setup guard, so setup and hold at those ports squeeze each other at this
  period.
- The 1.0 GHz grade keeps 1.2's grid, and its VSS drop of 1.79%, because it
  is built exactly as released. The denser M5 straps would also serve it.
- The SRAM model has a typical-only timing view (derated by 10%); every
  figure that rests on it is an estimate, and so are the SRAM power and the
  drop.
- As in 1.2: the ``bc_start`` mutant proof holds in ``func`` only; the
  flop-output inverters stay; the detailed router does not hold M4's
  end-of-line keep-out against the SRAM pins by itself; DRC runs on the
  windows that the sign-off draws.

Views
-----

Each grade has its own views, written by ``make views`` (``GRADE=1100`` into
``build/views_1100``): GDS, abstract LEF, Liberty at SS and FF, the routed
netlist, SPEF and stand-alone SDC per mode and corner. The LEF and Liberty
views are committed under ``views/`` and ``views/1100/``. The 1.1 GHz LEF
equals the 1.0 GHz LEF in outline, signal pins and supply pins. ``make
views-check`` read both grades' views back within 0.03 ps of the sign-off's
slacks. Their limits are those of 1.2 (``doc/release-1.2.rst``, Views and
their limits).
