route-1: clock tree and global route
====================================

The clock tree was built on the checked placement of place-1 (``make cts``),
the SDC read again with the tree built, and setup and hold repaired at the
slow and fast corners together. Global routing followed (``make grt``) with a
second repair. The SRAM clock gates were sized to ICGx4, and the ``clk`` and
``pclk`` pins got a BUFx24 each after the tree. ``scan_en`` and ``test_mode`` were taken
out of hold repair, since case analysis holds them in every mode.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after global route
   * - SS setup WNS, TNS
     - +115.6 ps, 0
     - +92.1 ps, 0
   * - SS hold WNS
     - +26.9 ps
     - +29.8 ps
   * - FF setup WNS
     - +274.7 ps
     - +268.8 ps
   * - FF hold WNS, TNS
     - +9.8 ps, 0
     - +10.0 ps, 0
   * - cells (hold buffers)
     - 64,069 (8,111)
     - 64,643 (8,672)
   * - cell area
     - 11,666 um²
     - 11,709 um²
   * - ``clk`` latency at SS, min / mean / max
     - 352.5 / 374.0 / 406.9 ps
     - 368.3 / 390.5 / 425.3 ps
   * - global route overflow
     - 
     - 0 on every layer

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              444725        195267           43.91%             0 /  0 /  0
   M3              629502        176831           28.09%             0 /  0 /  0
   M4              487091        108615           22.30%             0 /  0 /  0
   M5              486363         25904            5.33%             0 /  0 /  0
   M6              336811         58194           17.28%             0 /  0 /  0
   M7              376542          1309            0.35%             0 /  0 /  0
   Total          2761034        566120           20.50%             0 /  0 /  0

Diagnosis
---------

A first tree on an earlier revision needed 10,672 hold buffers. Most were on
scan-in paths between neighbouring flops and on paths from gated to ungated
branches, and some on paths from ``scan_en`` and ``test_mode``, which the
flow had left free. Taking those two pins out of hold repair, sizing the SRAM
clock gates up and buffering the clock pins brought the count to 8,111. The
SS setup figures of the two trees (+72.6 and +115.6 ps) were read with
different clock wire models; with the M5 model for both they are +72.6 and
+91.3 ps. The worst setup paths still run from
``sub{s}_ready`` to the stream output buffer. The tree's latency spread at
the registers is 54.5 ps at SS.

With no overflow and positive slack at both corners, detailed routing was
started on this database.
