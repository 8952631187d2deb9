Chengde-FDI release 1.1
=======================

Release 1.1 hands the flat ASAP7 block to chip integration, signed off. Its
figures come from run signoff-8 (``runs/signoff-8.rst``,
``runs/release-1.1.rst``): the layout of ``make final`` from a clean checkout
of commit 94e8511, and ``make signoff SIGNOFF_ARGS=--record`` and
``signoff run --release`` on that build at commit e8832be.

Verdict
-------

**SIGNOFF PASS**, at ``make signoff`` (29 groups passed) and at
``signoff run --release`` (30 passed, the record among them). Nothing is
pending. Every own check passes: stage balance, fanout, SLVT share, scan
flush, four-state reset, and the read-back of the views.

Changes from 1.0
----------------

- Routing: obstructions on the M3 and M5 tracks in front of each SRAM pin
  column, from global routing to the end of detailed routing
  (``flow/pin_keepout.tcl``), keep other nets' M4 line ends out of the pins'
  end-of-line keep-out. This clears 1.0's one open item, an M4 via pad of
  ``net8072`` 14 nm in front of an SRAM read-data pin.
- The views: the Liberty views are rebuilt from the new layout; the LEF is
  unchanged byte for byte. Pins, budgets and the interface are as in 1.0.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-8
   * - setup slack at SS, func / shift
     - +77.6 / +423.5 ps
   * - hold slack at FF / SS
     - +5.6 / +21.0 ps
   * - clock slew at TT, worst
     - 24.7 ps (limit 60 ps)
   * - stage balance, spread of worst slacks
     - 73.5 ps, fft_w64_rotator to router_lookup (limit 100 ps)
   * - latency, frame interval
     - 36 cycles, spread 0; 16 cycles
   * - cells, cell area
     - 67,844 after routing (56,113 synthesized), 9,744 um²
   * - die
     - 179.766 x 114.480 um, 20,580 um²
   * - power at TT
     - 68.1 mW (30.9 mW of it the SRAMs' stated figure)
   * - static IR drop, VDD / VSS
     - 1.29% / 1.82% (limit 2%)
   * - SLVT share
     - 11.4% of cells (limit 32%)
   * - routing
     - 0 items; 328,388 um of signal wire on M2 to M7

Known limits
------------

- Hold at FF is +5.6 ps, the thinnest margin, on a scan path into the
  pass-through's stage B (``u_tx_pipe.tx_out[292]``, SI pin). A top level that times the block flat reads hold inside a
  block a few ps worse than the block alone.
- The VSS drop reaches 1.82% in the north-east corner, beside the
  pass-through's stage B registers and their output buffers.
- The SRAM model has a typical-only timing view (derated by 10%); every
  figure that rests on it is an estimate, and so is the SRAM power.
- The ``bc_start`` mutant proof holds in ``func`` only (``test_mode`` and
  ``scan_en`` low).
- The detailed router does not hold M4's end-of-line keep-out against the
  SRAM pins by itself; the pin keep-out covers the via pads that stand in
  front of them, the one kind seen.

Views and their limits
----------------------

``make views`` writes the GDS, an abstract LEF, Liberty views at SS and FF in
``func``, the routed netlist with its 16 scan chains, the SPEF of each
corner and a stand-alone SDC for each mode and corner. ``make views-check``
read them back in signoff-8: OpenSTA on the netlist, SPEF and hand-off SDC
gave setup and hold within 0.05 ps of the sign-off's in both modes at SS and
FF, and one instance placed from the LEF and Liberty was legal with its
supplies joined. Not read back: the GDS, the TT corner, pin access of a top
router to the LEF. The Liberty views carry one clock latency per arc, so the
block's own on-chip variation of its tree is not in them; there is no
shift-mode Liberty view; VDD and VSS are plain pins, not ``pg_pin``; and the
kit's clock-gate cells need the copies that ``scripts/icg_liberty.py``
writes to time ``shift`` (``doc/integration.rst``, Views).
