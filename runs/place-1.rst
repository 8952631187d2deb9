place-1: first placement at full size
=====================================

``make place`` took the RTL through synthesis, floorplan, power grid, scan
swap, global placement with scan stitching, resizing and detailed placement,
and then ran the placement checks and ``signoff run --early``. It took 766 s
on 8 threads.

Floorplan
---------

The core comes from the synthesized area: (7,755 um² of cells + 2,247 um² of
SRAM) / 0.52 at 1.6:1, snapped to the site and track grids, which gave a core
of 175.4 x 110.2 um and a die of 179.8 x 114.5 um (1.57:1). The SRAM pairs
sit flush with the north edge with 21.5 um channels. Scan flops replace the
plain flops before placement, which raises the utilization from 51.8% to
55.8%.

.. image:: images/place-1.png
   :width: 600

Cells are coloured by unit: the pass-through columns at the west and east
ends, the banks in their channels and in the strip below the SRAM row, the
FFT across the south half and the framer at the south centre.

.. image:: images/place-1-grid.png
   :width: 600

The power grid: M5 straps everywhere, M6 straps only below the SRAM band, the
M8 and M9 mesh above.

Results
-------

.. code-block:: text

   slow  setup WNS    166.6 ps  TNS        0.0 ps
   slow  hold  WNS     -6.8 ps  TNS      -42.7 ps
   fast  setup WNS    351.4 ps  TNS        0.0 ps
   fast  hold  WNS    -14.9 ps  TNS    -5369.9 ps

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells
     - 54,775
   * - design area
     - 10,806 um², 56%
   * - SLVT share
     - 10.9%
   * - scan chains
     - 15 of 705 or 706 flops on ``clk``, one of 37 on ``pclk``
   * - global route at placement
     - 0 overflow, 18.7% usage (M2 41%, M3 26%, M4 20%, M6 16%)
   * - worst setup path
     - ``sub3_ready`` to ``u_bank3.sub_data[23]``, +166.6 ps

The 20 worst setup paths all start at a stream's ready input, whose 400 ps
budget leaves 600 ps for the output buffer's select. Every internal stage has
more slack: the banks +167 to +201 ps, the FFT +333 ps, the router +361 ps.
Hold is judged after the clock tree. The ideal-clock misses here are the
scan-shift paths between neighbouring flops.

Open after this run
-------------------

- About 45% of each bank's cells sit more than 10 um below the SRAM row, and
  bank 0's read controller lies under bank 1's channel. The strip below the
  SRAMs needs about 20 um rather than the planned 10.
- A trial clock tree on an earlier revision needed 9,884 hold buffers, mostly
  on scan-in and gated-to-ungated paths.
