Chengde-FDI integration notes
=============================

These notes are for the owner of the chip top level, which holds two
instances of ``chengde_fdi``, one per polarization. Both instances are the
same hard block.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the final
database:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``6_final.gds``
   * - abstract
     - ``chengde_fdi.lef``
   * - timing, one file per corner
     - ``chengde_fdi_slow.lib``, ``chengde_fdi_fast.lib``
   * - scan-inserted netlist
     - ``6_final.v``
   * - parasitics
     - ``chengde_fdi.spef``
   * - constraints
     - ``func.sdc``, ``shift.sdc``, ``common.sdc``

The Liberty views are written without the port driving cell and in one
session per corner, so that the fast view carries the fast clock-to-output
delays. The SRAM model behind the views is a typical-only view derated by
10%, so every figure that depends on the SRAM read is an estimate.

Boundary timing
---------------

The block's budgets count from the mean clock arrival at its port registers.
The top level must meet the other side of each budget.

.. list-table::
   :header-rows: 1

   * - interface
     - inside the block
     - left to the top level
   * - ``conv_*`` into ``clk``
     - 550 ps of the 1000 ps period
     - 450 ps input delay
   * - ``tx_in`` into ``clk``
     - 450 ps
     - 550 ps input delay
   * - ``tx_out`` from ``clk``
     - 450 ps
     - 550 ps output delay
   * - ``sub{s}_*`` both ways
     - 600 ps
     - 400 ps
   * - ``apb_*`` on ``pclk``
     - 6 ns of the 10 ns period
     - 4 ns
   * - ``scan_*`` in ``shift``
     - 8 ns of the 10 ns period
     - 2 ns

The pass-through is exactly two ``clk`` register stages: ``tx_out`` in a cycle
is ``tx_in`` of two edges before. It is never reset or gated.

Clocks and resets
-----------------

``clk`` and ``pclk`` enter at the west edge. The top level must not relate
them: every path between them is bounded inside the block at 1 ns without
clock latency. ``rst_n`` and ``presetn`` are asynchronous and must each stay
low for at least 40 ns. Either may be applied alone. Their effects are given
in :doc:`interface`.

Scan
----

There are 16 muxed-D chains. Chains 0 to 14 shift on ``clk`` and chain 15 on
``pclk``, all at 100 MHz with ``scan_en`` and ``test_mode`` high. Each scan
flop inverts, so a chain with an odd number of flops returns the complement of
what was shifted in. The chain lengths are listed by the flow in
``3_scan_chains.txt``. ``scan_in[i]`` enters on the south edge and
``scan_out[i]`` leaves on the north edge directly above it.

Power
-----

The supply pins ``VDD`` and ``VSS`` are on M9 straps of 1.6 um at a 10.8 um
pitch. The static drop limit of 2% of the supply is shared between the levels,
so the top level's own grid and bumps must leave the block its share. The
block's figure at the workload's power is given by the sign-off run in
``runs/``.
