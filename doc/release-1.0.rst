Chengde-FDI release 1.0
=======================

Release 1.0 hands the flat ASAP7 block to chip integration. Its figures come
from run signoff-7 (``runs/signoff-7.rst``, ``runs/release-1.0.rst``): the
layout of ``make final`` from a clean checkout of commit 0a587cb, and
``make signoff SIGNOFF_ARGS=--record`` on that build at commit 3f5fd50.

Verdict
-------

The block is **not signed off**. The sign-off run passes 28 groups and fails
one routing item, which stays open in ``signoff/pending``, so ``signoff run
--release`` fails as well. Every own check passes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-7
   * - setup slack at SS, func / shift
     - +79.4 / +424.8 ps
   * - hold slack at FF / SS
     - +4.4 / +19.8 ps
   * - clock slew at TT, worst
     - 23.4 ps (limit 60 ps)
   * - stage balance, spread of worst slacks
     - 74.8 ps, fft_w64_rotator to router_lookup (limit 100 ps)
   * - latency, frame interval
     - 36 cycles, spread 0; 16 cycles
   * - cells, cell area
     - 67,848 after routing (56,113 synthesized), 9,743 um²
   * - die
     - 179.766 x 114.480 um, 20,580 um²
   * - power at TT
     - 68.1 mW (30.9 mW of it the SRAMs' stated figure)
   * - static IR drop, VDD / VSS
     - 1.29% / 1.81% (limit 2%)
   * - SLVT share
     - 11.4% of cells (limit 32%)

Open items
----------

- Routing: one ``Lef58EolKeepOut/M4`` item. ``net8072`` ends an M4 wire
  within the end-of-line keep-out of ``u_bank0.bank_sram[1].u_sram``'s
  ``rdata[60]`` pin at 40.033, 87.396 um. The detailed router ended with no
  violation. An incremental reroute of that net on signoff-7's database
  reopened 216 router violations around it and was stopped before it ended;
  no fix is in the flow.

Known limits
------------

- Hold at FF is +4.4 ps, on the pass-through's scan and ``tx_in`` paths. A
  top level that times the block flat reads hold inside a block a few ps
  worse than the block alone.
- The VSS drop reaches 1.81% in the north-east corner, beside the
  pass-through's stage B registers and their output buffers.
- The SRAM model has a typical-only timing view (derated by 10%); every
  figure that rests on it is an estimate, and so is the SRAM power.
- The ``bc_start`` mutant proof holds in ``func`` only (``test_mode`` and
  ``scan_en`` low).

Views and their limits
----------------------

``make views`` writes the GDS, an abstract LEF, Liberty views at SS and FF in
``func``, the routed netlist with its 16 scan chains, the SPEF of each
corner and a stand-alone SDC for each mode and corner. ``make views-check``
read them back in signoff-7: OpenSTA on the netlist, SPEF and hand-off SDC
gave setup and hold within 0.05 ps of the sign-off's in both modes at SS and
FF, and one instance placed from the LEF and Liberty was legal with its
supplies joined. Not read back: the GDS, the TT corner, pin access of a top
router to the LEF. The Liberty views carry one clock latency per arc, so the
block's own on-chip variation of its tree is not in them; there is no
shift-mode Liberty view; VDD and VSS are plain pins, not ``pg_pin``; and the
kit's clock-gate cells need the copies that ``scripts/icg_liberty.py``
writes to time ``shift`` (``doc/integration.rst``, Views).
