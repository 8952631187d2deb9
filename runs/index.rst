Chengde-FDI runs
================

Every run below is of the full design (``FFT_POINTS`` = 64, eight SRAMs).
Timing is at SS 0.63 V 100 C for setup and at FF for hold, in ``func``, with
5% OCV and the 30 ps setup uncertainty. A dash means that the stage did not
give the figure.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um²)
   * - :doc:`synth-1`
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 58,092
     - 7,861
   * - :doc:`place-1`
     - global and detailed placement
     - +166.6
     - 0
     - −14.9 (before the tree)
     - 0
     - 
     - 54,775
     - 8,559

   * - :doc:`route-1`
     - clock tree and global route
     - +92.1
     - 0
     - +10.0
     - 0
     - 
     - 64,643
     - 11,709

   * - :doc:`signoff-1`
     - detailed route, GDS, full sign-off
     - +122.5
     - 0
     - +1.8
     - 0
     - 0 router, 197 deck
     - 64,635
     - 9,462

   * - :doc:`signoff-2`
     - second full pass, GDS, full sign-off
     - +121.0
     - 0
     - +0.075
     - 0
     - 0
     - 65,592
     - 9,567
   * - :doc:`signoff-3`
     - make signoff from a clean checkout, full sign-off
     - +100.1
     - 0
     - +8.7
     - 0
     - 0
     - 68,064
     - 9,773
   * - :doc:`signoff-4`
     - make signoff from a clean checkout at the frozen outline
     - +95.2
     - 0
     - +9.1
     - 0
     - 0
     - 68,369
     - 9,796
   * - :doc:`signoff-5`
     - make signoff from a clean checkout, SIGNOFF PASS
     - +96.6
     - 0
     - +9.2
     - 0
     - 0
     - 68,364
     - 9,796
   * - :doc:`signoff-6`
     - from the clock step, stage balance repair and ECO, drc, lvs and routing fail
     - +86.1
     - 0
     - +9.0
     - 0
     - 0 router, 14,244 deck
     - 
     - 
   * - :doc:`balance-1`
     - ECO in two sessions on signoff-6's routed database, SIGNOFF PASS, stage spread 91.7 ps
     - +90.0
     - 0
     - +9.0
     - 0
     - 0
     - 68,527
     - 9,813
   * - :doc:`balance-2`
     - balance target from placement on, stage spread 72.1 ps, ir fails (2.01%)
     - +73.8
     - 0
     - +2.7
     - 0
     - 0
     - 68,122
     - 9,771
   * - :doc:`signoff-7`
     - make signoff from a clean checkout, balance target; one routing item fails
     - +79.4
     - 0
     - +4.4
     - 0
     - 0
     - 67,848
     - 9,743
   * - :doc:`release-1.0`
     - signoff-7's build, --record and --release: routing item open, release fails
     - +79.4
     - 0
     - +4.4
     - 0
     - 0
     - 67,848
     - 9,743
   * - :doc:`signoff-8`
     - make signoff from a clean checkout, SRAM pin keep-out; SIGNOFF PASS
     - +77.6
     - 0
     - +5.6
     - 0
     - 0
     - 67,844
     - 9,744
   * - :doc:`release-1.1`
     - signoff-8's build, --release: SIGNOFF PASS, nothing open
     - +77.6
     - 0
     - +5.6
     - 0
     - 0
     - 67,844
     - 9,744

   * - :doc:`recovery-0`
     - analysis of signoff-8's databases: cells, power and hold repair by class
     - 
     - 
     - 
     - 
     - 
     - 67,844
     - 9,744
   * - :doc:`recovery-1`
     - from signoff-8's placement: hold buffers, scan order after the tree; to final
     - +34.2
     - 0
     - +7.1
     - 0
     - 0
     - 59,786
     - 9,239

   * - :doc:`signoff-9`
     - make signoff from a clean checkout with the hold recovery; SIGNOFF PASS
     - +81.2
     - 0
     - +8.7
     - 0
     - 0
     - 59,464
     - 9,218
   * - :doc:`release-1.2`
     - signoff-9's build, --release: SIGNOFF PASS, nothing open
     - +81.2
     - 0
     - +8.7
     - 0
     - 0
     - 59,464
     - 9,218
   * - :doc:`grade-0`
     - 1.1 GHz projection from signoff-9's database at 909 ps; no flow run
     - -9.8
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`grade-1`
     - 1.1 GHz grade, period alone, to global route
     - +2.4
     - 0
     - +15.0
     - 0
     - 
     - 59,493
     - 9,236
   * - :doc:`grade-2`
     - 1.1 GHz grade, M5 at 2.7 um and repair margins, to GDS; SIGNOFF FAIL (hold floor goal at FF)
     - +29.4
     - 0
     - +4.9
     - 0
     - 0
     - 59,484
     - 9,236
   * - :doc:`grade-3`
     - 1.1 GHz grade, hold repaired to 20 ps, clean checkout to GDS; SIGNOFF PASS
     - +32.2
     - 0
     - +8.5
     - 0
     - 0
     - 64,461
     - 9,744
   * - :doc:`release-1.3`
     - both grades from clean checkouts, make signoff and --release
     - +81.2 / +32.2
     - 0
     - +8.7 / +8.5
     - 0
     - 0
     - 59,464 / 64,461
     - 9,218 / 9,744
   * - :doc:`eco-hold-1`
     - 1.0 GHz grade, hold repaired on the routed database, to GDS; routing and slack pass
     - +27.3
     - 0
     - +10.3
     - 
     - 0
     - 59,564
     - 9,228
   * - :doc:`spares-1`
     - 1.1 GHz grade with spare clusters, to GDS and sign-off; failed on tie net names (fixed); the 1.0 GHz build judged at global route only
     - +18.8
     - 0
     - +5.6
     - 0
     - 0
     - 65,781 (global route)
     - 
   * - :doc:`release-1.4`
     - both grades with spare cells, clean clones to GDS, make signoff and --release; SIGNOFF PASS (1.0 GHz / 1.1 GHz)
     - +32.9 / +18.8
     - 0
     - +10.0 / +5.6
     - 0
     - 0
     - 60,751 / 65,773
     - 9,374 / 9,912
   * - :doc:`rehearsal-1`
     - metal-only ECO rehearsal on the 1.0 GHz base: clone of a bank register on a spare flop, to GDS and its own sign-off; SIGNOFF PASS, 0 cells added, 70 nets rerouted
     - +32.2
     - 
     - +9.3
     - 
     - 0
     - 60,751
     - 
   * - :doc:`rev1-1`
     - revision 1 as a metal-only ECO on the 1.4 release databases of both grades, own configurations: every check passes but rebuilt and record (views not yet committed, no recorded row); 0 cells added, no clock net rerouted (1.0 GHz / 1.1 GHz)
     - +32.3 / +18.8
     - 
     - +9.9 / +5.7
     - 
     - 0
     - 60,751 / 65,773
     - 9,374 / 9,912
   * - :doc:`rev1-bench`
     - revision 1 bench (eco/rev1/tb.patch) on both RTL revisions: passes all twelve runs on revision 1, each bench fails on the other revision
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`checks-1`
     - placement of both grades at 042f530 and of one mutated RTL: the floorplan check on the floorplan with the scan flops (utilization 55.9%, listed), the bitwise write data allowance, revision 1's mutants in CI
     - 
     - 
     - 
     - 
     - 
     - 
     - 

Records
-------

.. toctree::

   synth-1
   place-1
   route-1
   signoff-1
   signoff-2
   signoff-3
   signoff-4
   signoff-5
   signoff-6
   balance-1
   balance-2
   signoff-7
   release-1.0
   signoff-8
   release-1.1
   recovery-0
   recovery-1
   signoff-9
   release-1.2
   grade-0
   grade-1
   grade-2
   grade-3
   release-1.3
   eco-hold-1
   spares-1
   release-1.4
   rehearsal-1
   rev1-bench
   rev1-1
   checks-1
