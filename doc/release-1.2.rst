Chengde-FDI release 1.2
=======================

Release 1.2 is release 1.1 with fewer cells, less cell area and less power,
and with every target of 1.1 still met. The RTL, the testbench, the
constraints, the outline and the pins are unchanged. Its figures come from
run signoff-9 (``runs/signoff-9.rst``, ``runs/release-1.2.rst``): the layout
of ``make final`` from a clean checkout of commit a9a05fa, and ``make signoff
SIGNOFF_ARGS=--record`` and ``signoff run --release`` on that build at
commit f207305.

Verdict
-------

**SIGNOFF PASS**, at ``make signoff`` (29 groups passed) and at ``signoff run
--release`` (30 passed, the record among them). Nothing is pending. Every
own check passes: stage balance, fanout, SLVT share, scan flush, four-state
reset, and the read-back of the views.

Changes from 1.1
----------------

We traced the cells of 1.1 by class (``runs/recovery-0.rst``). A sixth of
them were hold-repair BUFx2, because the platform's dont-use list bars the
kit's hold buffers, and a third of those sat on scan links between flops of
different clock-tree branches. The flow changes are:

- Hold repair runs apart from setup repair, with HB1xp67 to HB4xp67 (LVT)
  freed for the hold pass alone and barred again after it, in the clock
  step and after global routing (``flow/hold_repair.tcl``). The hold pass
  keeps 25 ps of setup on every path.
- Input port buffers whose registers need hold become hold buffers
  themselves, in the clock step (406 of them), so a port register needs no
  extra cell for it in most cases.
- The scan chains are stitched again once the tree is built
  (``flow/scan_order.tcl``): a chain takes whole leaves, the leaves of one
  clock gate's branch together, and 10,164 of the 10,729 links join two
  flops of one leaf buffer. The chain count, clocks, ports and lengths are
  as in 1.1; the order is in ``4_scan_chains.txt`` of the build.
- The hold margin stays 15 ps. Hold moves from the clock step to the
  extracted route by 10.2 ps (signoff-8), 10.8 ps (recovery-1) and 12.4 ps
  (signoff-9) at the 0.1% point of the endpoints near the margin, so the
  5 ps floor and that move ask 15 to 17 ps. A lower margin has no ground in
  these runs.

The flop-output inverters (5,126) are unchanged. The only mapping that
removes them keeps registers in complement, and the sign-off's ``rtl`` check
pairs registers by value, so it fails that netlist (``runs/recovery-0.rst``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (signoff-8)
     - 1.2 (signoff-9)
   * - placed cells, without the eight SRAMs
     - 67,844
     - 59,464
   * - cell area, without the SRAMs
     - 9,744 um²
     - 9,218 um²
   * - power at TT, workload
     - 68.1 mW
     - 66.6 mW
   * - hold-repair cells
     - 10,871 BUFx2
     - 2,482 HB4xp67
   * - setup slack at SS, func / shift
     - +77.6 / +423.5 ps
     - +81.2 / +411.4 ps
   * - hold slack at FF / SS
     - +5.6 / +21.0 ps
     - +8.7 / +22.6 ps
   * - stage balance, spread of worst slacks
     - 73.5 ps
     - 71.9 ps (limit 100 ps)
   * - clock slew at TT
     - 24.7 ps
     - 24.8 ps (limit 60 ps)
   * - port-register skew, func
     - 16.6 ps
     - 18.7 ps (limit 50 ps)
   * - static IR drop, VDD / VSS
     - 1.29% / 1.82%
     - 1.29% / 1.79% (limit 2%)
   * - SLVT share
     - 11.4%
     - 13.0% (limit 32%)
   * - signal wire
     - 328,388 um
     - 320,765 um
   * - latency, frame interval
     - 36 cycles, 16 cycles
     - 36 cycles, 16 cycles

The recovery target was at most 61,000 cells after routing, the SRAMs
among them; 1.2 has 59,472.

Known limits
------------

- Hold at FF is +8.7 ps at sign-off, on ``tx_in[288]`` into the
  pass-through's stage A. The flow's own timing reads 5.0 ps on the same
  path, and the 0.1% move of hold from the clock step to the extracted route
  (12.4 ps in signoff-9) is larger than the margin leaves above the 5 ps
  floor. A top level that times the block flat reads hold inside a block a
  few ps worse than the block alone.
- The VSS drop reaches 1.79% in the north-east corner, beside the
  pass-through's stage B registers.
- The SRAM model has a typical-only timing view (derated by 10%); every
  figure that rests on it is an estimate, and so is the SRAM power.
- The ``bc_start`` mutant proof holds in ``func`` only.
- The detailed router does not hold M4's end-of-line keep-out against the
  SRAM pins by itself; the pin keep-out covers the via pads in front of
  them.
- The flop-output inverters stay (above).
- DRC ran on 44 of the die's 216 windows, as the sign-off draws them.

Views and their limits
----------------------

As in 1.1. ``make views`` writes the GDS, an abstract LEF, Liberty views at
SS and FF in ``func`` (one session a corner), the routed netlist with its 16
scan chains, the SPEF of each corner and a stand-alone SDC for each mode and
corner. The LEF is unchanged from 1.1; the Liberty views are rebuilt. ``make
views-check`` read them back in signoff-9: setup and hold in both modes at SS
and FF within 0.02 ps of the sign-off's, and one instance placed from the LEF
and Liberty was legal with its supplies joined. Not read back: the GDS, the
TT corner, pin access of a top router to the LEF. The Liberty views carry
one clock latency per arc; there is no shift-mode Liberty view; VDD and VSS
are plain pins, not ``pg_pin``; and the kit's clock-gate cells need the
copies that ``scripts/icg_liberty.py`` writes to time ``shift``
(``doc/integration.rst``, Views).

Release 1.1 stays buildable from commit 569561b (flow of 94e8511).
